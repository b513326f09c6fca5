Run r12-1: release 1.2, make r12 from commit ca6b00d (stopped in detailed route)
================================================================================

Run r12-1 built release 1.2 (release 1.1's sources with ``crossing/rtl.patch``) anew at 943 ps in release 1.0's
outline with ``make r12-grt`` and then ``make r12-gds`` in the working tree at commit ca6b00d (the later commits
change documents, CI and checks only, which no stage reads). It ran beside run g12-6, and its detailed route was
paused for two hours so that g12-6 could use the cores; it did not finish in the session.

Stage reports, read from the logs of ``build/r12/ste``:

::

   place: worst setup slack at SS 2.5 ps, TNS 0.0 ps, utilization 57.9%, 50001 cells, SLVT 0.0%
   cts: setup at SS: worst 17.0 ps, total 0.0 ps
   cts: hold: worst 13.7 ps at SS, 0.0 ps at FF
   cts: mclk at SS: insertion 333.9 ps, skew 73.0 ps, mean 304.6 ps over 5643 flip-flops
   grt: round 2, worst setup 32.4 ps, worst hold 5.0 ps
   grt: overflow 0
   cells: 55785, 7184.3 um2, utilization 64.3% with macros
   hold buffers: 5697, 415.3 um2, 5.78% of cell area
   SLVT: 239 cells, 0.4% of cells
   mclk at SS: insertion 346.2 ps, skew 56.2 ps, mean 320.7 ps over 5643 flip-flops

The global route figures are on the corrected estimate, which read clock arrivals about 12 ps late in the grade
(``runs/estimate_correlation.rst``); insertion 346.2 ps is within 350 ps there but with little room, and is to be
judged on extraction. The table macros' clocks landed within 3.1 ps of the schedule at the tree stage. The reset
crossing check passed on this run's synthesized netlist (0 failures over 7,885 inputs).

Not run: the end of detailed route, the ECOs, the final stage, the GDS, sign-off, the own checks and the views.
