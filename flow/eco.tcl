# Setup ECO on the routed database

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_models
set_dont_use_cells
set block [ord::get_db_block]

# Read the routed parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/eco.spef
read_spef -corner ss $build/eco.spef
read_spef -corner ff $build/eco.spef

# Note each cell's master and place
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap the LVT cells of failing setup paths to SLVT, worst paths first, until setup meets its margin
# Clock cells keep their threshold voltage, so that the trees stay as built.
# The routed wires of long, wide nets come out slower than the global route's estimate, by up to 40 ps.
# An SLVT cell has the LVT cell's outline and pins, so the swap leaves every wire in place. Buffering and
# resizing would need an incremental detailed route, which on this database rerouted every net and
# stopped, and repair_timing's own swaps stop in the global router's callback (signal 11).
set margin $::env(ECO_SETUP_MARGIN)
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} break
  set changed 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG|TAP)} $base]} continue
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      incr changed
    }
  }
  puts [format "eco: round %d, %d paths under %.1f ps, %d cells swapped" $round [llength $ends] \
    $::env(ECO_SETUP_MARGIN) $changed]
  if {!$changed} break
}
report_worst_slack -max -digits 1

# Check that only masters of the same outline changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    puts "Error: the ECO added $name"
    exit 1
  }
  lassign $before($name) master location
  if {$location ne [$inst getLocation]} {
    puts "Error: the ECO moved $name"
    exit 1
  }
  if {$master eq [[$inst getMaster] getName]} continue
  if {[regsub {_ASAP7_75t_S?L$} $master {}] ne [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}]} {
    puts "Error: the ECO changed $name from $master to [[$inst getMaster] getName]"
    exit 1
  }
  incr swapped
}
puts "eco: $swapped cells swapped to another threshold voltage"

# Write the swaps for the finishing stage
# A database written after extract_parasitics has lost the router's patches, so this stage writes none.
set file [open $build/eco_swaps.tcl w]
puts $file "# Threshold-voltage swaps of the setup ECO, written by flow/eco.tcl"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    puts $file [list swap_master $name [[$inst getMaster] getName]]
  }
}
close $file

# Report on the same parasitics
set violations [lindex [regexp -inline {router violations: (\d+)} [read_file $build/route_report.rpt]] 1]
stage_report eco [list "router violations: $violations" "cells swapped: $swapped"]
