Run g12-2: the review's fixes and the corrected estimate, to global route
=========================================================================

Run g12-2 built the grade with commit 7dcf69e's flow, and commit 40085d8's global route script, in ``build/g12-2`` (``make grade-1200-grt
G12_DIR=build/g12-2``) with four changes against g12-1: SLVT flip-flops and latches barred, the clock gate balancing
window at 28 ps early and 10 ps late of the mean (1.0 and g12-1: 28 and 28), global route's corrected estimate
(``grade/estimate_rc.tcl``, ``runs/estimate_correlation.rst``) with a 45 ps setup margin in place of 60 ps, and the
grade's own global route script. It ran beside g12-1's detailed route, both on 8 threads. It was stopped at global
route, because its clock tree fails both clock limits there.

The first attempt stopped in the balancing with EST-0104 (inconsistent parasitics state) at ``insert_buffer``,
because a gate's clock pin had already been moved upstream in the database. In g12-1 every added buffer happened to
come before the first move. A scratch session on g12-1's tree database gave the same error with the estimate
refreshed, and with the incremental route ended and started again, ahead of the insertion. The grade's script
(``grade/global_route.tcl``, 1.0's with this one change) therefore makes the moves after the loop has inserted
every buffer, and the second attempt balanced 146 gates without error.

The corrected estimate also moved placement, against the expectation of the fit: the placed worst slack was
+3.5 ps with 50,059 cells, where g12-1 and g12-2's first attempt, with the platform's file, gave +8.0 ps and 50,063.

.. list-table:: Global route, flow's stage report
   :header-rows: 1

   * - Figure
     - g12-1
     - g12-2
   * - setup at SS before repair, after repair
     - -77.1, +60.4 ps (platform's estimate, margin 60)
     - -123.8, +45.0 ps (corrected estimate, margin 45)
   * - hold at FF
     - +10.1 ps
     - +5.1 ps
   * - clock gates moved by the balancing
     - 23
     - 146 (144 moved upstream, 2 given buffers, 34 left)
   * - mclk insertion and skew at SS
     - 348.7, 78.8 ps
     - 387.5, 108.0 ps (limits 350 and 80)
   * - mean mclk arrival at SS
     - 300.4 ps
     - 312.1 ps
   * - SLVT cells
     - 740 (1.33%)
     - 678 (1.21%)
   * - hold buffers and delay cells
     - 5.71%
     - 6.10%

The latest flip-flops all hang behind ``register_file.filter[6].filter_gate``, which the balancing left at 320.4
to 321.8 ps because no move brought it nearer the window, and which the repairs then put at 387 ps. The earliest are
behind ``correlation_table.copy_gate_part1`` at 279.5 ps. The late edge of 10 ps moved 144 gates upstream onto the
nets ahead of their buffers, and the balancing judges each move from arrivals taken before any of them, so the
extra load on the shared upstream nets is not seen. The 10 ps edge caused far more harm than the drift that it was
meant to absorb.

Next: return to a symmetric window, and balance again after the repair rounds with arrivals estimated afresh,
before the stage ends. g12-2 is not routed.
