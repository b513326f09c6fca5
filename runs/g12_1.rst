Run g12-1: the grade's first build at 833 ps
============================================

Run g12-1 built release 1.1's sources (commit 07be29b, ``grade/rtl.patch`` empty) at 833 ps with 1.0's flow and
settings, apart from the grade's constraints, its fixed outline (178.20 x 89.10 um), ABC's delay target of 833 ps
and the schedule's port groups at -20 ps. Setup repair kept 1.0's margins: 0 ps after placement, 10 ps after the
tree and 60 ps after global route. It ran on 8 threads with ``make grade-1200-gds``. The worst paths by class come
from ``make grade-1200-worst-paths`` (``grade/worst_classes.tcl``) at SS in function, with placement's estimate
after placement and global route's estimate after global route, and clocks propagated after the tree.

Placement
---------

Synthesis gave 45,524 cells, all LVT. After placement and its setup repair the worst path at SS had +8.0 ps with
ideal clocks, with one SLVT cell among 50,063, and the utilization was 58.1% (1.0: 57.5%). The repair closed every
class at placement, so placed timing showed no path that sizing could not close. The request selection and the
filter stage, which the review expected at about -85 and -3 ps, were at +42.3 and +158.3 ps.

.. list-table:: Worst path of each class after placement (ideal clocks)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Cell (ps)
     - Wire (ps)
     - Cells, SLVT
   * - packer fill select
     - 27.0
     - 713.3
     - 30.2
     - 21, 1
   * - request selection
     - 42.3
     - 697.6
     - 32.7
     - 17, 0
   * - filter stage
     - 158.3
     - 587.5
     - 26.8
     - 19, 0
   * - macro inputs
     - 165.6
     - 496.3
     - 96.1
     - 10, 0
   * - macro outputs and address cache loop
     - 232.3
     - 537.5
     - 10.0
     - 9, 0
   * - correlation loop
     - 292.0
     - 483.4
     - 4.5
     - 10, 0
   * - address cache update
     - 46.9
     - 702.0
     - 35.3
     - 18, 0
   * - correlation update
     - 95.3
     - 658.5
     - 17.6
     - 19, 0
   * - ring in
     - 204.1
     - 47.6
     - 40.2
     - 1, 0
   * - ring out
     - 67.1
     - 247.5
     - 23.4
     - 5, 0
   * - taps
     - 240.4
     - 137.7
     - 11.0
     - 3, 0
   * - crossings from mclk, into mclk
     - 370.2, 601.6
     - 386.3, 193.1
     - 41.1, 2.9
     - 6, 4
   * - worst of all (``packer.word_ready`` to itself)
     - 8.0
     - 711.9
     - 50.6
     - 21, 1

Clock tree and global route
---------------------------

The tree stage built mclk with 238.6 ps from its multiplexer and hung the macros within 2.3 ps of their planned
289 ps at SS. Its repair found 263 failing endpoints and ended at +10.8 ps, with 3,332 hold buffers. At global route
the estimate gave -77.1 ps before repair. Repair to the 60 ps margin ended at +60.4 ps with 740 SLVT cells (1.33% of
logic cells), without overflow. Every class then sat at the margin, so the routed slack depends on how far
extraction falls below the estimate. In route-11 that gap was 59.3 ps.

