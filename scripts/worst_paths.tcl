# Worst paths of one mode on the final database

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
# scan_en stays free, as in every stage of the flow, so that the scan flip-flops' hold at D is timed in shift
unset_case_analysis [get_ports scan_en]
set_wire_models
read_spef -corner ss $::env(BUILD_DIR)/final.spef
read_spef -corner ff $::env(BUILD_DIR)/final.spef
set mode $::env(WORST_PATHS_MODE)
set report $::env(BUILD_DIR)/worst_paths_$mode.rpt
puts "worst paths: $mode on $::env(BUILD_DIR)/final.odb"

# The ten worst endpoints over all path groups, one path each: a table, then each path in full
proc worst_ten {delay scene title} {
  set ends [lrange [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack] 0 9]
  if {[llength $ends] < 10} {
    puts "Error: fewer than ten $delay paths at $scene"
    exit 1
  }
  puts "\n## $title"
  puts [format "%9s  %-60s  %s" "slack ps" endpoint startpoint]
  foreach end $ends {
    # The path's pins run from the endpoint back: the startpoint is the first register clock pin or the last pin
    set pins [[$end path] pins]
    set start [lindex $pins end]
    foreach pin [lrange $pins 1 end] {
      if {[string match */CLK [get_full_name $pin]]} { set start $pin; break }
    }
    puts [format "%9.1f  %-60s  %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [get_full_name $start]]
  }
  # The path ends are freed by the next search, so the names are taken first
  set names [lmap end $ends { get_full_name [$end pin] }]
  foreach name $names {
    report_checks -path_delay $delay -scenes $scene -to [get_pins $name] -digits 1
  }
}

sta::redirect_file_begin $report
puts "# Worst paths in $mode, final database and parasitics, written by scripts/worst_paths.tcl"
if {$mode eq "func"} {
  worst_ten max ss "Setup at SS, ten worst endpoints"
}
worst_ten min ff "Hold at FF, ten worst endpoints"
sta::redirect_file_end
puts "worst paths: wrote $report"
