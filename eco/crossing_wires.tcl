# Take the wires off the nets that pass over new cells
#
# A new cell is placed on sites that were empty, and the wires of other nets may run there on M1 and M2, over
# the cell's pins. The detailed router keeps every routed net as it is in its first three passes, so it cannot
# reach the new pins without breaking spacing to those wires. Taking those nets' wires off lets its first pass route
# them together with the changed nets.

# The signal and clock nets with a routed shape on M1 or M2, or a via with its bottom on M1 or M2, that comes within
# reach (database units) of one of the boxes ({x0 y0 x1 y1} each)
proc r11_crossing_nets {boxes reach} {
  set block [ord::get_db_block]
  set grown [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {$via eq "NULL"} continue
          set layer [[$via getBottomLayer] getName]
        } else {
          set tech_layer [$shape getTechLayer]
          if {$tech_layer eq "NULL"} continue
          set layer [$tech_layer getName]
        }
        if {$layer ni {M1 M2}} continue
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        foreach box $grown {
          lassign $box x0 y0 x1 y1
          if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}

# Take the non-default rules off the nets that keep their wires, and return them for r11_restore_rules
#
# Read back from the database, the clock nets' wires broke the spacing of their double-spacing rule at 1,026
# places for the detailed router, on 1.0's routed database with nothing changed, where 1.0's route had ended
# clean. Without the rule the router checks them at the default spacing, which they keep; the nets that it routes
# again keep their rule.
proc r11_release_rules {} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    lappend released [list $net $rule]
    $net setNonDefaultRule NULL
  }
  return $released
}

proc r11_restore_rules {released} {
  foreach entry $released {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}
