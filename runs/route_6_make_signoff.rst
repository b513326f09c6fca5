Route 6: make signoff with the clock gates balanced at global route
====================================================================

Run route-6 is ``make signoff`` of commit 2d452af, which balances the mclk clock gates after the first global route,
on 8 threads with an empty home. Its clone took the stages from synthesis to the clock tree from run route-5: they
have the same inputs in both commits, and the stage stamps, which hash each input's content and each setting,
matched, so ``make`` started at global route. Detailed routing took 2 h 47 min beside route-5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - mclk insertion, skew at SS (ps)
     - Cells
   * - global route
     - +17.0
     - +5.1
     - 327.1, 61.6
     - 52,891
   * - detailed route
     - -38.7
     - +3.9
     - 318.7, 64.5
     - 52,891
   * - ECO (69 SLVT swaps)
     - +6.3
     - +3.9
     - 318.7, 64.5
     - 52,891

Sign-off (``SIGNOFF FAIL``, 27 checks passed) passed rtl, equiv, gatesim, routing, drc, lvs, ir (1.98% on the worse
rail), clocks (clock skew 64.5 ps, clock slew 26.1 ps), power (82.2 mW), crossings, corners, sdc, constrained and
exceptions. In function, setup was +6.3 ps at SS and hold +3.0 ps at FF. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as read
   * - slack, shift
     - hold -2.8 ps at SS on 1 endpoint, -5.9 ps at FF on 21 (56.8 ps in all); the worst is
       ``register_bridge.held_write_data[9]`` to ``access_write_data[9]``
     - the balancing put a BUFx2 ahead of the register bridge's capture gates at global route, 22 ps later than at
       the shift hold repair after the tree. These registers copy the dclk side's held address and data, a
       qualified crossing in function that is timed as a hold path in shift, where dclk clocks both sides
   * - electrical
     - slew over 0.32 ns on 92 pins at SS, worst 0.40 ns at ``register_file.filter[21].filter_gate_part6/SE``
     - the same ``scan_en`` nets as in route-5, of up to 135 loads; global route's estimate keeps them under the
       limit
   * - electrical, pending
     - the capacitance row had no miss
     - route-5 and route-6 both fixed it with the repair after global route

The project's own checks all passed. mclk insertion was 318.7 ps and skew 64.5 ps at SS (37.7 ps at FF), so the
``mclk_skew`` row of ``signoff/pending`` was stale, and every scheduled macro clock pin came within 13.6 ps of its
plan at SS and 10.1 ps at FF.

``runs/signoff.csv`` holds this run's main figures, written by ``signoff run signoff/ste.toml --record`` on the same
build after ``signoff/pending`` took this run's figures. That run gave ``SIGNOFF OPEN`` (26 passed, open: slack and
electrical, each miss under its pending row). ``runs/skew_schedule_achieved.csv`` holds its achieved arrivals.
The picture ``runs/route-6.png`` is its routed and filled design.
