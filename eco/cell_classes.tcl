# Cells of a database by class, with their count and area, for the ECO's before-and-after table
# Usage: DB=path openroad -no_init -exit eco/cell_classes.tcl
# Prints one line a class: class, count, area in um2. Classes follow the master's name and type: macros, tap cells,
# fill (the kit's fillers and decaps), flip-flops (DFF*, SDF*), clock gates (ICG*), hold buffers (cells named hold*, or
# HB* and DLY* masters, as the flow's stage report counts them), buffers
# (BUF*), inverters (INV*), and logic for the rest; the threshold-voltage flavour (_L or _SL) is counted apart.
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "Error: set DB to a database"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set classes {macro tap fill flip-flop clock_gate hold_buffer buffer inverter logic}
foreach class $classes { set count($class) 0; set area($class) 0.0 }
set flavour(L) 0
set flavour(SL) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set class macro
  } elseif {[string match TAPCELL* $name]} {
    set class tap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set class fill
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    set class flip-flop
  } elseif {[string match ICG* $name]} {
    set class clock_gate
  } elseif {[string match hold* [$inst getName]] || [regexp {^(HB|DLY)} $name]} {
    set class hold_buffer
  } elseif {[string match BUF* $name]} {
    set class buffer
  } elseif {[string match INV* $name]} {
    set class inverter
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$class ni {macro tap fill} && [regexp {_ASAP7_75t_(SL|L)$} $name -> vt]} { incr flavour($vt) }
}
foreach class $classes { puts [format "class %-12s %7d %10.1f" $class $count($class) $area($class)] }
puts [format "flavour LVT %d SLVT %d" $flavour(L) $flavour(SL)]
