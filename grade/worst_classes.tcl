# Worst setup paths by class at SS, in function, with the data path's cell and wire delay
#
# Reads WORST_CLASS_DB (a stage's database) with the constraints of SDC_FILE, with the stage's SPEF beside it
# where there is one and placement's estimate otherwise, and writes WORST_CLASS_OUT: one row for each class
# with the worst slack, its start and end, and how much of the data path is cell delay and how much wire
# delay, then each class's worst path in full. A class that matches no path stops the script with an error,
# so that a renamed register cannot drop a class silently.

source $::env(FLOW_DIR)/setup.tcl
package require json
set db $::env(WORST_CLASS_DB)
set out $::env(WORST_CLASS_OUT)
read_db $db
set spef [file rootname $db].spef
set stage [file rootname [file tail $db]]
# After the tree the clocks are propagated, as the SDC's at_mean_arrival expects
if {$stage ni {floorplan pdn global_place place}} {
  set ::clock_tree_built 1
}
read_constraints
set_wire_models
if {[file exists $spef]} {
  read_spef -corner ss $spef
  set parasitics "extracted ($spef)"
} elseif {$stage in {grt route final eco}} {
  estimate_parasitics -global_routing
  set parasitics "global route's estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement's estimate"
}

# Pins by regular expression, since flattened names carry brackets
proc pins {pattern} { get_pins -quiet -regexp $pattern }
proc flop_clocks {pattern} { pins "${pattern}.*/CLK" }
proc flop_data {pattern} { pins "${pattern}.*/D" }

set macro_inputs [pins {.*memory.*macro/(raddr|waddr|wdata|wen|ren)_in.*}]
set macro_outputs [pins {.*memory.*macro/rdata_out.*}]
set mclk [get_clocks mclk]
set others [get_clocks {tclk dclk}]

# The classes: name, then report_checks options
set classes [list \
  "packer fill select" [list -from [flop_clocks {trace_pipeline\.packer\.fill}]] \
  "packer word write" [list -from [flop_clocks {trace_pipeline\.packer\.word_ready}]] \
  "request selection" [list -from [flop_clocks {capture_request_data}] -to [flop_data {event_queue\.request_selected}]] \
  "filter stage" [list -from [flop_clocks {filter_bank\.filter_}] -to [flop_data {event_queue\.request_selected}]] \
  "macro inputs" [list -to $macro_inputs] \
  "macro outputs" [list -from $macro_outputs] \
  "address cache loop" [list -from [pins {.*address_cache.*macro/rdata_out.*}]] \
  "correlation loop" [list -from [pins {.*correlation_table.*macro/rdata_out.*}]] \
  "cache valid update" [list -from [flop_clocks {trace_pipeline\.address_cache\.update_}]] \
  "correlation update" [list -from [flop_clocks {trace_pipeline\.correlation_table\.update_}]] \
  "reset release" [list -from [flop_clocks {main_reset_sync\.release_stage}] -to $mclk] \
  "register writes" [list -from [flop_clocks {(register_bridge\.access_|access_address|access_write_data)}] -to $mclk] \
  "register reads" [list -from $mclk -to [flop_data {register_bridge\.hold_read_data}]] \
  "ring in" [list -from [get_ports ring_in*]] \
  "ring out" [list -to [get_ports ring_out*]] \
  "taps" [list -from [get_ports tap_*]] \
  "crossings from mclk" [list -from $mclk -to $others] \
  "crossings into mclk" [list -from $others -to $mclk] \
  "any mclk path" [list -from $mclk -to $mclk]]

# WORST_CLASS_SET, where given, names a file that sets the classes in place of these
if {[info exists ::env(WORST_CLASS_SET)] && $::env(WORST_CLASS_SET) ne ""} {
  source $::env(WORST_CLASS_SET)
}

