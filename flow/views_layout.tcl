# Abstract and netlists of the routed block

set build $::env(BUILD_DIR)
set views $build/views
set work $build/views_work
file mkdir $views $work
set_thread_count $::env(THREADS)

# Read the technology, cells, macros and the final database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the netlists without the fill and tap cells, which have no signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} { dict set physical [$master getName] 1 }
}
puts "views: left out of the netlists: [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $views/ste.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $views/ste_pg.v

# Write the abstract with every occupied layer obstructed whole
write_abstract_lef -bloat_occupied_layers $work/ste_whole.lef
set file [open $work/ste_whole.lef]
set lef [read $file]
close $file

# Return the rectangles {x1 y1 x2 y2} that cover the area rectangle less the cut rectangles
# Vertical slabs are taken between the cut edges, and equal free spans of neighbouring slabs are merged.
proc subtract {area cuts} {
  lassign $area left bottom right top
  set edges [list $left $right]
  foreach cut $cuts {
    lassign $cut x1 y1 x2 y2
    lappend edges [expr {max($left, min($right, $x1))}] [expr {max($left, min($right, $x2))}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set covered {}
    foreach cut $cuts {
      lassign $cut cx1 cy1 cx2 cy2
      if {$cx1 <= $x1 && $cx2 >= $x2} { lappend covered [list $cy1 $cy2] }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y1 y2
      if {$y1 > $y} { lappend free [list $y [expr {min($y1, $top)}]] }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} { lappend free [list $y $top] }
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $x1}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]] }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

# Cut the obstructions back around the pins
# write_abstract_lef obstructs each occupied layer over the whole block, pins included, and the parent's
# router cannot reach a pin under an obstruction on the pin's own layer (DRT-0073 at pin access). So each
# pin shape, grown by one pitch of its layer, is cut out of that layer's obstruction, which leaves room
# for the connection and none for a wire of the parent beside it.
set cuts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grow [$layer getPitch]
      dict lappend cuts [$layer getName] [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
}
set die [$block getDieArea]
set digits [expr {int(round(log10($dbu)))}]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef whole_section layers_section]} {
  puts "Error: no OBS section in $work/ste_whole.lef"
  exit 1
}
set section "  OBS\n"
foreach layer [regexp -all -inline {LAYER \S+ ;} $layers_section] {
  set name [lindex $layer 1]
  append section "    LAYER $name ;\n"
  set rects [list $area]
  if {[dict exists $cuts $name]} { set rects [subtract $area [dict get $cuts $name]] }
  foreach rect $rects {
    append section "     RECT  [join [lmap value $rect { format %.${digits}f [expr {double($value) / $dbu}] }]] ;\n"
  }
  puts "views: obstruction on $name in [llength $rects] rectangles"
}
append section "  END\n"
set lef [string map [list $whole_section \n$section] $lef]
set file [open $views/ste.lef w]
puts -nonewline $file $lef
close $file
puts "views: wrote $views/ste.lef, ste.v and ste_pg.v"
