# Stage report

# Write the figures of a stage to BUILD_DIR/STAGE_report.rpt, with its worst paths, and print them
# Hold includes the scan paths, since the stages leave scan_en free. The clock figures are nominal
# arrivals of mclk at the flip-flops that the skew schedule leaves out.
proc stage_report {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}

  # Setup at SS and hold at SS and FF
  # Each total is taken before a path search, because a new search frees the path ends of the last one.
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  set hold_ss [sta::time_sta_ui [sta::worst_slack_scene $ss min]]
  set hold_ff [sta::time_sta_ui [sta::worst_slack_scene $ff min]]
  lappend lines [format "setup at SS: worst %.1f ps, total %.1f ps" $wns $tns]
  lappend lines [format "hold: worst %.1f ps at SS, %.1f ps at FF" $hold_ss $hold_ff]

  # Cells by kind, leaving out fill, taps and decap, and the hold buffers among them
  foreach kind {LVT SLVT macro hold} {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match *_ASAP7_75t_SL $name]} {
      set kind SLVT
    } else {
      set kind LVT
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    if {[string match hold* [$inst getName]] || [regexp {^(HB|DLY)} $name]} {
      incr count(hold)
      set area(hold) [expr {$area(hold) + $cell_area}]
    }
  }
  set cells [expr {$count(LVT) + $count(SLVT)}]
  set cell_area [expr {$area(LVT) + $area(SLVT)}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set hold_share [expr {100.0 * $area(hold) / $cell_area}]
  set slvt_share [expr {100.0 * $count(SLVT) / $cells}]
  lappend lines [format "cells: %d, %.1f um2, utilization %.1f%% with macros" $cells $cell_area \
    [expr {100.0 * ($cell_area + $area(macro)) / $core_area}]]
  lappend lines [format "hold buffers: %d, %.1f um2, %.2f%% of cell area" $count(hold) $area(hold) $hold_share]
  lappend lines [format "SLVT: %d cells, %.1f%% of cells" $count(SLVT) $slvt_share]

  # Insertion delay and skew of mclk at the unscheduled flip-flops
  # The schedule names the macros' clock pins and the registers at ports, which are left out.
  set scheduled {}
  dict for {pin entry} [read_schedule $::env(SCHEDULE_TARGETS)] {
    if {[string match ports:* $pin]} {
      set scheduled [concat $scheduled [lmap inst [port_registers [string range $pin 6 end]] { $inst getName }]]
    } else {
      lappend scheduled [file dirname $pin]
    }
  }
  search_clocks
  foreach corner {ss ff} {
    set arrivals [dict values [flop_arrivals mclk $corner $scheduled]]
    lappend lines [format "mclk at %s: insertion %.1f ps, skew %.1f ps, mean %.1f ps over %d flip-flops" \
      [string toupper $corner] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [mean $arrivals] [llength $arrivals]]
  }
  set lines [concat $lines $extra]

  set file [open $::build/${stage}_report.rpt w]
  puts $file [join $lines "\n"]
  puts $file ""
  close $file
  foreach line $lines { puts "$stage: $line" }

  # Append the worst setup paths at SS and hold paths at FF
  sta::redirect_file_append_begin $::build/${stage}_report.rpt
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end
  report_checks -path_delay max -scenes ss -group_path_count 3 -fields {cap slew fanout} -digits 1
  sta::redirect_file_end
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Write the slew of every scan_en net at SS to BUILD_DIR/NAME, and return the worst slew in ps
# The nets are those that scan_en reaches through buffers and inverters: the tree that placement built
# and every buffer that a repair added to it. Each line gives the net, its driver, its load count and the
# worst slew at its loads.
proc scan_enable_report {name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $::env(PLACE_SCAN_ENABLE)] getNet]]
  set lines {}
  set worst 0.0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set driver port
    set loads 0
    set slew 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver [[$inst getMaster] getName]
        continue
      }
      incr loads
      set pin [sta_pin $iterm]
      # The property is the worst over the session's corners, which is SS, in the session's ps
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    set worst [expr {max($worst, $slew)}]
    lappend lines [format "%-40s %-22s %4d loads  %6.1f ps" [$net getName] $driver $loads $slew]
  }
  set file [open $::build/$name w]
  puts $file "# Slew at SS of every scan_en net, at its worst load: [llength $nets] nets, worst [format %.1f $worst] ps"
  puts $file [join [lsort -real -decreasing -index end-1 $lines] "\n"]
  close $file
  return $worst
}
