Route 4: make signoff of the frozen RTL from a clean checkout
==============================================================

Run route-4 is ``make signoff`` in a fresh clone of commit c4481ed (the frozen RTL of f5187a9, flip-flops kept in
synthesis, ``scan_en`` and the ``scan_out`` ports buffered, the shift hold repair, the resets held in shift, and the
doubled M7 straps over the macro row), with an empty build folder and an empty home, on 8 threads. Before its ECO
stage the same clone took commit 2bf2b8f (the ECO margin in ps), the regenerated feed points of c2b168a, and later
the own-check fixes of e6bf334. The whole run took 3 h 6 min, detailed routing 2 h 29 min of it beside other runs.

The detailed route read -35.7 ps of setup at SS on the flow's extraction, and the ECO's 106 SLVT swaps in three
rounds brought it to +12.2 ps. Hold was +15.4 ps at SS and +1.9 ps at FF.

Sign-off (``SIGNOFF FAIL``, 26 checks passed) passed rtl, equiv, gatesim, routing, drc, lvs, ir (1.93% on VDD and
1.98% on VSS), clocks (worst clock slew 40.9 ps), power (82.2 mW), crossings, corners, sdc, constrained and
exceptions, with setup +12.2 ps at SS and hold +1.9 ps at FF in function. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - State in the committed flow
   * - slack, shift
     - hold -17.8 ps at SS on 11 endpoints, -14.8 ps at FF on 15
     - the shift hold repair held ``scan_en`` at 1 and so saw no D input; 2defce4 leaves it free, and a trial to
       global route inserted 738 buffers
   * - electrical
     - slew over 0.32 ns on 438 pins at SS, at the enable and test-enable pins of the split clock gates, and 53.1 fF
       on one driver against 46.1 fF
     - the gate copies load those nets after placement's repair; e3662c2 repairs after global route
   * - record
     - the clone had no ``runs/signoff.csv``
     - recorded from this run with ``signoff run --record`` on the same build

The project's own checks passed except two. ``mclk_skew`` read 83.3 ps at SS against 80 ps (insertion 334.1 ps,
47.6 ps of skew at FF), and is pending. ``floorplan`` failed because ``scripts/check_floorplan.py`` looked through at
most 12 buffers from ``scan_en``, while the repaired enable net is a chain 12 deep before its last loads; with a
deeper search it passes, and every scan flip-flop's SE is on ``scan_en``. Every scheduled macro clock pin came within
13.3 ps of its plan at SS and 8.1 ps at FF.

``runs/signoff.csv`` holds this run's main figures, written by ``signoff run signoff/ste.toml --record`` on the same
build, which repeated the verdict above with the record check passing. ``runs/skew_schedule_achieved.csv`` is the
skew schedule with the arrivals achieved in this run, written by ``make clock-report``.
