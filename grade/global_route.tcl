# Global route of the grade
# Release 1.0's global route (flow/global_route.tcl), with the clock gates' upstream moves made after the balancing
# buffers are in, the balancing in two passes with a cap on the moves onto one net, a buffer for the far loads
# of the dclk and tclk leaves, and the clock trees held from the repairs after the balancing.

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
set block [ord::get_db_block]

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

# Give the far loads of the dclk and tclk leaves a buffer of their own
# In run g12-1 sign-off read 80.6 ps of clock slew at TT (its limit is 60) at three dclk flip-flop clock pins, the
# debug reset synchronizer's among them. The tree builder hangs that synchronizer and the second stage of
# main_reset_debug_sync on one dclk leaf whose loads lie 41 and 61 um from its buffer, at the die's lower edge. dclk
# and tclk clock few registers spread over the die, so their leaves reach farther than mclk's, whose clock gates
# bound their registers to 40 um. Each load of such a leaf farther than leaf_reach from its driver joins the first
# group whose centre lies within leaf_reach of it, and each group gets a buffer at its centre. Its flip-flops then
# take the buffer's delay, about 10 ps at SS, on clocks of 1.25 and 10 ns, and the hold repairs that follow see it.
set leaf_reach 30.0
set leaf_cell BUFx4_ASAP7_75t_L
set units [$block getDbUnitsPerMicron]
search_clocks
set leaf_nets {}
foreach clock {dclk tclk} {
  foreach {pin arrival} [flop_arrivals $clock ss] {
    set net [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set net [$net getNet]
    if {[lsearch -exact $leaf_nets $net] < 0} { lappend leaf_nets $net }
  }
}
set leaf_count 0
foreach net $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $units}]
    set y [expr {double($y) / $units}]
    if {abs($x - $dx / double($units)) + abs($y - $dy / double($units)) <= $leaf_reach} continue
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= $leaf_reach} {
        lappend members [list $iterm $x $y]
        set cx [mean [lmap member $members { lindex $member 1 }]]
        set cy [mean [lmap member $members { lindex $member 2 }]]
        lset groups $index [list $cx $cy $members]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list [list $iterm $x $y]]] }
  }
  set index 0
  foreach group $groups {
    lassign $group cx cy members
    set buffer_name clkbuf_reach_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_$index
    set pins [lmap member $members { sta_pin [lindex $member 0] }]
    insert_buffer -buffer_cell $leaf_cell -net [$net getName] -load_pins $pins -location [list $cx $cy] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "grt: %s drives %d loads of %s from %.1f, %.1f um" $buffer_name [llength $members] [$net getName] \
      $cx $cy]
    incr index
    incr leaf_count
  }
}
if {$leaf_count > 0} { detailed_placement }
puts "grt: $leaf_count buffers for far loads of dclk and tclk leaves"

# Route, and stop on any overflow
set overflow [overflow_of [list global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/grt_congestion.rpt]]
estimate_parasitics -global_routing

# Repair slew and capacitance on the routed estimate, and route the changed nets again
# Slew is held ROUTE_SLEW_MARGIN under the limit, because route-8's extraction read 320 to 369 ps on seven nets
# that the estimate put at 242 to 306 ps. Route-3 read 65 fF against 46 fF on one inverter whose 26 loads
# the routed wires had spread. No fanout
# bound is set: repair_design splits a net over the bound under BUFx2 drivers of 64 loads each, which read
# 460 ps of slew and cost one packer path 370 ps until the timing repair upsized them.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
detailed_placement
set overflow [overflow_of [list global_route -end_incremental -verbose -congestion_report_file $build/grt_congestion.rpt]]
global_connect
estimate_parasitics -global_routing

# Balance the mclk clock gates on the routed estimate
# The tree builder balances gated branches coarsely. In run route-4 the register bridge's gates
# arrived 36 to 41 ps before the mean and some filter gates, behind its delay buffers, 40 to 43 ps
# after it. Global route's estimate was within 8 ps of the routed arrival at every register, so the
# gates are moved here: a late gate takes its clock from ahead of the one or two buffers that drive
# it, and an early gate gets buffers ahead of its clock pin. Each stage's delay is read from the
# estimate, or taken as ROUTE_BALANCE_BUFFER_DELAY for a new buffer, and a change is made only
# where it brings the gate's registers nearer the window.
lassign $::env(ROUTE_BALANCE_WINDOW) early late
set balance_cell BUFx2_ASAP7_75t_L

