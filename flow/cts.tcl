# Clock tree synthesis and timing repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
load_stage place
read_constraints
set_wire_models
set_dont_use_cells
set block [ord::get_db_block]

# Estimate clock wires on M5 and keep the trunk on M5 and above
# The global router gives a clock net that reaches a register the signal layers, so only the
# nets between tree buffers are held to this range.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

# Find the clock multiplexers and the scan clock gate
# Each clock port feeds its multiplexer alone. In scan shift the gate on dclk drives both multiplexers.
set mux(mclk) [[lindex [[[$block findBTerm mclk] getNet] getITerms] 0] getInst]
set mux(tclk) [[lindex [[[$block findBTerm tclk] getNet] getITerms] 0] getInst]
set dclk_net [[$block findBTerm dclk] getNet]
set scan_gate_pins {}
foreach iterm [$dclk_net getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] eq $mux(mclk)} { lappend scan_gate_pins $iterm }
    }
  }
}
if {[llength $scan_gate_pins] != 1} {
  puts "Error: found [llength $scan_gate_pins] scan clock gates on dclk, expected 1"
  exit 1
}

# Upsize the mclk multiplexer, which drives the root buffer of the largest tree
set master [[$mux(mclk) getMaster] getName]
$mux(mclk) swapMaster [[ord::get_db] findMaster [regsub {x1_} $master {x2_}]]

# Take the macros' clock pins and the scan clock gate off the trees
# The tree builder would put the macros on a tree of their own and balance the scan clock gate against
# the dclk registers. Both are connected again below.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {wclk rclk} { [$inst findITerm $pin] disconnect }
  }
}
[lindex $scan_gate_pins 0] disconnect

# Split the clock gates whose registers spread wide, and legalize the copies
set copies 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr copies [split_gate $inst $::env(CTS_GATE_SPAN)] }
}

# Give each clock gate the scan_en leaf nearest to it
# A gate copy takes its SE pin from the original gate's leaf, and the original moves to its registers'
# centre. In run route-8 one leaf of 24 loads then spanned 131 um and read 0.25 ns of slew at global route.
proc scan_enable_nets {block} {
  set nets [list [[$block findBTerm $::env(PLACE_SCAN_ENABLE)] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_0_* [$inst getName]]} {
    lappend leaves [concat [iterm_location [$inst findITerm Y]] [list [[$inst findITerm Y] getNet]]]
  }
}
set tree_nets [scan_enable_nets $block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL" || [$pin getNet] ni $tree_nets} continue
  lassign [iterm_location $pin] x y
  set best {}
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [lindex $leaf 2]] }
  }
  if {[lindex $best 1] ne [$pin getNet]} {
    $pin disconnect
    $pin connect [lindex $best 1]
    incr moved
  }
}

# Split the scan_en nets over the tree's leaf size
set splits 0
foreach net [scan_enable_nets $block] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
  }
  if {[llength $loads] <= $::env(SCAN_TREE_LEAF)} continue
  foreach cluster [bisect [lmap iterm $loads { concat [iterm_location $iterm] [list $iterm] }] $::env(SCAN_TREE_LEAF)] {
    set xs [lmap point $cluster { lindex $point 0 }]
    set ys [lmap point $cluster { lindex $point 1 }]
    set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    set name scan_en_split_$splits
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [lmap point $cluster { sta_pin [lindex $point 2] }] \
      -location $location -buffer_name $name -net_name ${name}_net
    incr splits
  }
}
puts "cts: $moved clock gates moved to their nearest scan_en leaf, $splits scan_en buffers for leaves over $::env(SCAN_TREE_LEAF)"
detailed_placement
puts "cts: $copies clock gate copies for registers beyond $::env(CTS_GATE_SPAN) um"

# Build the trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable {*}$::env(CTS_EXTRA)
[lindex $scan_gate_pins 0] connect $dclk_net
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move the mclk registers at ports to their offset from the flip-flops' mean arrival in the skew schedule
# Their budgets count from the mean arrival, so a register later than the mean needs hold buffers on
# every input bit; the schedule puts them ahead of it by a margin for hold. Each schedule row's registers
# are grouped by the clock gate that they share.
set schedule [read_schedule $::env(SCHEDULE_TARGETS)]
search_clocks
set flop_mean_ss [mean [dict values [flop_arrivals mclk ss]]]
dict for {row entry} $schedule {
  if {![string match ports:* $row]} continue
  set groups {}
  foreach inst [port_registers [string range $row 6 end]] {
    set gate ungated
    foreach cell [clock_path $inst] {
      if {[string match ICG* [[$cell getMaster] getName]]} { set gate [$cell getName]; break }
    }
    dict lappend groups $gate $inst
  }
  set target [expr {$flop_mean_ss + [dict get $entry offset]}]
  dict for {gate insts} $groups {
    set removed [advance_registers $insts mclk $target]
    puts "cts: [llength $insts] registers at $row behind $gate, $removed buffers taken out"
  }
}

