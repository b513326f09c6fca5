Run r12-4: release 1.2 with the FIFO restart mend, make r12 from synthesis (stopped in global route)
====================================================================================================

Run r12-4 is ``make r12`` in the working tree at commit f4010fd: 1.2's sources with the FIFO restart mend (the read
side acknowledges a clear request only out of its own reset) and 1.2's own skew schedule
(``crossing/skew_schedule.csv``). It started at 11:50 in r12-3's build folder; the mended RTL changed every stage's
stamp from synthesis on (``make r12-reset-crossings`` had synthesized the mended sources just before, so synthesis
itself was not repeated). It ran beside a CI run of the same commit for its first 15 minutes, with the early stages
on 8 threads, as every build of 1.2.

Stage reports so far, read from ``build/r12/r12-4.log``:

::

   place: worst setup slack at SS 51.0 ps, TNS 0.0 ps, utilization 57.7%, 49421 cells, SLVT 0.0%
   cts: setup at SS: worst 10.3 ps, total 0.0 ps
   cts: hold: worst 20.3 ps at SS, 5.6 ps at FF
   cts: cells: 52403, 6921.7 um2, utilization 62.5% with macros
   cts: hold buffers: 3131, 228.2 um2, 3.30% of cell area
   cts: SLVT: 85 cells, 0.2% of cells
   cts: mclk at SS: insertion 320.3 ps, skew 70.3 ps, mean 289.5 ps over 5643 flip-flops
   cts: mclk at FF: insertion 187.2 ps, skew 39.1 ps, mean 169.2 ps over 5643 flip-flops
   grt: round 1, worst setup -92.1 ps, worst hold -23.5 ps
   [INFO RSZ-0094] Found 857 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 857 out of 857 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 264 EST-0104

One changed gate in the FIFO gave a different placement: +51.0 ps placed against r12-1's +2.5 ps, 49,421 cells
against 50,001, and a tree whose flip-flops' mean arrival at SS is 289.5 ps against r12-1's 304.6 ps at the same
stage. The port groups' planned arrivals of 1.2's schedule come from r12-3's routed tree (mean 301.0 ps), so the
earlier tree moves the port registers toward the lower edge of their 20 ps tolerance; the clock report after routing
judges it.

Global route stopped at 12:24 in its first repair round: ``repair_timing -setup`` in ``grade/global_route.tcl``
refused to start with EST-0104, the estimator's check that no net is left in its list of invalid parasitics. The
same script passed this point in runs r12-1 and g12-1 to g12-6. Three trials of the global route stage, each with a
copy of the script in ``/tmp`` on r12-4's tree (the stages before it unchanged), narrowed it down:

- ``estimate_parasitics -global_routing`` again before the round, and a retry outside the incremental window: the
  same EST-0104 both times. The global-route estimate leaves the list as it is.
- Buffers left driving nothing after the balancing's pin moves taken out (four in the first pass): the same
  EST-0104. Such buffers, left by a move onto the net ahead of a one-load delay buffer, stand in r12-1's tree too,
  where the repair ran.
- ``estimate_parasitics -placement`` and then ``-global_routing`` before the round: the repair ran, and global
  route ended at +45.0 ps setup and +4.9 ps hold after two rounds, 0 overflow, mclk insertion 330.9 ps at SS on
  the corrected estimate.

The balancing moves clock pins by editing the database directly, outside the resizer's incremental window. A likely
reason why r12-1 passed, not confirmed: its last balancing pass inserted a buffer, whose own repair window may empty
the list, where r12-4's last pass only moved a pin (``register_file.filter[17].filter_gate_part2``, one buffer
upstream). Commit d71f3b1 puts the two estimates ahead of the repair rounds in the script, and run r12-5
resumes ``make r12`` from global route with it.

Run r12-5 is that ``make r12`` at d71f3b1. It remade global route only, on 8 threads, and reached the same
figures as the trial, line for line (``build/r12/r12-5.log``):

::

   grt: round 2, worst setup 45.0 ps, worst hold 4.9 ps
   grt: overflow 0
   grt func: worst setup 45.0 ps, worst hold 10.0 ps
   grt: cells: 54573, 7132.1 um2, utilization 63.9% with macros
   grt: hold buffers: 4936, 359.8 um2, 5.05% of cell area
   grt: SLVT: 161 cells, 0.3% of cells
   grt: mclk at SS: insertion 330.9 ps, skew 58.8 ps, mean 302.9 ps over 5643 flip-flops
   grt: mclk at FF: insertion 194.4 ps, skew 35.8 ps, mean 177.3 ps over 5643 flip-flops

It then began detailed route on 14 threads at about 13:38; the machine's stop ended it in the first pass, 20% of
the way through.

Run r12-6 is ``make r12`` at d71f3b1 again, in the same build folder, started at 14:00 with the global route stamp
unchanged: it resumed at detailed route (``build/r12/r12-6.log``).

Not run for the mended sources: detailed route, the ECOs, the final stage, the GDS, sign-off, the own checks and the
views.
