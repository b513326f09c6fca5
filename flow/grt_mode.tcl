# Timing repair at global route in one mode

# GRT_MODE is func or shift, with SDC_FILE the mode's constraints. OpenSTA holds one mode a session, so
# the Makefile runs func, then shift, then func again. No clock tree changes here.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(GRT_IN)
set ::clock_tree_built 1
read_constraints
# scan_en stays free in both modes: held at 1 in shift it would drop the scan flip-flops' unconditional
# hold check at D, which sign-off times, and held at 0 in func it would leave the scan paths untimed.
unset_case_analysis [get_ports scan_en]
set_wire_models
set_dont_use_cells
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
estimate_parasitics -global_routing
set mode $::env(GRT_MODE)
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]

# Worst setup at SS (func only) and worst hold at SS and FF
proc worst {mode} {
  set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $::ss min]], \
    [sta::time_sta_ui [sta::worst_slack_scene $::ff min]])}]
  # Shift is not repaired for setup: its scan paths have the 10 ns dclk period
  set setup [expr {$mode eq "func" ? [sta::time_sta_ui [sta::worst_slack_scene $::ss max]] : 1e6}]
  return [list $setup $hold]
}

# Route the changed nets again, and stop on any overflow
proc route_changes {} {
  detailed_placement
  tee -variable messages [list global_route -end_incremental -verbose \
    -congestion_report_file $::build/grt_congestion.rpt]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/} $messages -> overflow]} {
    puts "Error: no total overflow in the global router's summary"
    exit 1
  }
  if {$overflow > 0} {
    write_db $::build/grt_overflow.odb
    puts "Error: global route overflows in $overflow places after the $::mode repair"
    exit 1
  }
  global_connect
  estimate_parasitics -global_routing
}

# In scan shift the register bridge's held registers launch on the dclk delay chain and its capture registers
# are clocked through the scan clock mux's tree, so the two clock paths part at the dclk port. On route-8's
# routed database the estimate had put the launch clock 12.9 ps late against extraction at FF and the capture
# clock 2.3 ps late, and these paths fell from +10.0 ps here to -1.8 ps once routed. Each such pair gets a
# minimum delay of ROUTE_BRIDGE_HOLD_MARGIN (ps) in this session only, which adds that much to its hold
# requirement in the repair; the mode's constraints are not changed.
proc on_delay_chain {inst} {
  foreach cell [clock_path $inst] {
    if {[string match clkbuf_dclk_delay_* [$cell getName]]} { return 1 }
  }
  return 0
}
proc bridge_pairs {} {
  set pairs {}
  foreach end [find_timing_paths -path_delay min -scenes $::ff -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 100] {
    set start ""
    foreach pin [[$end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} { set start $pin; break }
    }
    if {$start eq ""} continue
    set launch [sta::sta_to_db_inst [$start instance]]
    set capture [sta::sta_to_db_inst [[$end pin] instance]]
    if {$launch in {"" NULL} || $capture in {"" NULL} || [$capture findITerm CLK] eq "NULL"} continue
    if {[on_delay_chain $launch] && ![on_delay_chain $capture]} {
      lappend pairs [list [get_full_name $start] [get_full_name [$end pin]]]
    }
  }
  return $pairs
}
if {$mode eq "shift"} {
  set pairs [bridge_pairs]
  foreach pair $pairs {
    set_min_delay $::env(ROUTE_BRIDGE_HOLD_MARGIN) -from [get_pins [lindex $pair 0]] -to [get_pins [lindex $pair 1]]
  }
  puts [format "grt shift: %d register pairs from the dclk delay chain to other clock paths, each %s ps more hold" \
    [llength $pairs] $::env(ROUTE_BRIDGE_HOLD_MARGIN)]
  if {![llength $pairs]} {
    puts "Error: no register pair from the dclk delay chain to another clock path in scan shift"
    exit 1
  }
}

# Repair and route again while anything is under its margin, up to two rounds
set hold_margin [expr {$mode eq "shift" ? $::env(ROUTE_SHIFT_HOLD_MARGIN) : $::env(ROUTE_HOLD_MARGIN)}]
for {set round 1} {$round <= 2} {incr round} {
  lassign [worst $mode] setup hold
  puts [format "grt %s: round %d, worst setup %.1f ps, worst hold %.1f ps" $mode $round $setup $hold]
  if {$setup >= $::env(ROUTE_SETUP_MARGIN) && $hold >= $hold_margin} break
  global_route -start_incremental
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
  }
  repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(PLACE_MAX_UTILIZATION)
  route_changes
}
lassign [worst $mode] setup hold
puts [format "grt %s: worst setup %.1f ps, worst hold %.1f ps" $mode $setup $hold]

# The worst hold paths of the mode at FF
report_checks -path_delay min -scenes ff -group_path_count 10 -format end > $build/grt_${mode}_hold.rpt

if {[info exists ::env(GRT_REPORT)]} {
  # Check antennas on the global route
  # The kit's technology LEF has no antenna rules, so a clean result is expected and repair has no diode
  # cell to use.
  set antennas [check_antennas -report_file $build/grt_antennas.rpt]
  set scan_enable_slew [scan_enable_report grt_scan_en_slew.rpt]
  stage_report grt [list "antenna violations: $antennas" [format "scan_en: worst slew %.1f ps at SS" $scan_enable_slew]]
}
write_db $::env(GRT_OUT)