.. list-table:: Worst path of each class after global route (global route's estimate)
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Cells, SLVT
   * - packer fill select
     - 63.3
     - 643.2
     - 15.0
     - -72.2
     - 19, 4
   * - request selection
     - 73.4
     - 595.0
     - 72.9
     - -51.0
     - 17, 5
   * - filter stage
     - 107.8
     - 585.2
     - 22.3
     - -77.1
     - 18, 3
   * - macro inputs
     - 66.6
     - 566.7
     - 92.4
     - -41.2
     - 10, 1
   * - address cache loop
     - 220.2
     - 543.4
     - 6.7
     - -30.2
     - 9, 0
   * - correlation loop
     - 205.9
     - 522.9
     - 22.7
     - -39.1
     - 9, 0
   * - address cache update
     - 67.4
     - 606.8
     - 38.0
     - -91.5
     - 19, 3
   * - correlation update
     - 79.8
     - 613.6
     - 28.3
     - -73.4
     - 19, 4
   * - ring in
     - 92.5
     - 58.1
     - 74.9
     - port
     - 2, 0
   * - ring out
     - 62.7
     - 227.2
     - 62.1
     - port
     - 5, 0
   * - taps
     - 62.0
     - 201.9
     - 7.7
     - port
     - 5, 0
   * - worst of all (reset release into ``packer.word_ready``)
     - 60.4
     - 602.2
     - 51.2
     - -70.3
     - 23, 15

Skew is the capture clock's arrival less the launch clock's. The worst path of every register class loses 30 to
92 ps to it, less 18 ps of clock reconvergence pessimism that the timer gives back. The packer path launches from
``packer.fill[5]`` at 331.2 ps and captures at ``packer.word_ready`` at 259.0 ps, although both registers sit behind
the packer's accumulator clock gate. The gate was split into parts by the tree, and global route's balancing
brought the parts into a window of 270.7 to 326.7 ps (the mean and 28 ps either side). The stage report gave mclk
insertion of 348.7 ps and skew of 78.8 ps at SS at the unscheduled flip-flops, against limits of 350 and 80 ps.

.. list-table:: Stage figures
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
     - Hold buffers and delay cells
   * - placement
     - +8.0
     - \-
     - 50,063
     - 1
     - \-
   * - clock tree
     - +10.8
     - +3.5
     - 53,193
     - 157
     - 3.48%
   * - global route
     - +60.4 (estimate)
     - +10.1
     - 55,665
     - 740 (1.33%)
     - 5.71%

By unit (``make vt-by-unit`` on the global route database), the packer holds 359 SLVT cells (4.35% of its 8,258),
the event queue 172 (1.86%) and the clock tree 100 (4.68%). No other unit passes 1.2%.

The picture ``runs/g12-1-place.png`` is the placed design.

Detailed route and ECO
----------------------

The detailed route started from the global route database and reached 0 violations after eight passes
(22,943, 4,373, 3,881, 135, 4, 1, 1 and 0 violations), in 3 h 57 min beside run g12-2. Setup at SS on the
extracted wires was +12.1 ps, 48.3 ps below global route's estimate (route-11: 59.3 ps), so the ECO swapped no cell
and found no hold path to repair. Fill and GDS followed without error.

.. list-table:: Worst path of each class on the final database (extracted)
   :header-rows: 1

   * - Class
     - Global route (ps)
     - Final (ps)
     - Cell, wire, skew (ps)
   * - request selection (worst of all)
     - 73.4
     - 12.0
     - 599.5, 120.4, -57.4
   * - register reads
     - 61.9
     - 17.9
     - 654.8, 50.1, -74.3
   * - packer fill select
     - 63.3
     - 37.2
     - 569.8, 129.7, -70.4
   * - register writes
     - 61.7
     - 41.6
     - 586.1, 116.8, -51.0
   * - ring out
     - 62.7
     - 43.9
     - 281.7, 23.2, port
   * - reset release
     - 60.4
     - 44.7
     - 516.3, 59.0, -138.2
   * - correlation update
     - 79.8
     - 67.6
     - 649.9, 32.2, -62.0
   * - taps
     - 62.0
     - 68.9
     - 197.2, 8.0, port
   * - address cache update
     - 67.4
     - 73.1
     - 597.8, 42.5, -90.0
   * - macro inputs
     - 66.6
     - 75.0
     - 520.1, 133.3, -38.6
   * - packer word write
     - 73.4
     - 76.1
     - 578.9, 111.6, -37.9
   * - filter stage
     - 107.8
     - 85.5
     - 593.3, 27.7, -83.0
   * - ring in
     - 92.5
     - 91.0
     - 132.4, 35.3, port
   * - correlation loop, address cache loop
     - 205.9, 220.2
     - 214.9, 225.1
     - 508.6, 23.6, -43.0

The request selection, which the review expected to need an RTL change, is the worst routed path but meets with
12.0 ps. The register reads lose 44 ps from global route to extraction, as the estimate's check predicted for the
register bridge. The packer's fill select, 1.0's worst class, keeps 37.2 ps.

.. list-table:: Final database against the grade's targets (flow's report and own checks)
   :header-rows: 1

   * - Target
     - Figure
     - Verdict
   * - setup at SS, hold at FF
     - +12.1 ps, +6.6 ps
     - met
   * - mclk insertion at SS
     - 346.1 ps (limit 350)
     - met
   * - mclk skew at SS and FF
     - 85.1 and 45.6 ps (limit 80)
     - missed
   * - skew schedule within 20 ps of plan
     - 2 of 715 pins off: address cache way 1's clocks at +28.5 and +27.5 ps
     - missed
   * - SLVT share of logic cells
     - 1.33% (740 of 55,665)
     - met
   * - hold buffers and delay cells
     - 5.71%
     - met

