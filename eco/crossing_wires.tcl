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
#
# The router writes every net's wire again, and with the rule off it writes no rule on any path: in run eco-4's
# database the 741 released nets kept their shapes but each of their paths had become a taper (TAPER in the DEF),
# so that the sign-off command counted them as rerouted (976 nets). Each released net's wire is therefore noted
# here, path by path with its rule, and r11_restore_rules writes it back where the router left its shapes as they
# were.
proc r11_release_rules {} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    lappend released [list $net $rule [r11_wire_ops [$net getWire]]]
    $net setNonDefaultRule NULL
  }
  return $released
}

# Give the nets their rules back, and write back the noted wire of each net whose shapes the router kept.
# Returns the number of nets whose shapes the router changed; those keep the router's wire.
proc r11_restore_rules {released} {
  set changed 0
  set written 0
  foreach entry $released {
    lassign $entry net rule ops
    $net setNonDefaultRule $rule
    set wire [$net getWire]
    set now [expr {$wire eq "NULL" ? "" : [r11_wire_ops $wire]}]
    if {$ops eq "" || $now eq "" || [r11_wire_shape $now] ne [r11_wire_shape $ops]} {
      incr changed
      continue
    }
    if {$now ne $ops} {
      r11_encode_wire $wire $ops
      incr written
    }
  }
  puts "r11: rules restored on [llength $released] nets; [expr {[llength $released] - $changed}] kept their shapes,\
    $written of them written back with their paths' rules; $changed rerouted by the router"
  return $changed
}

# A wire as a list of its decoded steps ({PATH layer type rule}, {JUNCTION id type rule}, {POINT x y id},
# {POINT_EXT x y ext id}, {VIA via id}, {TECH_VIA via id}, {RECT dx1 dy1 dx2 dy2}, {ITERM iterm}, {BTERM bterm}),
# or "" for a wire with a step that r11_encode_wire does not write (a short, a virtual wire, a rule that does not
# follow the start of a path, or a junction on no earlier point or via)
proc r11_wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set path_start 0
  while 1 {
    set op [$decoder next]
    set starts 0
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend ops [list PATH [$decoder getLayer] [$decoder getWireType] NULL]
      set starts 1
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      if {![info exists seen($junction)]} { return "" }
      lappend ops [list JUNCTION $junction [$decoder getWireType] NULL]
      set starts 1
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      if {!$path_start} { return "" }
      lset ops end 3 [$decoder getRule]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      set seen([$decoder getJunctionId]) 1
      lappend ops [list POINT {*}[$decoder getPoint] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      set seen([$decoder getJunctionId]) 1
      lappend ops [list POINT_EXT {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set seen([$decoder getJunctionId]) 1
      lappend ops [list VIA [$decoder getVia] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set seen([$decoder getJunctionId]) 1
      lappend ops [list TECH_VIA [$decoder getTechVia] [$decoder getJunctionId]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # getRect takes output arguments, which Tcl cannot pass: the four offsets follow the step in the wire's data
      set at [$decoder getJunctionId]
      lappend ops [list RECT {*}[lmap i {0 1 2 3} { $wire getData [expr {$at + $i}] }]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend ops [list ITERM [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM [$decoder getBTerm]]
    } elseif {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } else {
      return ""
    }
    set path_start $starts
  }
  return $ops
}

# The shapes of a wire's steps without rules and with each junction named by the step that it refers to
proc r11_wire_shape {ops} {
  set index 0
  set shape {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      PATH { lappend shape [lrange $op 0 2] }
      JUNCTION { lappend shape [list JUNCTION $step([lindex $op 1]) [lindex $op 2]] }
      POINT - POINT_EXT - VIA - TECH_VIA {
        set step([lindex $op end]) $index
        lappend shape [lrange $op 0 end-1]
      }
      default { lappend shape $op }
    }
    incr index
  }
  return $shape
}

# Write a wire from its steps (r11_wire_ops)
proc r11_encode_wire {wire ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    switch -- [lindex $op 0] {
      PATH - JUNCTION {
        lassign $op kind start type rule
        if {$kind eq "JUNCTION"} { set start $id($start) }
        if {$rule eq "NULL"} { $encoder newPath $start $type } else { $encoder newPath $start $type $rule }
      }
      POINT { set id([lindex $op 3]) [$encoder addPoint [lindex $op 1] [lindex $op 2]] }
      POINT_EXT { set id([lindex $op 4]) [$encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]] }
      VIA { set id([lindex $op 2]) [$encoder addVia [lindex $op 1]] }
      TECH_VIA { set id([lindex $op 2]) [$encoder addTechVia [lindex $op 1]] }
      RECT { $encoder addRect {*}[lrange $op 1 4] }
      ITERM { $encoder addITerm [lindex $op 1] }
      BTERM { $encoder addBTerm [lindex $op 1] }
    }
  }
  $encoder end
}
