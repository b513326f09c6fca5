Route 5: make signoff with the shift hold repair and the repair after global route
====================================================================================

Run route-5 is ``make signoff`` in a fresh clone of commit 4b1c8c6 (the frozen RTL of f5187a9, with 2defce4, which
leaves ``scan_en`` free in the shift hold repair, and e3662c2, which repairs slew and capacitance after global
route), with an empty build folder and an empty home, on 8 threads. Nothing was added to the clone during the run.
It took 3 h 43 min, detailed routing 2 h 46 min of it beside other runs.

The flow's figures by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - mclk insertion, skew at SS (ps)
     - Cells
   * - tree
     - +23.7
     - +5.5
     - 323.4, 76.8
     - 52,094
   * - global route
     - +17.0
     - +6.0
     - 332.9, 77.9
     - 52,874
   * - detailed route
     - -27.3
     - +4.7
     - 326.3, 83.0
     - 52,874
   * - ECO (118 SLVT swaps)
     - +9.5
     - +4.7
     - 326.3, 83.0
     - 52,874

Sign-off (``SIGNOFF FAIL``, 26 checks passed) passed rtl, equiv, gatesim, drc, lvs, ir (1.98%), clocks, power
(82.2 mW), crossings, corners, sdc, constrained and exceptions. Setup was +9.5 ps at SS and hold +2.6 ps at FF in
function. The shift hold misses of route-4 are gone at SS (+7.7 ps) and the capacitance miss is gone. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as read
   * - slack, shift
     - hold -0.54 ps at FF on 2 endpoints (1.04 ps in all), ``ring_in[178]`` to the ring register
     - in shift, dclk reaches the ring register 24 ps after the register that the port budget counts from, and
       the input buffer gives 33 ps; the flow's shift hold repair added nothing on this path
   * - electrical
     - slew over 0.32 ns on 165 pins at SS, worst 0.48 ns at ``event_queue.entry[4].entry_gate_part3/SE``
     - one ``scan_en`` net of 135 loads (the split clock gates' SE pins and scan flip-flops), driven by a BUFx24;
       global route's estimate put its slew at 0.28 ns, the routed wires at 0.51 ns
   * - routing
     - 5 markers at one place on M2 (end-of-line keep-out and spacing between two logic nets at 173.26, 13.07 um)
     - the detailed router reported 0 violations there

The project's own checks passed except ``mclk_skew``: 83.0 ps at SS against 80 ps (insertion 326.3 ps, 46.9 ps of
skew at FF), with the earliest registers behind the register bridge's gates and the latest behind filter gates. Run
route-6 adds the clock gate balancing at global route to this run's tree.