# Measure each tree's root and mean arrival at SS, in function and in scan shift
set mux_pin(mclk) [sta_pin [$mux(mclk) findITerm Y]]
set mux_pin(tclk) [sta_pin [$mux(tclk) findITerm Y]]
set_case_analysis 1 [get_ports scan_mode]
search_clocks
set shift_root(mclk) [clock_arrival $mux_pin(mclk) dclk ss]
set shift_root(tclk) [clock_arrival $mux_pin(tclk) dclk ss]
set_case_analysis 0 [get_ports scan_mode]
search_clocks
foreach clock {mclk tclk} {
  set root($clock) [clock_arrival $mux_pin($clock) $clock ss]
  set tree($clock) [expr {[mean [dict values [flop_arrivals $clock ss]]] - $root($clock)}]
}
set target [expr {$shift_root(mclk) + $tree(mclk)}]
puts [format "cts: mclk tree %.1f ps from its multiplexer, %.1f ps from dclk in scan shift" $tree(mclk) $target]

# Delay the dclk and tclk trees to the mclk tree's arrival in scan shift
# In scan shift dclk clocks every register, so registers at ports in all three trees are held to
# one mean arrival. The dclk tree's arrival is the same in both modes, and the tclk tree's is
# offset by the difference at its multiplexer.
set dclk_mean [mean [dict values [flop_arrivals dclk ss]]]
if {$target > $dclk_mean + 10.0} {
  set loads [lmap iterm [$dclk_net getITerms] { if {$iterm in $scan_gate_pins} continue; set iterm }]
  set count [delay_tree $dclk_net $loads dclk $target BUFx4_ASAP7_75t_L clkbuf_dclk_delay]
  puts "cts: $count buffers ahead of the dclk tree"
}
set tclk_net [[$mux(tclk) findITerm Y] getNet]
set tclk_target [expr {$target - $shift_root(tclk) + $root(tclk)}]
if {$tclk_target > $root(tclk) + $tree(tclk) + 10.0} {
  set loads [lmap iterm [$tclk_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set count [delay_tree $tclk_net $loads tclk $tclk_target BUFx4_ASAP7_75t_L clkbuf_tclk_delay]
  puts "cts: $count buffers ahead of the tclk tree"
}
estimate_parasitics -placement
search_clocks
set dclk_mean [mean [dict values [flop_arrivals dclk ss]]]
set tclk_mean [expr {[mean [dict values [flop_arrivals tclk ss]]] - $root(tclk) + $shift_root(tclk)}]
puts [format "cts: in scan shift at SS, mclk tree %.1f ps, tclk tree %.1f ps, dclk tree %.1f ps" \
  $target $tclk_mean $dclk_mean]

# Hang the macros' clock pins on the trunks
# The table macros take the planned arrival of the skew schedule. The trace FIFO's write and read
# clocks take the mean arrival of their trees.
set plan {}
dict for {pin entry} $schedule {
  if {[string match ports:* $pin]} continue
  dict lappend plan [file dirname $pin] [list [file tail $pin] [dict get $entry ss]]
}
set trunk(mclk) [trunk_arrivals [[$mux(mclk) findITerm Y] getNet] mclk]
set trunk(tclk) [trunk_arrivals $tclk_net tclk]
set flop_mean(mclk) [mean [dict values [flop_arrivals mclk ss]]]
set flop_mean(tclk) [mean [dict values [flop_arrivals tclk ss]]]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $plan $name]} {
    set pins [dict get $plan $name]
    if {[llength $pins] != 2 || [lindex $pins 0 1] != [lindex $pins 1 1]} {
      puts "Error: the skew schedule must give $name/wclk and $name/rclk one arrival"
      exit 1
    }
    hang_macro $inst {wclk rclk} mclk $trunk(mclk) [lindex $pins 0 1] 45.0
  } else {
    hang_macro $inst wclk mclk $trunk(mclk) $flop_mean(mclk) 45.0
    hang_macro $inst rclk tclk $trunk(tclk) $flop_mean(tclk) 45.0
  }
}
global_connect

if {[info exists ::env(CTS_STOP)]} { write_db $build/cts_tree.odb; exit }

# Read the constraints again with the tree built, and leave scan_en free
# The port budgets now count from the mean clock arrival at the registers. With scan_en free the
# scan paths are timed and repaired too, and they see the skew of scan shift, because the trees
# below the multiplexers are the same there. Held at 1, scan_en would stop the clock at every gate.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup at SS, then hold at SS and FF with a margin for routing
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(PLACE_MAX_UTILIZATION)

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

stage_report cts
write_db $build/cts_func.odb
