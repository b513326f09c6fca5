Run r12-10: release 1.2 with the register bridge mend, from synthesis
======================================================================

Run r12-10 is ``make r12`` at commit 604effd, the first layout of 1.2's sources with the register bridge mend
(plan, section Register bridge), in the build folder of run r12-9, started at 02:42 (``build/r12/r12-10.log``).
``make r12-reset-crossings`` had synthesized the mended sources just before, with the same stamp, so the run
began at the floorplan. The mend adds four mclk flip-flops to the bridge (two of a synchronizer of dclk's view of
the mclk reset, ``reset_viewed`` and ``request_stale``): synthesis counted 45,741 cells and 6,538 flip-flops.

The placement stage ended at 03:04 with setup +56.1 ps at SS, TNS 0, 49,998 cells and 58.1% utilization, and the
tree stage began. A CI run of 604effd in a clean clone (``.ci/run`` with an empty HOME) ran beside it from 02:43 to
03:04: 15 passed, 0 failed, with ``make r12-bridge-reset`` passing with both synchronizer models and ``make
r12-bridge-reset-bad`` failing as it must. The run goes on through global route and detailed route; at about three
hours for the route here, it is not expected to reach sign-off before the machine's stop, and the next ``make r12``
in this folder resumes at the first stage whose stamp is missing or changed.

