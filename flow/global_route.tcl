# Global route

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_models
set_dont_use_cells
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

# Reserve part of each layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)

# Run a global route and return its total overflow, read back from the router's summary
proc overflow_of {command} {
  tee -variable messages $command
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $messages -> overflow]} {
    puts "Error: no total overflow in the global router's summary"
    exit 1
  }
  if {$overflow > 0} {
    write_db $::build/grt_overflow.odb
    puts "Error: global route overflows in $overflow places, see $::build/grt_congestion.rpt"
    exit 1
  }
  return $overflow
}

# Route, and stop on any overflow
set overflow [overflow_of [list global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/grt_congestion.rpt]]
estimate_parasitics -global_routing

# Repair slew and capacitance on the routed estimate, and route the changed nets again
# Route-3 read 65 fF against 46 fF on one inverter whose 26 loads the routed wires had spread.
global_route -start_incremental
repair_design -max_utilization $::env(PLACE_MAX_UTILIZATION)
detailed_placement
set overflow [overflow_of [list global_route -end_incremental -verbose -congestion_report_file $build/grt_congestion.rpt]]
global_connect
estimate_parasitics -global_routing

# Repair what the routed wires moved, route the changed nets again, and repeat while anything fails
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
for {set round 1} {$round <= 3} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $ss min]], [sta::time_sta_ui [sta::worst_slack_scene $ff min]])}]
  puts [format "grt: round %d, worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
  if {$setup >= 0.0 && $hold >= 0.0} break
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
  detailed_placement
  set overflow [overflow_of [list global_route -end_incremental -verbose -congestion_report_file $build/grt_congestion.rpt]]
  global_connect
  estimate_parasitics -global_routing
}

# Check antennas on the global route
# The kit's technology LEF has no antenna rules, so a clean result is expected and repair has no diode
# cell to use.
set antennas [check_antennas -report_file $build/grt_antennas.rpt]

stage_report grt [list "overflow: $overflow" "antenna violations: $antennas"]
write_db $build/grt.odb
