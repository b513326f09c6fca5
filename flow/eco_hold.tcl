# Hold ECO on the routed database

# ECO_MODE is shift or func, with SDC_FILE the mode's constraints, run in that order after the setup
# swaps of flow/eco.tcl. Only the nets whose pins change lose their wires.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ECO_IN)
set mode $::env(ECO_MODE)
set block [ord::get_db_block]

# Apply the setup ECO's threshold-voltage swaps, which keep every outline and pin
proc swap_master {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
source $build/eco_swaps.tcl

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_models
set_dont_use_cells
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
read_spef -corner ss $build/eco.spef
read_spef -corner ff $build/eco.spef

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
proc worst_hold {} {
  return [expr {min([sta::time_sta_ui [sta::worst_slack_scene $::ss min]], \
    [sta::time_sta_ui [sta::worst_slack_scene $::ff min]])}]
}

# The hold endpoints under the margin before the repair
set margin $::env(ECO_HOLD_MARGIN)
set report $build/eco_${mode}_hold.rpt
set file [open $report w]
puts $file "# Hold at SS and FF in $mode on the routed parasitics, before and after the hold ECO (flow/eco_hold.tcl)"
close $file
proc list_ends {title} {
  set file [open $::report a]
  puts $file "\n$title"
  foreach scene {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::margin] {
      puts $file [format "  %s %8.1f ps  %s" [string toupper $scene] [sta::time_sta_ui [$end slack]] \
        [get_full_name [$end pin]]]
    }
  }
  close $file
}
set before [worst_hold]
puts [format "eco %s: worst hold %.1f ps before the hold ECO" $mode $before]
list_ends [format "before: worst %.1f ps, endpoints under %.1f ps" $before $margin]

# The pins of a net, which a buffer at a load changes without changing their count
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set added 0
# The repair, with its incremental detailed route, runs only on a violation: on this block the router
# makes passes over the whole design (33 minutes a pass in route-8), and the flow's timing of the routed parasitics
# gave sign-off's figures on route-6's failing endpoints.
if {$before < $::env(ECO_HOLD_TRIGGER)} {
  # Note every cell and its place, and lock them, so that only the new buffers move
  foreach inst [$block getInsts] {
    set old([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set nets_before {}
  foreach net [$block getNets] { dict set nets_before [$net getName] [net_pins $net] }

  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_utilization $::env(PLACE_MAX_UTILIZATION)
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Check that only buffers were added, and that no old cell moved or changed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old($name)]} {
      incr added
      continue
    }
    if {$old($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      puts "Error: the hold ECO changed or moved $name"
      exit 1
    }
  }

  # Take the wires off every net whose pins changed, and route those nets again
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  # Take the wires off the signal nets of the new buffers' neighbours too
  # Their pins can be left without an access point beside the new cells (DRT-1231).
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(1.5 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![info exists old([$inst getName])]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {![info exists old([$inst getName])] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr neighbours
    }
  }

  # Take the wires off the nets of the pins that an earlier attempt's router left without an access point
  # The router names pins as the database does, with escaped brackets, so the names are not read as a Tcl list.
  foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_RETRY_PINS)] ? $::env(ECO_RETRY_PINS) : ""}]] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} continue
    set net [[$inst findITerm [file tail $name]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    puts "eco $mode: wires of [$net getName] taken off for $name"
  }
  puts "eco $mode: $added hold buffers, $changed nets to route again, and $neighbours nets of their neighbours"
  global_route -end_incremental -verbose
  global_connect

  detailed_route -output_drc $build/eco_${mode}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $build/eco_${mode}_violations.odb
    puts "Error: the hold ECO's detailed route left $violations violations, see $build/eco_${mode}_drc.rpt"
    exit 1
  }
  # The figure after the repair is read on the extracted parasitics of the old nets: the new buffers' nets
  # have none here, and the finishing stage extracts the whole routed design again
  set after [worst_hold]
  puts [format "eco %s: worst hold %.1f ps after the hold ECO" $mode $after]
  list_ends [format "after %d hold buffers: worst %.1f ps, endpoints under %.1f ps" $added $after $margin]
} else {
  set file [open $report a]
  puts $file [format "\nno endpoint under %.1f ps: nothing changed" $::env(ECO_HOLD_TRIGGER)]
  close $file
}
puts "eco $mode: $added hold buffers"
write_db $::env(ECO_OUT)
