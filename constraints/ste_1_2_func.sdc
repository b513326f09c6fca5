# Snoop trace encoder, release 1.2, functional mode
# The same constraints as release 1.0's functional mode; only the reasons of the trace FIFO's crossings differ, since
# 1.2 passes each Gray pointer bit and each handshake level through a two-flop synchronizer of the other clock

source /opt/signoff/sdc.tcl

# Create the three asynchronous clocks
create_clock -name mclk -period 943 [get_ports mclk]
create_clock -name tclk -period 1250 [get_ports tclk]
create_clock -name dclk -period 10000 [get_ports dclk]

# Set uncertainty
set_clock_uncertainty -setup 28.3 [get_clocks mclk]
set_clock_uncertainty -setup 37.5 [get_clocks tclk]
set_clock_uncertainty -setup 300 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks {mclk tclk dclk}]

# Hold scan_mode low, so that the clock multiplexers pass mclk and tclk and the scan ports are gated off
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so that every register and clock gate takes its functional input
set_case_analysis 0 [get_ports scan_en]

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

# mclk to tclk
# Bound the write side's Gray pointer and its handshake levels into the read side's synchronizers by one mclk period,
# so that every bit of a Gray pointer arrives within one write cycle.
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks tclk] 943
# Drop hold and removal here, because tclk takes these signals only through two-flop synchronizers
set_false_path -hold -from [get_clocks mclk] -to [get_clocks tclk]

# tclk to mclk
# Bound the read side's Gray pointer and its handshake levels into the write side's synchronizers by one mclk period,
# so that every bit of a Gray pointer arrives within one write cycle.
set_max_delay -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks mclk] 943
# Drop hold and removal here, because mclk takes these signals only through two-flop synchronizers
set_false_path -hold -from [get_clocks tclk] -to [get_clocks mclk]

# dclk to mclk
# Bound the request level and the held address and data by one mclk period, so that the held words settle before the
# synchronized request selects them.
set_max_delay -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks mclk] 943
# Drop hold here, because the request passes a synchronizer and the held words stay stable while it is pending
set_false_path -hold -from [get_clocks dclk] -to [get_clocks mclk]

# mclk to dclk
# Bound the acknowledge level and the held read data by one mclk period, so that the read data settles before the
# synchronized acknowledge captures it.
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks dclk] 943
# Drop hold here, because the acknowledge passes a synchronizer and the read data stays stable until the next request
set_false_path -hold -from [get_clocks mclk] -to [get_clocks dclk]

# Resets
# Launch each raw reset from its own domain's clock without a reference pin, so that its bound counts no clock latency
set_input_delay -clock mclk 0 [get_ports mrst_n]
set_input_delay -clock tclk 0 [get_ports trst_n]
set_input_delay -clock dclk 0 [get_ports drst_n]
# Bound each raw reset into the reset synchronizers of every domain that it reaches by one mclk period. Its release may
# fall anywhere in their clock cycles, and the synchronizers resolve it.
set_max_delay -ignore_clock_latency -from [get_ports {mrst_n trst_n drst_n}] 943
# Drop the removal check on the raw resets, for the same reason
set_false_path -hold -from [get_ports {mrst_n trst_n drst_n}]

# mclk: mesh data ring
set mclk_mean [at_mean_arrival mclk]
set_input_delay {*}$mclk_mean -max 470 [get_ports ring_in*]
set_input_delay {*}$mclk_mean -min 0 [get_ports ring_in*]
set_output_delay {*}$mclk_mean -max 470 [get_ports ring_out*]
set_output_delay {*}$mclk_mean -min 0 [get_ports ring_out*]

# mclk: coherence taps
set_input_delay {*}$mclk_mean -max 380 [get_ports tap_*]
set_input_delay {*}$mclk_mean -min 0 [get_ports tap_*]

# tclk: trace port
set tclk_mean [at_mean_arrival tclk]
set_input_delay {*}$tclk_mean -max 560 [get_ports trace_ready]
set_input_delay {*}$tclk_mean -min 0 [get_ports trace_ready]
set_output_delay {*}$tclk_mean -max 560 [get_ports {trace_valid trace_data*}]
set_output_delay {*}$tclk_mean -min 0 [get_ports {trace_valid trace_data*}]

# dclk: register port
set dclk_mean [at_mean_arrival dclk]
set_input_delay {*}$dclk_mean -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$dclk_mean -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$dclk_mean -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$dclk_mean -min 0 [get_ports {reg_ack reg_rdata*}]

# dclk: scan data, which scan_mode gates off in this mode
set_input_delay {*}$dclk_mean -max 5000 [get_ports scan_in*]
set_input_delay {*}$dclk_mean -min 0 [get_ports scan_in*]
set_output_delay {*}$dclk_mean -max 5000 [get_ports scan_out*]
set_output_delay {*}$dclk_mean -min 0 [get_ports scan_out*]
