# Clock tree procedures

# Return the nominal arrival (mean of early and late) of a rising clock edge at a pin at one corner
# The timer must have searched both path sides first (sta::worst_slack_cmd max and min).
proc clock_arrival {pin clock corner} {
  set values {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner eq $corner && $path_clock eq $clock} { lappend values [sta::time_sta_ui [$path arrival]] }
    }
    $paths finish
  }
  if {![llength $values]} { return "" }
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}

proc search_clocks {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return {pin arrival} of a clock at every flip-flop clock pin at one corner
# Clock gates and macros are left out, and so is every instance named in skip.
proc flop_arrivals {clock corner {skip {}}} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst getName] in $skip} continue
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} { lappend found $pin $arrival }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return the clock buffers and gates from a register's clock pin up to its tree's root
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$cell findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } else {
      break
    }
    lappend path $cell
  }
  return $path
}

# Take out a buffer that drives a single load, joining its load to its input net
proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Move a group of registers earlier, to a target mean arrival at SS, by taking out the single-load
# buffers that all of them share
# The tree builder pads short branches with such buffers to balance them against the gated ones.
proc advance_registers {insts clock target} {
  set shared [clock_path [lindex $insts 0]]
  foreach inst [lrange $insts 1 end] {
    set path [clock_path $inst]
    set shared [lmap cell $shared { if {$cell in $path} { set cell } else continue }]
  }
  set chain [lmap cell $shared {
    if {[string match BUF* [[$cell getMaster] getName]] && [[[$cell findITerm Y] getNet] getITermCount] == 2} {
      set cell
    } else continue
  }]
  set pins [lmap inst $insts { sta_pin [$inst findITerm CLK] }]
  set removed 0
  while {[llength $chain]} {
    search_clocks
    set arrival [mean [lmap pin $pins { clock_arrival $pin $clock ss }]]
    set chain [lassign $chain cell]
    set stage [expr {[clock_arrival [sta_pin [$cell findITerm Y]] $clock ss] - [clock_arrival [sta_pin [$cell findITerm A]] $clock ss]}]
    if {$arrival - $stage / 2.0 < $target} break
    remove_chain_buffer $cell
    estimate_parasitics -placement
    incr removed
  }
  return $removed
}

# Split a list of {iterm x y} sinks in half along their longer side until each part spans at most span um
# (width plus height)
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} { return [list $sinks] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] [split_sinks [lrange $sorted $half end] $span]
}

# Give each part of a clock gate's registers a copy of the gate at the part's centre, and return the
# count of copies
# Placement puts a gate among its enable logic, and the registers of one enable can spread over the
# block. The tree builder then builds long leaf nets under the gate, whose registers arrive late.
proc split_gate {gate span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set parts [split_sinks $sinks $span]
  set count 0
  foreach part $parts {
    set x [mean [lmap sink $part { lindex $sink 1 }]]
    set y [mean [lmap sink $part { lindex $sink 2 }]]
    if {$count == 0} {
      set copy $gate
    } else {
      set name [$gate getName]_part$count
      set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create [ord::get_db_block] ${name}_clock]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr count
  }
  expr {$count - 1}
}

# Return the nets reached from a root net through buffers alone, that is ahead of any clock gate
proc trunk_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && $out ni $found} {
        lappend found $out
        lappend queue $out
      }
    }
  }
  return $found
}

# Insert buffers one at a time ahead of some load pins of a net, until the mean arrival of a clock at
# its flip-flops at SS is nearest a target, and return the count
proc delay_tree {net pins clock target cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set names [lmap iterm $pins { sta_pin $iterm }]
  search_clocks
  set arrival [mean [dict values [flop_arrivals $clock ss]]]
  set count 0
  while {$count < 40} {
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $names -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    set net [[lindex $pins 0] getNet]
    incr count
    estimate_parasitics -placement
    search_clocks
    set last $arrival
    set arrival [mean [dict values [flop_arrivals $clock ss]]]
    if {$arrival + ($arrival - $last) / 2.0 >= $target} break
  }
  return $count
}

