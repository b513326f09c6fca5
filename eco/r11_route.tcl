# Release 1.1 patch, placement and incremental route

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(R11_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_models
set_dont_use_cells
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# The pins of a net, by instance and pin name
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] { lappend pins [list PORT [$bterm getName]] }
  return [lsort $pins]
}

# Note every cell's master and place, and every net's pins
foreach inst [$block getInsts] {
  set old([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] { dict set nets_before [$net getName] [net_pins $net] }

global_route -start_incremental

# Apply the netlist patch
source $::env(R11_PATCH_TCL)
set added {}
foreach inst [$block getInsts] {
  if {![info exists old([$inst getName])]} { lappend added $inst }
}
set removed [expr {[array size old] + [llength $added] - [llength [$block getInsts]]}]
puts "r11: patch added [llength $added] cells and removed $removed"

# Drop the nets that the patch left without pins
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  puts "r11: net [$net getName] has no pins left and is removed"
  odb::dbNet_destroy $net
}

# Stitch the new registers into the chain after R11_SCAN_AFTER
# The cut is made ahead of the hold buffers that serve the next scan input alone, so that they stay on the
# chain's path into that flip-flop.
set after [$block findInst $::env(R11_SCAN_AFTER)]
if {$after eq "NULL"} {
  puts "Error: no register $::env(R11_SCAN_AFTER) to stitch after"
  exit 1
}
proc passing {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc find_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![passing $inst]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [find_scan_input [$out getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}
set chain_net [[$after findITerm QN] getNet]
set cut [find_scan_input $chain_net 16]
if {$cut eq ""} {
  puts "Error: no scan input follows $::env(R11_SCAN_AFTER)"
  exit 1
}
while 1 {
  set net [$cut getNet]
  if {$net eq $chain_net || [llength [$net getITerms]] != 2} break
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![passing $driver]} break
  foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set cut $iterm } }
}
puts "r11: chain cut at [[$cut getInst] getName]/[[$cut getMTerm] getName]"
set feed [$cut getNet]
$cut disconnect
set enable [[$after findITerm SE] getNet]
foreach name $::env(R11_SCAN_FLOPS) {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    puts "Error: no new register $name"
    exit 1
  }
  [$flop findITerm SI] connect $feed
  [$flop findITerm SE] connect $enable
  set feed [[$flop findITerm QN] getNet]
}
$cut connect $feed

# Find the chain by tracing back to the scan_mode gate at its scan input, which the stitching named by chain
proc chain_of {inst} {
  set pin [$inst findITerm SI]
  for {set step 0} {$step < 100000} {incr step} {
    set driver ""
    foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    if {[regexp {^scan_in_gate_(\d+)$} [$driver getName] -> chain]} { return $chain }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      set pin [$driver findITerm SI]
    } elseif {[passing $driver]} {
      foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set pin $iterm } }
    } else {
      return ""
    }
  }
  return ""
}
set chain [chain_of [$block findInst [lindex $::env(R11_SCAN_FLOPS) end]]]
if {$chain eq ""} {
  puts "Error: the new registers trace back to no scan input gate"
  exit 1
}
puts "r11: the new registers are on chain $chain"

# Write the chain report with the chain three registers longer
set in [open $::env(R11_CHAIN_REPORT)]
set out [open $build/scan_chains.rpt w]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)(.*)$} $line -> index domain length rest] && $index == $chain} {
    set line [format "%5d  %-5s %6d%s" $index $domain [expr {$length + [llength $::env(R11_SCAN_FLOPS)]}] $rest]
  }
  puts $out $line
}
close $in
close $out

# Place each new cell at the centre of the old cells that it connects to, twice over so that new cells
# connected only to new cells follow
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} continue
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $site_width) * $site_width}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    puts "Error: the new cell [$inst getName] connects to no placed cell"
    exit 1
  }
}

# Take the fill cells off, so that the placer finds free sites and the router sees no fill
# Routed with the fill in place, a trial had 1,443 violations after the router's first pass, most of them M1
# and M2 spacing. The finishing stage fills the empty sites again.
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  unset old([$inst getName])
  odb::dbInst_destroy $inst
  incr freed
}
puts "r11: $freed fill cells taken off"

# Legalize the new cells with every other cell held
foreach inst [$block getInsts] {
  if {[info exists old([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists old($name)] && [lindex $old($name) 1] ne [$inst getLocation]} {
    puts "Error: the placement moved $name"
    incr moved
  }
}
if {$moved} { exit 1 }
check_placement -verbose

# Take the wires off every net whose pins changed
# A neighbour's pin can be left without an access point beside the new cells (DRT-1231). The make rule then runs
# the stage again with the wires of each pin that the router named taken off too, since taking off every
# neighbour's wires ahead (2,326 nets in a trial) made the router work over most of the block.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
# Take the wires off the nets that pass over the new cells (eco/crossing_wires.tcl)
source [file join [file dirname [info script]] crossing_wires.tcl]
set boxes [lmap inst $added {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set crossing 0
foreach net [r11_crossing_nets $boxes [expr {round(0.05 * $dbu)}]] {
  odb::dbWire_destroy [$net getWire]
  incr crossing
}
puts "r11: wires taken off $crossing nets that pass over the new cells"
foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(R11_RETRY_PINS)] ? $::env(R11_RETRY_PINS) : ""}]] {
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} continue
  set net [[$inst findITerm [file tail $name]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  puts "r11: wires of [$net getName] taken off for $name"
}
puts "r11: $changed nets to route again, with $crossing that pass over new cells"

# Route the changed nets
global_route -end_incremental -verbose
global_connect

# Stop here when more nets lack wires than the patch and the retries changed, since the detailed router would then
# route much of the block again
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "r11: $unrouted nets without wires go to the detailed router"
if {$unrouted > 2 * ($changed + $crossing) + 20} {
  puts "Error: $unrouted nets lack wires, for $changed changed nets and $crossing that pass over new cells"
  exit 1
}
set released [r11_release_rules]
puts "r11: non-default rules taken off [llength $released] routed nets for the detailed route"
detailed_route -output_drc $build/route_drc.rpt -verbose 1
r11_restore_rules $released
set violations [detailed_route_num_drvs]
puts "r11: $violations violations"
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$violations > 0} {
  write_db $build/route_violations.odb
  puts "Error: the incremental route left $violations violations, see $build/route_drc.rpt"
  exit 1
}
write_db $build/route.odb

# Report with parasitics extracted from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route.spef
read_spef -corner ss $build/route.spef
read_spef -corner ff $build/route.spef
stage_report route [list "router violations: $violations" "antenna violations: $antennas" \
  "patch: [llength $added] cells added, $removed removed, [expr {$changed + $crossing}] nets rerouted"]
