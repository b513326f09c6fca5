# Classes of grade/worst_classes.tcl for release 1.2's trace FIFO flags and crossing copies
#
# In release 1.2 the FIFO's full and empty flags are logic on registers of their own clock: the write side's Gray
# pointer, the read side's pointer after its two-flop synchronizer and the clear handshake's state for full, and
# the mirror of these for empty. These classes give the worst setup path at SS from each group of those
# registers, into any register or macro pin of the flag's clock, and from the last stages of the synchronizers of
# trst_n in mclk and mrst_n in dclk. The netlist names a synchronizer's last stage by its output (data_out,
# clear_request_seen, clear_acknowledge_seen, trace_down).
set tclk [get_clocks tclk]
set dclk [get_clocks dclk]
set classes [list \
  "full flag: write pointer" [list -from [flop_clocks {trace_fifo\.write_gray_bit.*write_gray_sync\.data_in}] -to $mclk] \
  "full flag: read pointer seen" [list -from [flop_clocks {trace_fifo\.read_gray_bit.*read_gray_sync\.data_out}] -to $mclk] \
  "full flag: clear state" [list -from [flop_clocks {trace_fifo\.(clear_request|clear_wait|clear_needed|clear_acknowledge_seen)}] -to $mclk] \
  "empty flag: read pointer" [list -from [flop_clocks {trace_fifo\.read_gray_bit.*read_gray_sync\.data_in}] -to $tclk] \
  "empty flag: write pointer seen" [list -from [flop_clocks {trace_fifo\.write_gray_bit.*write_gray_sync\.data_out}] -to $tclk] \
  "empty flag: clear state" [list -from [flop_clocks {trace_fifo\.(clear_acknowledge|clear_request_seen|read_waiting|read_armed)}] -to $tclk] \
  "trst_n in mclk" [list -from [flop_clocks {trace_down\$}] -to $mclk] \
  "mrst_n in dclk" [list -from [flop_clocks {main_reset_debug_sync\.data_out}] -to $dclk]]
