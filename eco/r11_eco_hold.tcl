# Release 1.1's hold ECO: release 1.0's script (flow/eco_hold.tcl), run on the patched database with two steps
# added here, so that 1.0's script stays as 1.0 signed off with it:
# - ahead of the incremental global route's end, the wires come off the nets that pass over the new hold buffers
#   (eco/crossing_wires.tcl), as in the patch's route;
# - the detailed route does not start when more nets lack wires than the ECO took off, and the stage stops instead;
# - the routed nets' non-default rules are off during the detailed route (eco/crossing_wires.tcl).

source [file join [file dirname [info script]] crossing_wires.tcl]
set crossing 0

rename global_route r11_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[info exists ::old([$inst getName])]} continue
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach net [r11_crossing_nets $boxes [expr {round(0.05 * [$block getDbUnitsPerMicron])}]] {
      odb::dbWire_destroy [$net getWire]
      incr ::crossing
    }
    puts "eco $::mode: wires taken off $::crossing nets that pass over the new cells"
  }
  r11_global_route {*}$args
}

rename detailed_route r11_detailed_route
proc detailed_route {args} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  set expected [expr {$::changed + $::neighbours + $::crossing}]
  puts "eco $::mode: $unrouted nets without wires go to the detailed router, for $expected taken off"
  if {$unrouted > 2 * $expected + 20} {
    puts "Error: $unrouted nets lack wires before the detailed route, for $expected taken off"
    exit 1
  }
  set released [r11_release_rules]
  puts "eco $::mode: non-default rules taken off [llength $released] routed nets for the detailed route"
  r11_detailed_route {*}$args
  r11_restore_rules $released
}

source $::env(FLOW_DIR)/eco_hold.tcl