# Drive a macro's clock pins from a new buffer on the trunk net that brings them nearest a target arrival at SS
# The candidates are trunk nets whose driver lies within reach of the pins. Each is tried with four
# buffer sizes, and the best is kept.
proc hang_macro {inst pins clock trunk target reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Place the buffer in the channel beside the pins
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set inst_box [$inst getBBox]
  set side [expr {2 * [$pin_box xCenter] > [$inst_box xMin] + [$inst_box xMax] ? 1 : -1}]
  set x [expr {[$pin_box xCenter] + $side * round(1.5 * $dbu)}]
  set y [$pin_box yCenter]
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[join $pins _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm Y] connect $out
  foreach pin $pins { [$inst findITerm $pin] connect $out }
  set probe [sta::find_pin "[$inst getName]/[lindex $pins 0]"]

  # List the trunk nets within reach, nearest first
  set near {}
  foreach entry $trunk {
    lassign $entry net arrival driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$distance <= $reach} { lappend near [list $distance $net $arrival] }
  }
  if {![llength $near]} { error "no trunk net of $clock within $reach um of [$inst getName]" }
  set near [lsort -real -index 0 $near]

  # Measure the buffer stage from the nearest net, then rank the nets by the arrival that they would give
  lassign [lindex $near 0] distance net arrival
  set stage [expr {[try_driver $buffer $net $out $probe $clock] - $arrival}]
  set ranked [lsort -real -index 0 [lmap entry $near {
    lassign $entry distance net arrival
    list [expr {abs($arrival + $stage + 0.3 * $distance - $target)}] $net $distance
  }]]

  # Try the four best nets with each buffer size
  set best {}
  foreach candidate [lrange $ranked 0 3] {
    lassign $candidate - net distance
    foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set arrival [try_driver $buffer $net $out $probe $clock]
      set error [expr {abs($arrival - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $net $size $distance] }
    }
  }
  lassign $best error net size distance
  $buffer swapMaster [[ord::get_db] findMaster $size]
  set arrival [try_driver $buffer $net $out $probe $clock keep]
  puts [format "cts: %s/{%s} on %s through %s (%.1f um), %.1f ps at SS against %.1f" \
    [$inst getName] [join $pins ,] [$net getName] $size $distance $arrival $target]
  return $buffer
}

# Connect a buffer's input to a net, time the probe pin, and disconnect it again unless told to keep it
proc try_driver {buffer net out probe clock {keep ""}} {
  [$buffer findITerm A] connect $net
  ::est::estimate_parasitic_net [sta::find_net [$net getName]]
  ::est::estimate_parasitic_net [sta::find_net [$out getName]]
  search_clocks
  set arrival [clock_arrival $probe $clock ss]
  if {$keep eq ""} { [$buffer findITerm A] disconnect }
  return $arrival
}

# Return {net arrival x y} at SS for the driver of each trunk net of a clock
proc trunk_arrivals {root clock} {
  search_clocks
  set found {}
  foreach net [trunk_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [clock_arrival [sta_pin $driver] $clock ss]
    if {$arrival eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend found [list $net $arrival $x $y]
  }
  return $found
}

# Read the skew schedule: a dict from each row's pin to {offset ss ff} in ps
# A pin is a macro's clock pin, or 'ports:PATTERN' for the registers at the ports that PATTERN names:
# those that an input port reaches, or that reach an output port, through logic alone.
proc read_schedule {path} {
  set file [open $path]
  set header [gets $file]
  if {$header ne "pin,offset_ps,arrival_ss_ps,arrival_ff_ps"} {
    puts "Error: $path does not begin with pin,offset_ps,arrival_ss_ps,arrival_ff_ps"
    exit 1
  }
  set plan {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] pin offset arrival_ss arrival_ff
    dict set plan $pin [dict create offset $offset ss $arrival_ss ff $arrival_ff]
  }
  close $file
  return $plan
}

# The flip-flops at the ports that a pattern names, as database instances
proc port_registers {pattern} {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    puts "Error: the skew schedule's ports:$pattern names no port"
    exit 1
  }
  set pins {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set pins [concat $pins [get_fanout -from $port -endpoints_only -flat]]
    } else {
      set pins [concat $pins [get_fanin -to $port -startpoints_only -flat]]
    }
  }
  set insts {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq "" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    lappend insts $inst
  }
  return [lsort -unique $insts]
}