# Split the worst path of a selection into cell and wire delay
# The worst end of the selection comes from find_timing_paths, over every path group, and its points from
# report_checks in JSON between its start and end. Increments that end on an output pin (and a start register's
# clock-to-output) are cell delay, and those that end on an input pin are wire delay. The launch clock's latency
# and a start port's input delay are left out.
proc worst_split {selection} {
  set ends [find_timing_paths -corner ss -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$selection]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  set latency [$end source_clk_latency]
  set end_pin [get_full_name [$end pin]]
  # The worst path of the selection into that end
  set options [list -to [get_pins -quiet $end_pin]]
  if {![llength [lindex $options 1]]} { set options [list -to [get_ports $end_pin]] }
  set selection [lmap {key value} $selection { if {$key eq "-to"} continue; list $key $value }]
  set selection [concat {*}$selection]
  sta::redirect_string_begin
  report_checks -corner ss -path_delay max -format json {*}$options {*}$selection
  set text [sta::redirect_string_end]
  set checks [lmap check [dict get [json::json2dict $text] checks] {
    if {![dict exists $check source_path]} continue
    set check
  }]
  if {![llength $checks]} { puts "Error: no path in JSON for [lrange $options 0 end]: [string range $text 0 400]"; exit 1 }
  set path [lindex [lsort -real -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}}}} $checks] 0]
  # With the tree built, the launch clock's latency is its arrival at the start's clock pin
  if {[info exists ::clock_tree_built] && [dict exists $path source_clock_path]
      && [llength [dict get $path source_clock_path]]} {
    set latency [dict get [lindex [dict get $path source_clock_path] end] arrival]
  }
  set points [dict get $path source_path]
  set cell 0.0
  set wire 0.0
  set cells 0
  set slvt 0
  set first [lindex $points 0]
  set previous [dict get $first arrival]
  if {![llength [get_ports -quiet [dict get $first pin]]]} {
    # A register's first point is its clock-to-output, after the launch clock's latency
    set cell [expr {$previous - $latency}]
    incr cells
    if {[string match *_SL [dict get $first cell]]} { incr slvt }
  }
  foreach point [lrange $points 1 end] {
    set arrival [dict get $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    set pin [get_pins -quiet [dict get $point pin]]
    if {[llength $pin] && [get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $step}]
      incr cells
      if {[string match *_SL [dict get $point cell]]} { incr slvt }
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  # Skew between the launch and capture clocks, capture minus launch, with the tree built
  set skew 0.0
  if {[info exists ::clock_tree_built] && [dict exists $path target_clock_path]
      && [llength [dict get $path target_clock_path]]} {
    set skew [expr {[dict get [lindex [dict get $path target_clock_path] end] arrival] - $latency}]
  }
  return [list [expr {[dict get $path slack] * 1e12}] [expr {$cell * 1e12}] [expr {$wire * 1e12}] [expr {$skew * 1e12}] \
    $cells $slvt \
    [dict get $path startpoint] [dict get $path endpoint]]
}

set rows {}
set failures 0
foreach {name selection} $classes {
  set row [worst_split $selection]
  if {![llength $row]} {
    puts "Error: class '$name' matched no path"
    incr failures
    continue
  }
  lappend rows [concat [list $name] $row]
}
if {$failures} { exit 1 }

set file [open $out w]
puts $file "# Worst setup paths by class at SS in function, written by grade/worst_classes.tcl"
puts $file "# database $db, constraints $::env(SDC_FILE), parasitics: $parasitics"
puts $file "# cell and wire: the data path's delay after the launch clock, in ps; cells: cells on the path, SLVT among them"
puts $file "# skew: capture clock arrival less launch clock arrival, in ps, once the tree is built"
puts $file [format "%-20s %9s %8s %8s %8s %9s  %-50s %s" class "slack ps" "cell ps" "wire ps" "skew ps" "cells" \
  startpoint endpoint]
foreach row $rows {
  lassign $row name slack cell wire skew cells slvt start end
  puts $file [format "%-20s %9.1f %8.1f %8.1f %8.1f %5d/%-3d  %-50s %s" $name $slack $cell $wire $skew $cells $slvt \
    $start $end]
  puts [format "classes: %-20s %8.1f ps (cell %.1f, wire %.1f, skew %.1f)" $name $slack $cell $wire $skew]
}
close $file
foreach {name selection} $classes {
  sta::redirect_file_append_begin $out
  puts "\n## $name"
  report_checks -corner ss -path_delay max -group_path_count 1 -sort_by_slack -digits 1 -fields {fanout cap slew} \
    {*}$selection
  sta::redirect_file_end
}

# The 30 worst endpoints of mclk, one path each, so that a path outside every class shows too
sta::redirect_file_append_begin $out
puts "\n## The 30 worst mclk endpoints"
puts [format "%9s  %-60s  %s" "slack ps" endpoint startpoint]
sta::redirect_file_end
set ends [lrange [find_timing_paths -corner ss -path_delay max -from $mclk -to $mclk -group_path_count 30 \
  -endpoint_path_count 1 -sort_by_slack] 0 29]
set lines [lmap end $ends {
  set start [lindex [[$end path] pins] end]
  foreach pin [[$end path] pins] {
    if {[regexp {/(CLK|rclk|wclk)$} [get_full_name $pin]]} { set start $pin; break }
  }
  format "%9.1f  %-60s  %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [get_full_name $start]
}]
set file [open $out a]
puts $file [join $lines "\n"]
close $file
puts "classes: wrote $out"
