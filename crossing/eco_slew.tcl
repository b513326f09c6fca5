# Slew ECO on the routed database, after the hold ECOs (release 1.2)

# The scan chains' output gates (scan_out_gate_N, which flow/scan_stitch.tcl places at each chain's last
# flip-flop) drive the scan_out ports. In function scan_mode is held at 0, so those nets are constant there, and
# every repair of the flow reads the functional constraints: no stage sees their slew. In run r12-6 the stitch
# ended chain 1 at x = 26 um, 140 um from its port's buffer, and sign-off read 0.76 ns at its input at SS against
# the limit of 0.32 ns, in both modes. This stage repairs slew and capacitance with scan_mode and scan_en free,
# adds buffers only, and routes the changed nets again as the hold ECO does (flow/eco_hold.tcl).
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_wire_models
set_dont_use_cells
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
read_spef -corner ss $build/eco.spef
read_spef -corner ff $build/eco.spef

# The pins over their limits before the repair, on the routed parasitics of the ECO stage
set report $build/eco_slew.rpt
tee -variable checks {report_check_types -max_slew -max_capacitance -violators}
set file [open $report w]
puts $file "# Slew and capacitance with scan_mode and scan_en free, on the routed parasitics (crossing/eco_slew.tcl)"
puts $file $checks
close $file
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco slew: $violators pins over their slew or capacitance limit before the ECO"

# The nets of the pins over a limit, read from the report's lines, which must give one net or more when any pin
# is over
set nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $checks] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    puts "Error: the slew ECO found no net at $pin"
    exit 1
  }
  if {[lsearch -exact [lmap n $nets {get_full_name $n}] [get_full_name $net]] < 0} { lappend nets $net }
}
if {$violators > 0 && ![llength $nets]} {
  puts "Error: the slew ECO read no pin from the report of $violators pins over a limit"
  exit 1
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set added 0
if {$violators > 0} {
  # Lock every cell, so that only the new buffers move
  foreach inst [$block getInsts] {
    set old([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set nets_before {}
  foreach net [$block getNets] { dict set nets_before [$net getName] [net_pins $net] }

  global_route -start_incremental
  # Only the nets over a limit are repaired, each along its Steiner tree with global route's slew margin; repair_design
  # over the whole block would also buffer the nets that lie within that margin of the limit (26 in run r12-6)
  rsz::set_max_utilization $::env(PLACE_MAX_UTILIZATION)
  foreach net $nets {
    puts "eco slew: repairing [get_full_name $net]"
    rsz::repair_net_cmd $net 0 $::env(ROUTE_SLEW_MARGIN) 0
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old($name)]} {
      incr added
      puts "eco slew: added $name ([[$inst getMaster] getName])"
      continue
    }
    if {$old($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      puts "Error: the slew ECO changed or moved $name"
      exit 1
    }
  }

  # Take the wires off the changed nets and off the signal nets of the new cells' neighbours
  set changed 0
  foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]] && [dict get $nets_before [$net getName]] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach inst [$block getInsts] {
    if {[info exists old([$inst getName])]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {![info exists old([$inst getName])]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
    if {!$near || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr neighbours
    }
  }
  # Take the wires off the nets of the pins that an earlier attempt's router left without an access point
  # (ECO_RETRY_PINS, as in flow/eco_hold.tcl)
  foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_RETRY_PINS)] ? $::env(ECO_RETRY_PINS) : ""}]] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} continue
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "eco slew: wires of [$net getName] taken off for $name"
  }
  puts "eco slew: $added buffers, $changed nets to route again, and $neighbours nets of their neighbours"
  global_route -end_incremental -verbose
  global_connect

  detailed_route -output_drc $build/eco_slew_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $build/eco_slew_violations.odb
    puts "Error: the slew ECO's detailed route left $violations violations, see $build/eco_slew_drc.rpt"
    exit 1
  }
}
puts "eco slew: $added buffers"
write_db $::env(ECO_OUT)
