# Synthesis

yosys -import

set build $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)

# Read the cell and macro views
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL
# The wrappers' contents are replaced below, and the macros stay black boxes.
set blackboxes {}
foreach module [concat clock_gate $::env(MACRO_NAMES)] {
  lappend blackboxes --blackboxed-module $module
}
# read_slang elaborates the top itself, so FILTER_COUNT goes in as its -G override and hierarchy
# only checks the result.
read_slang --threads $::env(THREADS) --top $top -G FILTER_COUNT=$::env(FILTER_COUNT) \
  -D SYNTHESIS --ignore-assertions {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map the clock gate wrapper onto the kit's gate
techmap -map $::env(FLOW_DIR)/clock_gate_map.v
hierarchy -check -top $top

# Keep every flip-flop of the RTL
# Yosys merges flip-flops that load the same value, which leaves RTL registers with no partner in
# the netlist, and the RTL comparison then fails on every register that reads them.
setattr -set keep 1 {t:$*dff*}

# Generic synthesis without the stock adder cells
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name registers after the signals that they hold
yosys rename -wire {t:$_*DFF*}

# Map flip-flops
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for the main clock period
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(FLOW_DIR)/abc.script {*}$liberty {*}$dont_use \
  -constr $build/abc.constr -D $::env(SYNTH_CLOCK_PERIOD_PS)

# Split buses and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean

# Check and write the netlist
tee -o $build/synth_check.rpt check -mapped
check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty -liberty $lib
}
tee -q -o $build/synth_stat.json stat -json {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
