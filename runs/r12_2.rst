Run r12-2: release 1.2, make r12 from r12-1's global route (stopped in the shift hold ECO)
=========================================================================================

Run r12-2 is ``make r12`` in the working tree at commit 1cba84a, started on r12-1's build folder, whose stages up to
global route have the same stamps (no input of those stages changed since ca6b00d; the later commits change
documents, checks and the sign-off configuration). It ran alone on the machine, route and later stages on 14
threads. It rerouted from global route and was stopped in the shift-mode hold ECO's second attempt when the
session ended.

Stage reports, read from ``build/r12/r12-2.log`` (place, tree and global route as in ``r12_1.rst``):

::

   route: 0 violations
   route: setup at SS: worst 28.4 ps, total 0.0 ps
   route: hold: worst 22.2 ps at SS, 1.7 ps at FF
   route: cells: 55785, 7184.3 um2, utilization 64.3% with macros
   route: hold buffers: 5697, 415.3 um2, 5.78% of cell area
   route: SLVT: 239 cells, 0.4% of cells
   route: mclk at SS: insertion 329.2 ps, skew 60.0 ps, mean 301.0 ps over 5643 flip-flops
   route: mclk at FF: insertion 194.6 ps, skew 36.5 ps, mean 176.7 ps over 5643 flip-flops
   route: router violations: 0
   route: antenna violations: 0
   eco: 0 cells swapped to another threshold voltage
   eco shift: worst hold -5.7 ps before the hold ECO
   eco shift: 5 hold buffers, 10 nets to route again, and 399 nets of their neighbours
   eco shift: attempt 1 stopped on pins without access: trace_pipeline.packer.limits_after_previous\[13\]$_DFF_P_/D

Detailed route took nine passes (27,519, 5,876, 4,904, 342, 47, 22, 5, 5, then 0 violations) and about 3 h 20 min,
against 78 minutes for the grade's route of about the same size in an earlier session on the same thread count.
Setup came out 4.0 ps below global route's figure on the corrected estimate (+32.4 ps), and mclk insertion at SS is 329.2
ps, 17 ps below global route's figure, within the 350 ps limit.

The shift hold ECO found five endpoints under its 3 ps margin (``build/r12/ste/eco_shift_hold.rpt``):

::

   SS     -5.7 ps  ring_out[13]$_DFF_P_/D
   SS     -2.0 ps  ring_out[37]$_DFF_P_/D
   FF     -1.0 ps  ring_out[13]$_DFF_P_/D
   FF      0.8 ps  ring_out[37]$_DFF_P_/D
   FF      1.7 ps  trace_fifo.memory.macro/wdata_in[49]

Its incremental detailed route ran 80 minutes (two passes of about 30 minutes each over the whole block) and
stopped with DRT-1231 at ``trace_pipeline.packer.limits_after_previous[13]``'s D pin, a pin of a net that the ECO had
not touched. The second attempt, with that net's wires taken off as well, had not ended when the session did.
Commit 8e8acfd gives release 1.2's build that pin in ``crossing/eco_shift_pins.txt``, so that the next build's first
attempt is this run's second.

Flag paths on the routed database with its extracted parasitics (``make r12-flag-paths R12_STAGE=route``), setup at
SS in function:

::

   full flag: write pointer            +70.2 ps  to trace_pipeline.packer.accumulator[173]
   full flag: read pointer seen        +77.4 ps  to trace_pipeline.packer.accumulator[173]
   full flag: clear state              +87.1 ps  to trace_pipeline.packer.packet_after_previous[74]
   empty flag: read pointer           +835.0 ps  to trace_fifo.read_valid_gate/ENA
   empty flag: write pointer seen     +818.5 ps  to trace_fifo.read_valid_gate/ENA
   empty flag: clear state            +768.1 ps  to trace_fifo.read_valid_gate/ENA
   trst_n in mclk                      +90.5 ps  to trace_pipeline.correlation_table.valid_bits[235]
   mrst_n in dclk                    +9295.0 ps  to register_bridge.read_data_gate_part4/ENA

Not run: the end of the hold ECOs, the final stage, the GDS, sign-off, the own checks and the views. Hold at FF in
function was +1.7 ps at route in the flow's figure and is to be judged by sign-off.
