# Hold slack at SS and FF of the endpoints of one mode, on a routed database with its parasitics

# HOLD_DB and HOLD_SPEF name the database and parasitics, HOLD_RUN the run that made them, SDC_FILE the mode
# and HOLD_CSV the output. With
# HOLD_PINS (a file of endpoint pins, one a line) the script reports those pins; without it, every endpoint
# whose hold slack is under zero at SS or FF.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_constraints
# scan_en stays free, as in every stage of the flow
unset_case_analysis [get_ports scan_en]
set_wire_models
read_spef -corner ss $::env(HOLD_SPEF)
read_spef -corner ff $::env(HOLD_SPEF)

if {[info exists ::env(HOLD_PINS)]} {
  set pins {}
  foreach line [split [read_file $::env(HOLD_PINS)] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend pins $line }
  }
} else {
  set pins {}
  foreach scene {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
      lappend pins [get_full_name [$end pin]]
    }
  }
  set pins [lsort -unique $pins]
}
if {![llength $pins]} {
  puts "Error: no endpoint to report"
  exit 1
}
# Rows go to a partial file, which takes the output's name only once every pin has been read, so that a stop
# leaves no CSV behind
file delete $::env(HOLD_CSV)
set partial $::env(HOLD_CSV).partial
set file [open $partial w]
puts $file "# Hold slack (ps) in [file rootname [file tail $::env(SDC_FILE)]] on the routed database of run $::env(HOLD_RUN),\
  written by scripts/hold_endpoints.tcl"
puts $file "endpoint,hold_ss_ps,hold_ff_ps"
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "Error: no pin $name in $::env(HOLD_DB)"
    exit 1
  }
  set row [list $name]
  foreach scene {ss ff} {
    set end [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
    if {$end eq ""} {
      puts "Error: no hold path to $name at [string toupper $scene]"
      exit 1
    }
    lappend row [format %.1f [sta::time_sta_ui [$end slack]]]
  }
  puts $file [join $row ,]
}
close $file
file rename -force $partial $::env(HOLD_CSV)
puts "hold endpoints: [llength $pins] endpoints written to $::env(HOLD_CSV)"
