Run r12-10: release 1.2 with the register bridge mend, from synthesis
======================================================================

Run r12-10 is ``make r12`` at commit 604effd, the first layout of 1.2's sources with the register bridge mend
(plan, section Register bridge), in the build folder of run r12-9, started at 02:42 (``build/r12/r12-10.log``).
``make r12-reset-crossings`` had synthesized the mended sources just before, with the same stamp, so the run
began at the floorplan. The mend adds four mclk flip-flops to the bridge (two of a synchronizer of dclk's view of
the mclk reset, ``reset_viewed`` and ``request_stale``): synthesis counted 45,741 cells and 6,538 flip-flops.

The placement stage ended at 03:04 with setup +56.1 ps at SS, TNS 0, 49,998 cells and 58.1% utilization. A CI run
of 604effd in a clean clone (``.ci/run`` with an empty HOME) ran beside it from 02:43 to 03:04: 15 passed, 0 failed,
with ``make r12-bridge-reset`` passing with both synchronizer models and ``make r12-bridge-reset-bad`` failing as it
must. The later stages reported:

::

   cts: setup at SS: worst 18.3 ps, total 0.0 ps
   cts: hold: worst 14.1 ps at SS, 4.3 ps at FF
   cts: cells: 52867, 6929.2 um2, utilization 62.6% with macros
   cts: mclk at SS: insertion 332.4 ps, skew 64.2 ps, mean 302.0 ps over 5647 flip-flops
   cts: mclk at FF: insertion 194.2 ps, skew 36.4 ps, mean 176.9 ps over 5647 flip-flops
   grt: setup at SS: worst 45.5 ps, total 0.0 ps
   grt: hold: worst 19.4 ps at SS, 10.0 ps at FF
   grt: cells: 54814, 7114.5 um2, utilization 63.8% with macros
   grt: hold buffers: 4904, 357.5 um2, 5.03% of cell area
   grt: SLVT: 283 cells, 0.5% of cells
   grt: mclk at SS: insertion 342.8 ps, skew 55.9 ps, mean 317.1 ps over 5647 flip-flops
   grt: antenna violations: 0
   grt: overflow 0

The tree stage's mean mclk arrival at SS, 302.0 ps, is within 1 ps of r12-3's (301.0 ps), from whose tree the port
groups' planned arrivals were taken; whether the skew schedule is met is read only on the routed build. Detailed
route began at 03:36 on 14 threads. At about three hours for it here, the machine's stop ends the run in it; the
next ``make r12`` in this folder resumes at detailed route, global route's stamp and database being in place.
