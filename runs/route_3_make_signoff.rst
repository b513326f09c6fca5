Route 3: make signoff from a clean checkout
===========================================

Run route-3 is ``make signoff`` in a fresh clone of commit 9222986 (``FILTER_COUNT`` 23, clock gates split), with
an empty build folder and an empty home, on 8 threads. It went through synthesis, placement, the tree and global
route (grt-3's flow; this run read 327.8 ps of mclk insertion and 77.8 ps of skew at SS at global route), and
detailed routing reached no violations after 2 h 47 min, run beside route-2's routing on the same machine. The
finishing stage of that commit stopped on DPL-0050 (no SLVT fill), so the same clone took the ECO and finishing
commits (82f1db0 and 1963dbf, applied as they stand on top of 9222986) and ``make signoff`` ran again from the
routed database, through the setup ECO, fill, GDS, the sign-off command in full and the project's own checks.

The detailed route read -36.7 ps of setup at SS on one endpoint and -0.8 ps of hold at FF on the flow's own
extraction. The ECO swapped 15 cells to SLVT, reaching +0.2 ps; its margin was read in ns and so taken as
0.005 ps, which commit 2bf2b8f corrects.

Sign-off (``SIGNOFF FAIL``, 23 checks passed) passed routing, drc, lvs, equiv, gatesim, crossings, power, parasitics,
corners, constrained, exceptions and sdc, and failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - State in the committed flow
   * - rtl
     - 516 of 6,494 registers differ from the RTL
     - synthesis keeps every flip-flop since f5187a9; a trial synthesis passed the check
   * - ir
     - 2.62% on VDD and 2.66% on VSS against 2.5%
     - M7 over the macro row doubled (c4481ed)
   * - slack, function
     - hold -0.8 ps at FF on one scan input
     - open
   * - slack, shift
     - removal -206 ps at SS from ``drst_n``, hold -103 ps at SS on 89 D inputs
     - resets held in shift and a shift hold repair (f420ef3); see below
   * - clocks
     - clock slew 175.5 ps against 60 ps at TT on the two debug reset synchronizer flip-flops
     - open
   * - electrical
     - slew on the unbuffered ``scan_en`` net (7,138 pins), 65.2 fF on one driver against 46.1 fF, scan_out ports
       without buffers
     - ``scan_en`` and the ports buffered (f420ef3); the capacitance miss is open
   * - record
     - no row in ``runs/signoff.csv``
     - recorded from this run

The worst hold path in shift runs from ``register_bridge.hold_read_data[7]``, whose clock comes through the mclk
tree (0.297 ns at the flip-flop in sign-off's report), to ``reg_rdata[7]``, whose clock comes through the dclk
tree's delay chain (0.453 ns). The flow had measured the two trees' mean arrivals in shift within 11 ps of each
other at the tree stage, so the flow's estimate and sign-off disagree here by about 150 ps, and the cause has
not been read yet. The last buffer of that delay chain drives 34.7 fF into the dclk tree's root.

All of the project's own checks passed on this run (``scripts/own_checks.py``): SLVT 0.3% of cells, hold buffers
3.78% of cell area, utilization 57.1% at placement, mclk insertion 318.2 ps and skew 76.1 ps at SS (46.4 ps at FF),
every scheduled macro clock pin within 20 ps of its plan at SS and FF, the scan shift through all 16 chains, the
four-state simulation, and the floorplan rules.

``signoff run signoff/ste.toml --record`` on the same build repeated the verdict above with the record check passing
and wrote the run's main figures to ``runs/signoff.csv``, and ``make clock-report`` wrote the skew schedule with its
achieved arrivals to ``runs/skew_schedule_achieved.csv``. Run route-4 has since replaced both files.