# Balance in two passes, with at most three gates moved onto one upstream net in each
# A move adds its gate's load to the upstream net and slows every branch that it drives, which the arrivals read
# before the pass don't show. In run g12-1 one pass moved 19 gates onto delaybuf_107_mclk's net, and the branches
# behind it, address cache way 1's clocks among them, arrived 21 to 28 ps late. The second pass reads the
# arrivals afresh.
set moves_per_net 3
for {set pass 1} {$pass <= 2} {incr pass} {
  search_clocks
  set arrivals [flop_arrivals mclk ss]
  set centre [mean [dict values $arrivals]]
  set low [expr {$centre - $early}]
  set high [expr {$centre + $late}]
  puts [format "grt: pass %d, balancing mclk gates into %.1f to %.1f ps at SS" $pass $low $high]

  # Group the registers by their nearest clock gate
  set groups {}
  dict for {pin arrival} $arrivals {
    foreach cell [clock_path [sta::sta_to_db_inst [$pin instance]]] {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        dict lappend groups [$cell getName] $arrival
        break
      }
    }
  }

  # Choose and make the change for each gate outside the window
  global_route -start_incremental
  set changes 0
  set skips {}
  set moved_onto {}
  dict for {name values} $groups {
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set error [expr {max(0.0, $low - $first) + max(0.0, $last - $high)}]
    if {$error == 0.0} continue
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]

    # Collect the candidate shifts: buffers skipped upstream, or buffers added
    set options {}
    if {$last > $high} {
      set net [$clock_pin getNet]
      set shift 0.0
      for {set skipped 1} {$skipped <= 2} {incr skipped} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set input [[$driver getInst] findITerm A]
        set shift [expr {$shift - [clock_arrival [sta_pin $driver] mclk ss] + [clock_arrival [sta_pin $input] mclk ss]}]
        set net [$input getNet]
        if {[dict exists $moved_onto [$net getName]] && [dict get $moved_onto [$net getName]] >= $moves_per_net} break
        lappend options [list $shift skip $net $skipped]
      }
    } else {
      for {set added 1} {$added <= 3} {incr added} {
        lappend options [list [expr {$added * $::env(ROUTE_BALANCE_BUFFER_DELAY)}] add {} $added]
      }
    }
    set best {}
    foreach option $options {
      set shift [lindex $option 0]
      set option_error [expr {max(0.0, $low - $first - $shift) + max(0.0, $last + $shift - $high)}]
      if {$option_error < $error - 1.0 && (![llength $best] || $option_error < [lindex $best 0])} {
        set best [concat [list $option_error] $option]
      }
    }
    if {![llength $best]} {
      puts [format "grt: %s left at %.1f to %.1f ps" $name $first $last]
      continue
    }
    lassign $best option_error shift kind net count

    # Move the gate's clock pin upstream, or insert the buffers at the gate
    if {$kind eq "skip"} {
      lappend skips $clock_pin $net
      dict incr moved_onto [$net getName]
    } else {
      lassign [$gate getLocation] x y
      set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
      for {set index 0} {$index < $count} {incr index} {
        set buffer_name clkbuf_balance${pass}_[regsub -all {[^A-Za-z0-9]+} $name _]_$index
        insert_buffer -buffer_cell $balance_cell -net [[$clock_pin getNet] getName] -load_pins [list [sta_pin $clock_pin]] \
          -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
      }
    }
    incr changes
    puts [format "grt: %s %s %d buffers, %.1f to %.1f ps moved by %+.1f ps" $name \
      [expr {$kind eq "skip" ? "skips" : "adds"}] $count $first $last $shift]
  }

  # Move the clock pins upstream once every buffer is in
  # insert_buffer stops with EST-0104 (inconsistent parasitics state) once a clock pin has been moved in the
  # database, as in run g12-2, so the moves wait until the loop has inserted every buffer.
  foreach {clock_pin net} $skips {
    $clock_pin disconnect
    $clock_pin connect $net
  }

  # Legalize the new buffers and route the changed nets
  detailed_placement
  set overflow [overflow_of [list global_route -end_incremental -verbose -congestion_report_file $build/grt_congestion.rpt]]
  global_connect
  estimate_parasitics -global_routing
  puts "grt: pass $pass, $changes clock gates balanced"
}

# Keep the timing repairs off the clock trees from here on
# In run g12-4 the repair rounds below swapped 7 cells that drive clock nets to SLVT, the clock multiplexer and two
# trunk buffers among them, once the balancing had read the arrivals. The swaps sped up whole branches: the packer's
# packet gate, left at 280.0 to 284.6 ps by the balancing, ended at 249.1 to 253.7 ps, and mclk skew at global
# route rose to 73.3 ps, against 56.7 ps in g12-3. Every instance that drives a clock net is therefore marked
# don't-touch once the balancing is done. The mark is kept in the database, so that the repairs in scan shift and
# function that follow, and the ECO, leave the trees as balanced too.
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  [$driver getInst] setDoNotTouch 1
  incr held
}
puts "grt: $held clock net drivers held from the repairs"

# Estimate afresh before the repairs. The balancing moves clock pins in the database directly, outside the
# resizer's incremental window, and a move can leave nets in the estimator's list of invalid parasitics that the
# global-route estimate does not clear. repair_timing then refuses to start with EST-0104 (inconsistent parasitics
# state), as in run r12-4, whose last balancing pass moved a clock pin and inserted no buffer. The placement
# estimate empties that list; the global-route estimate after it sets every net's parasitics as before.
estimate_parasitics -placement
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

# Save for the repairs in scan shift and function that follow (flow/grt_mode.tcl)
puts "grt: overflow $overflow"
write_db $build/grt_balanced.odb
