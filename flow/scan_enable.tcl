# Buffer tree of scan_en
#
# scan_en loads every scan flip-flop's SE pin and every clock gate's SE pin, over 6,500 pins spread over
# the whole core. Left to repair_design, it became nets of up to 135 loads whose slew global route's
# estimate put at 0.28 ns and extraction at 0.51 ns (run route-5), against the 0.32 ns limit. The tree is
# planned here instead, at placement, so that detailed placement legalizes its buffers and every later
# stage times and routes it: the loads are split by recursive bisection into compact clusters of at most
# SCAN_TREE_LEAF pins, each driven by a leaf buffer at its centre, and the leaf buffers are
# clustered again at SCAN_TREE_FANOUT a level until the port buffer drives at most that many.
#
# Sizing: the routed slew of route-5's nets was 1.8 times the estimate, so a leaf net is planned at about a
# fifth of the limit on the estimate. A leaf of 24 SE pins over about 8 x 8 um is some 40 fF, which a BUFx4
# drives in about 60 ps at SS; an upper net of 12 buffer inputs over a square of about 30 um is of the same
# load for a BUFx8.

# Split a list of {x y item} by recursive bisection along the longer side, into lists of at most size
proc bisect {points size} {
  if {[llength $points] <= $size} { return [list $points] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Location of an instance terminal in um
proc iterm_location {iterm} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Build the tree on the net that the port's input buffer drives, and return the number of buffers
proc build_scan_enable_tree {port leaf fanout leaf_cell upper_cell} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} {
    puts "Error: $port should drive one port buffer, found [llength $loads] loads"
    exit 1
  }
  set net [[[lindex $loads 0] getInst] findITerm Y]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    puts "Error: the buffer of $port has no output net"
    exit 1
  }
  set net [$net getNet]
  set level 0
  set count 0
  set size $leaf
  set cell $leaf_cell
  while {1} {
    set pins [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {$level > 0 && [llength $pins] <= $fanout} break
    set points [lmap iterm $pins { concat [iterm_location $iterm] [list $iterm] }]
    set clusters [bisect $points $size]
    set index 0
    foreach cluster $clusters {
      set xs [lmap point $cluster { lindex $point 0 }]
      set ys [lmap point $cluster { lindex $point 1 }]
      set location [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
        [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]]
      set name scan_en_tree_${level}_$index
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap point $cluster { sta_pin [lindex $point 2] }] \
        -location $location -buffer_name $name -net_name ${name}_net
      incr index
      incr count
    }
    puts "place: scan_en tree level $level, [llength $pins] loads in $index clusters of at most $size"
    incr level
    set size $fanout
    set cell $upper_cell
  }
  return $count
}
