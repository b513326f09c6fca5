# Timing model of the block in func at one corner

set build $::env(BUILD_DIR)
set corner $::env(VIEWS_CORNER)
set views $build/views
set work $build/views_work
file mkdir $views $work
set_thread_count $::env(THREADS)

# Read the technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read this corner's Liberty alone
# With both corners loaded, write_timing_model gives the FF model the clock-to-output of SS.
# The kit's multiplexer cells carry timing groups on output pins (STA-1212), which are harmless.
suppress_message STA 1212
set libs [dict get {ss SETUP_LIBS ff HOLD_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the final database and its parasitics
read_db $build/final.odb
read_spef $build/final.spef

# Read the functional constraints without their driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the model is taken with
# ideal transitions at the ports, and the parent's own drivers come on top of it.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set removed [regsub -all -line {^set_driving_cell\s.*$} $constraints {} constraints]
if {!$removed} {
  puts "Error: $::env(SDC_FILE) sets no driving cell to take out"
  exit 1
}
set derived $work/func_[string toupper $corner]_undriven.sdc
set file [open $derived w]
puts -nonewline $file $constraints
close $file
set ::clock_tree_built 1
tee -variable messages [list read_sdc $derived]
if {[regexp {(WARNING|ERROR) STA-0} $messages]} {
  puts "Error: $derived gave warnings"
  exit 1
}
set_propagated_clock [all_clocks]

# Count the port paths that end or start at an SRAM macro
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
set macro_paths 0
if {[llength $macros]} {
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  incr macro_paths [llength [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -group_path_count 1]]
  incr macro_paths [llength [find_timing_paths -through $macro_outputs -to [all_outputs] -group_path_count 1]]
}
puts "views: $macro_paths port path groups through the SRAM macros"

# Write the model
set name ste_func_$corner
set path $views/$name.lib
write_timing_model -library_name $name -cell_name ste $path

# Note in the library header what the figures rest on
# The macros' Liberty has a typical view only, so an arc through a macro is an estimate.
set note "Timing model of ste in func at [string toupper $corner], from the routed database with extracted\
  parasitics, ideal transitions at the ports and no derates."
if {$macro_paths} {
  append note " Estimate: port paths pass through the SRAM macros, whose Liberty has a typical view only."
} else {
  append note " No port path passes through the SRAM macros, so no arc rests on their typical-only Liberty."
}
set file [open $path]
set model [read $file]
close $file
if {![regsub {\n  comment\s*: "";} $model "\n  comment : \"$note\";" model]} {
  puts "Error: $path has no empty comment in its header"
  exit 1
}

# Make the supply ports power and ground pins
# write_timing_model writes them as ordinary inputs, which a parent would take for unconstrained signals.
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $model line volts]} {
  puts "Error: $path has no nominal voltage"
  exit 1
}
set voltages ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set supply [$bterm getName]
  set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
  set pg_pin "pg_pin(\"$supply\") {\n      voltage_name : \"$supply\";\n      pg_type : $pg_type;\n    }"
  if {![regsub "pin\\(\"$supply\"\\) \\{\[^{}\]*\\}" $model $pg_pin model]} {
    puts "Error: $path has no pin $supply"
    exit 1
  }
  append voltages "\n  voltage_map ($supply, [expr {$type eq "POWER" ? $volts : 0}]);"
}
set model [string map [list $line $line$voltages] $model]
set file [open $path w]
puts -nonewline $file $model
close $file
puts "views: wrote $path"
