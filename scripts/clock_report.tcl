# Clock report against the skew schedule

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set schedule [expr {[info exists ::env(CLOCK_SCHEDULE)] ? $::env(CLOCK_SCHEDULE) : "$::env(FLOW_DIR)/skew_schedule.csv"}]
set insertion_limit 350.0
set skew_limit 80.0
set offset_limit 150.0
set tolerance 20.0

# Read the routed database, the constraints and the parasitics at both corners
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_constraints
read_spef -corner ss $::env(CLOCK_REPORT_SPEF)
read_spef -corner ff $::env(CLOCK_REPORT_SPEF)
puts "clock report: $::env(CLOCK_REPORT_DB) with $::env(CLOCK_REPORT_SPEF), schedule $schedule"

# Read the schedule, with each row of registers at ports expanded to their clock pins
set plan {}
set groups {}
dict for {pin entry} [read_schedule $schedule] {
  if {[string match ports:* $pin]} {
    set insts [port_registers [string range $pin 6 end]]
    foreach inst $insts {
      set name "[$inst getName]/CLK"
      dict set plan $name [dict merge $entry [dict create group $pin]]
    }
    dict set groups $pin [llength $insts]
  } else {
    dict set plan $pin [dict merge $entry [dict create group macro]]
  }
}
dict for {group count} $groups { puts "schedule: $group, $count registers" }
set scheduled [lsort -unique [lmap pin [dict keys $plan] { file dirname $pin }]]

# Measure mclk at the unscheduled flip-flops
set misses 0
search_clocks
foreach corner {ss ff} {
  set arrivals [flop_arrivals mclk $corner $scheduled]
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$values]}]
  set mean($corner) [mean $values]
  set latest_of($corner) $latest
  set skew_of($corner) $skew
  puts [format "mclk at %s over %d unscheduled flip-flops: insertion %.1f ps, skew %.1f ps, mean %.1f ps" \
    [string toupper $corner] [llength $values] $latest $skew $mean($corner)]
}

# tclk and dclk at their flip-flops, for the integration notes (no limit of their own)
foreach clock {tclk dclk} {
  foreach corner {ss ff} {
    set values [dict values [flop_arrivals $clock $corner]]
    if {![llength $values]} {
      puts "Error: no $clock arrival at any flip-flop at [string toupper $corner]"
      exit 1
    }
    puts [format "%s at %s over %d flip-flops: insertion %.1f ps, earliest %.1f ps, mean %.1f ps" $clock \
      [string toupper $corner] [llength $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] \
      [mean $values]]
  }
}

# Judge insertion at SS and skew at both corners
set passed [expr {$latest_of(ss) <= $insertion_limit}]
puts [format "target %-18s | %-30s | %-36s | %-16s | %s" mclk_insertion "mclk insertion delay at SS" \
  [format "%.1f ps" $latest_of(ss)] [format "<= %.0f ps" $insertion_limit] [expr {$passed ? "pass" : "MISS"}]]
if {!$passed} { incr misses }
set passed [expr {$skew_of(ss) <= $skew_limit && $skew_of(ff) <= $skew_limit}]
puts [format "target %-18s | %-30s | %-36s | %-16s | %s" mclk_skew "mclk skew at SS and FF" \
  [format "%.1f ps SS, %.1f ps FF" $skew_of(ss) $skew_of(ff)] [format "<= %.0f ps" $skew_limit] \
  [expr {$passed ? "pass" : "MISS"}]]
if {!$passed} { incr misses }
set tree_misses $misses

# Compare each scheduled pin with its plan
puts ""
puts [format "%-66s %7s | %7s %8s %6s | %7s %8s %6s" pin offset "plan SS" "achieved" diff "plan FF" "achieved" diff]
set csv [list "pin,group,offset_ps,plan_ss_ps,achieved_ss_ps,difference_ss_ps,plan_ff_ps,achieved_ff_ps,difference_ff_ps"]
dict for {pin entry} $plan {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    puts "Error: $pin is not in the design"
    incr misses
    continue
  }
  set verdict ok
  set row [format "%-66s %7.1f |" $pin [dict get $entry offset]]
  if {abs([dict get $entry offset]) > $offset_limit} { set verdict MISS }
  set csv_row [list $pin [dict get $entry group] [dict get $entry offset]]
  foreach corner {ss ff} {
    set achieved [clock_arrival $sta_pin mclk $corner]
    if {$achieved eq ""} {
      set verdict MISS
      lappend csv_row [dict get $entry $corner] none none
      append row [format " %7.1f %8s %6s |" [dict get $entry $corner] none -]
      continue
    }
    set difference [expr {$achieved - [dict get $entry $corner]}]
    lappend csv_row [dict get $entry $corner] [format %.1f $achieved] [format %+.1f $difference]
    if {abs($difference) > $tolerance || abs($achieved - $mean($corner)) > $offset_limit} { set verdict MISS }
    append row [format " %7.1f %8.1f %+6.1f |" [dict get $entry $corner] $achieved $difference]
  }
  if {$verdict ne "ok"} { incr misses }
  puts "$row $verdict"
  lappend csv [join $csv_row ,]
}

# Write the achieved arrivals for hand-off
set file [open $::env(CLOCK_REPORT_CSV) w]
set source [expr {[info exists ::env(CLOCK_REPORT_RUN)] && $::env(CLOCK_REPORT_RUN) ne "" ? \
  "the final database of run $::env(CLOCK_REPORT_RUN)" : $::env(CLOCK_REPORT_DB)}]
puts $file "# Skew schedule with achieved arrivals at SS and FF on $source, written by scripts/clock_report.tcl"
puts $file [join $csv "\n"]
close $file
puts [format "limits: planned and achieved offset within %.0f ps of the mean, achieved within %.0f ps of the plan" \
  $offset_limit $tolerance]
set missed_pins [expr {$misses - $tree_misses}]
puts [format "target %-18s | %-30s | %-36s | %-16s | %s" skew_schedule "scheduled pins against plan" \
  "$missed_pins of [dict size $plan] pins off" [format "within %.0f ps" $tolerance] \
  [expr {$missed_pins == 0 ? "pass" : "MISS"}]]

puts ""
if {$misses} {
  puts "clock report: $misses misses"
  exit 1
}
puts "clock report: every figure within its limit"
