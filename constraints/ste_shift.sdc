# Snoop trace encoder, scan shift mode

source /opt/signoff/sdc.tcl

# Create dclk, the only clock that reaches registers in this mode
create_clock -name dclk -period 10000 [get_ports dclk]
set_clock_uncertainty -setup 300 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks dclk]

# Hold scan_mode high, so that dclk replaces mclk and tclk at the roots of their trees
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, so that every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold the resets released, as the tester does through every shift
set_case_analysis 1 [get_ports {mrst_n trst_n drst_n}]

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every output
set_load 5 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10% instead, because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# dclk: every port, resets included
set dclk_mean [at_mean_arrival dclk]
set_input_delay {*}$dclk_mean -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$dclk_mean -min 0 [all_inputs -no_clocks]
set_output_delay {*}$dclk_mean -max 5000 [all_outputs]
set_output_delay {*}$dclk_mean -min 0 [all_outputs]