The two misses have one cause. The tree stage left ``delaybuf_107_mclk`` driving 6 clock buffers, among them the
leaf of ``register_file.read_gate_part2`` and the buffer of address cache way 1's clocks. The balancing at global
route then moved 19 filter clock gates' clock pins upstream onto its output net, which grew to 25 loads, and every
branch behind it arrived 21 to 28 ps later: way 1 at 317.5 ps against its plan of 289 ps, and the read gate's
registers at the latest arrival. The balancing judges each move from the arrivals before any move, so it never sees
the load that the moves add to a shared net. g12-2's narrower window made the same error much larger.

Sign-off run
------------

``signoff run signoff/ste_1200.toml -D build=build/g12/ste`` on this build (commit 54bc13e's configuration, 21 min)
ended with these lines:

::

   FAIL  clocks       14 of 16 items passed, 1237 s
           fail slew/func/TT: 80.596 ps (at most 60), debug_reset_sync.release_stage[1]$_DFF_PN0_/CLK; 3 of 6506 pins over
           fail slew/shift/TT: 80.596 ps (at most 60), debug_reset_sync.release_stage[1]$_DFF_PN0_/CLK; 3 of 6506 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ste-2.0: run once with --record, and commit it
   SIGNOFF FAIL ste-2.0 (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed, among them the bench on RTL and the netlists (17 of 17 runs, the workload at mclk 943 ps,
as the power check notes), equivalence and rtl on the grade's netlist, slack in both modes at SS, TT and FF, the
port budgets, crossings, electrical rules, drc (on 36 of 162 windows), power and ir. The record check fails because
no grade run has been recorded. The clock slew fails at three dclk-side pins behind the debug reset synchronizer,
which 1.0 met (42.8 ps at TT), and its cause was not read in this run. The project's own checks and the views were
not run on this build, because its settings are no longer the grade's.

.. list-table:: Sign-off figures of g12-1 beside release 1.1 (eco-6, from eco-7's identical build)
   :header-rows: 1

   * - Figure
     - 1.1, eco-6 (943 ps)
     - 2.0, g12-1 (833 ps)
   * - setup at SS, TT, FF (function)
     - +8.5, +211.5, +253.2 ps
     - +12.1, +118.2, +154.9 ps
   * - hold at SS, TT, FF (worst of both modes)
     - +11.9, +9.8, +7.1 ps
     - +20.7, +11.6, +6.6 ps
   * - power at TT with the workload's activity
     - 82.27 mW
     - 84.01 mW
   * - leakage at TT
     - 1.237 mW
     - 1.246 mW
   * - static IR drop
     - 1.98%
     - 2.03% (macros at 1.7 mW)
   * - placed cells, logic cells
     - 53,873
     - 55,665, 41,637

The power figures of both releases come from the workload run at 943 ps, so the grade's figure leaves out the
higher rate. Scaled by 943/833 on internal and switching power, as the plan does for the drop, it would be about
93 mW.
