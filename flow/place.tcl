# Placement repair, detailed placement and reports

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
load_stage global_place
read_constraints
set_wire_models
set_dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]

# Buffer the ports and repair slew, capacitance and fanout, with the scan controls free
# Held constant, scan_mode would leave the scan_out ports without a buffer, and scan_en, which loads
# every scan flip-flop, would keep a single unrepaired net.
unset_case_analysis [get_ports {scan_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)
set scan_buffers [build_scan_enable_tree $::env(PLACE_SCAN_ENABLE) $::env(SCAN_TREE_LEAF) \
  $::env(SCAN_TREE_FANOUT) BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L]
puts "place: $scan_buffers buffers in the scan_en tree"
repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION)
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Release the ring column for legalization
# Global placement held the ring registers where the floorplan puts them. Legalization may now
# move them by a few sites around taps and buffers.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Make the channels' density limits soft
# The detailed placer takes a partial blockage for a hard one, and global placement has already
# spread the channels' cells to their limit.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0} { $blockage setSoft }
}
detailed_placement
estimate_parasitics -placement

# Repair setup at SS
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report setup at SS, with the constraints' derates and uncertainty, and the 20 worst paths
# The total comes first, because a new search frees the path ends that find_timing_paths returns.
set tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set paths [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 20 -endpoint_path_count 1]
set paths [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths]
set wns [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
set file [open $build/place_timing.rpt w]
puts $file "worst setup slack at SS: $wns ps"
puts $file "total negative setup slack: $tns ps"
puts $file ""
close $file
sta::redirect_file_append_begin $build/place_timing.rpt
foreach path [lrange $paths 0 19] {
  sta::report_path_end $path
}
sta::redirect_file_end
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $build/place_timing.rpt

# Report area, utilization and cells by Vt
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach kind {LVT SLVT other macro} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    set kind SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set kind LVT
  } else {
    set kind other
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cells [expr {$count(LVT) + $count(SLVT) + $count(other)}]
set cell_area [expr {$area(LVT) + $area(SLVT) + $area(other)}]
set utilization [expr {100.0 * ($cell_area + $area(macro)) / $core_area}]
set slvt_share [expr {100.0 * $count(SLVT) / max(1, $cells)}]
set file [open $build/place_area.rpt w]
puts $file [format "core area %.1f um2" $core_area]
puts $file [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
puts $file [format "cells %d, area %.1f um2" $cells $cell_area]
foreach kind {LVT SLVT other macro} {
  puts $file [format "  %-6s %6d cells %9.1f um2" $kind $count($kind) $area($kind)]
}
puts $file [format "SLVT share %.1f%% of cells" $slvt_share]
close $file
puts "place: worst setup slack at SS $wns ps, TNS $tns ps, utilization [format %.1f $utilization]%,\
 $cells cells, SLVT [format %.1f $slvt_share]%"

write_db $build/place.odb

# Save a picture of the placement
if {[catch {
  save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/place.png
} message]} {
  puts "Error: no picture of the placement: $message"
  exit 1
}
