Run g12-5: g12-4's tree, clock drivers held, routed
===================================================

Run g12-5 continued ``make grade-1200`` in g12-4's clone, updated to commit 61eee73 (and f10e6f0's schedule rows,
which no stage reads), so that the stages up to the tree stayed g12-4's and global route ran again with every clock
net's driver held don't-touch after the balancing. Detailed route and the stages after it ran on 14 threads
(``G12_ROUTE_THREADS``). It is not a clean-checkout run, since its tree database came from g12-4's commit.

Global route
------------

The balancing made the same 3 moves as g12-4's. The repair rounds started from the same -107.3 ps and ended at
+36.2 ps before the mode repairs, and the stage report gave:

.. list-table:: Global route, flow's stage report
   :header-rows: 1

   * - Figure
     - g12-4
     - g12-5
   * - setup at SS after repair (corrected estimate, margin 45)
     - +44.8 ps
     - +45.1 ps
   * - hold at SS, at FF
     - +22.9, +10.0 ps
     - +23.1, +10.0 ps
   * - mclk insertion, skew and mean at SS
     - 322.4, 73.3, 293.5 ps
     - 335.8, 55.7, 310.2 ps
   * - mclk insertion, skew and mean at FF
     - 194.7, 41.6, 176.2 ps
     - 199.1, 35.9, 181.8 ps
   * - SLVT cells
     - 967 (1.8%)
     - 652 (1.2%)
   * - hold buffers and delay cells
     - 5.09%
     - 5.38%
   * - cells, overflow
     - 55,147, 0
     - 55,411, 0

The clock report's own script on this database, on the corrected estimate, put every one of the 715 scheduled pins
within 20 ps of the plan that g12-4's tree stage had given, the tap valids at +19.7 ps the farthest. Commit f10e6f0
took the port groups' planned arrivals from these global route readings before detailed routing.

Detailed route
--------------

Detailed route took 78 minutes on 14 threads, with 23,788, 4,770, 3,911, 199, 11, 2, 2 and 0 violations in eight
passes. The route stage's report, on extraction:

::

   route: setup at SS: worst 34.5 ps, total 0.0 ps
   route: hold: worst 21.0 ps at SS, -0.8 ps at FF
   route: cells: 55411, 7175.3 um2, utilization 64.2% with macros
   route: hold buffers: 5292, 385.8 um2, 5.38% of cell area
   route: SLVT: 652 cells, 1.2% of cells
   route: mclk at SS: insertion 327.0 ps, skew 62.3 ps, mean 297.6 ps over 5628 flip-flops
   route: mclk at FF: insertion 193.0 ps, skew 37.0 ps, mean 174.3 ps over 5628 flip-flops

Setup came out 10.6 ps under global route's figure on the corrected estimate, inside its 45 ps margin. The routed
mclk mean at SS (297.6 ps) is the tree stage's (297.9 ps), 12.6 ps earlier than global route's estimate read it:
the estimate's correction was fitted on signal paths' slack, and it reads the clock trees late.

ECO
---

The setup ECO swapped no cell (setup above its 5 ps margin). The hold ECO in scan shift started from -0.8 ps at FF
(``trace_fifo.memory.macro/wdata_in[12]``) and inserted 3 hold buffers; its first incremental route stopped on
DRT-1231 at ``event_queue.entry[4].data[61]$_SDFF_PN0_/SI`` and the make rule ran it again with that pin's wires
taken off too.
The second attempt stopped on two more such pins (``register_file.read_filter[9]$_DFF_P_/SE`` and
``trace_pipeline.packer.packet_after_previous[86]$_DFF_P_/SE``), and the third routed clean: 3 hold buffers, about
28 minutes an attempt on 14 threads. The functional hold ECO found +3.4 ps and changed nothing. The final stage:

::

   final: setup at SS: worst 33.9 ps, total 0.0 ps
   final: hold: worst 20.7 ps at SS, 3.0 ps at FF
   final: cells: 55414, 7175.5 um2, utilization 64.2% with macros
   final: hold buffers: 5295, 386.0 um2, 5.38% of cell area
   final: SLVT: 652 cells, 1.2% of cells
   final: mclk at SS: insertion 327.1 ps, skew 62.4 ps, mean 297.5 ps over 5628 flip-flops
   final: mclk at FF: insertion 193.1 ps, skew 37.1 ps, mean 174.3 ps over 5628 flip-flops
   final: router violations: 0

Worst paths by class
--------------------

``make grade-1200-worst-paths G12_STAGE=final`` at SS in function on the extracted final database, beside g12-4's
placement (the same netlist and placement; ``runs/g12_4.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (g12-4)
     - Final (g12-5)
     - Final cell, wire, skew (ps)
   * - packer fill select
     - +38.7
     - +54.7
     - 571.9, 98.2, -67.7
   * - packer word write
     - +25.5
     - +94.0
     - 536.5, 119.5, -49.2
   * - request selection (worst mclk path)
     - +54.0
     - +34.0
     - 687.4, 55.4, -22.1
   * - filter stage
     - +156.2
     - +91.0
     - 618.9, 33.5, -47.5
   * - macro inputs
     - +83.9
     - +91.3
     - 520.1, 110.7, -44.8
   * - macro outputs, correlation loop
     - +233.1, +296.4
     - +151.4, +151.4
     - 551.2, 31.0, -57.0
   * - address cache loop
     - +233.1
     - +221.1
     - 536.5, 6.7, -32.0
   * - cache valid update
     - +33.0
     - +72.6
     - 573.5, 56.6, -89.2
   * - correlation update
     - +92.2
     - +74.4
     - 585.2, 41.4, -98.3
   * - reset release
     - +3.5
     - +60.6
     - 553.3, 119.6, -63.6
   * - register writes, reads
     - +96.9, +115.5
     - +55.9, +49.0
     - 579.2, 123.6, -37.1; 603.1, 71.0, -77.2
   * - ring in, ring out
     - +203.8, +65.1
     - +79.6, +50.4
     - 118.0, 42.4, 262.8; 279.0, 23.9, 15.3
   * - taps
     - +239.7
     - +87.7
     - 140.6, 21.2, 198.1
   * - crossings from and into mclk
     - +368.5, +646.2
     - +386.6, +492.2
     - 381.6, 33.3, -44.4; 316.4, 1.3, -130.7

No RTL change was made (``grade/rtl.patch`` is empty): the request selection (G3) closed at +34.0 ps by placement,
sizing and 652 SLVT cells (1.18% of logic cells).

Own checks and skew schedule
----------------------------

``make grade-1200-own-checks`` on this build: ``own checks: passed``, every row passing: SLVT 1.18% (652 of 55,414
logic cells), hold buffers and delay cells 5.38% of area, 16 chains with 6,490 scan flip-flops (451 to 452 a
chain), utilization 58.1%, mclk insertion 327.1 ps, skew 62.4 ps at SS and 37.1 ps at FF, the skew schedule with 0
of 715 pins off, scan shift simulation, four-state reset simulation, floorplan rules, and the outline and all 1,568
pin shapes equal to 1.0's. The schedule's achieved arrivals (``skew_schedule_achieved.csv`` of the build):

.. list-table::
   :header-rows: 1

   * - Group
     - Plan SS, FF (ps)
     - Achieved SS (ps)
     - Achieved FF (ps)
   * - 16 table macro clock pins
     - 298, 178
     - 291.6 to 296.5
     - 167.1 to 171.5
   * - 576 ring input registers
     - 293, 177
     - 276.5 to 294.6
     - 165.3 to 176.6
   * - 64 tap request data
     - 283, 166
     - 274.9 to 276.8
     - 160.5 to 162.4
   * - 24 tap response data
     - 305, 178
     - 292.7 to 293.9
     - 171.9 to 173.0
   * - 32 tap directory data
     - 312, 181
     - 299.0 to 299.9
     - 174.5 to 175.1
   * - 3 tap valids
     - 322, 187
     - 307.6 to 307.8
     - 178.8 to 179.0

Every pin is within 16.5 ps of its plan at SS and 11.7 ps at FF. The port rows were planned from global route's
estimate, which read the trees about 12 ps late, so the routed arrivals lie below the plan; the tree stage's
first plan (292, 277, 295, 300 and 302 ps at SS) would have held them within 15.5 ps at SS as well. The macros
arrived 1.5 to 6.4 ps before their plan and 1 to 6 ps before the flip-flops' mean of 297.5 ps, less than 1.0's
schedule would have put them early.

Sign-off
--------

``signoff run signoff/ste_1200.toml -D build=build/g12/ste --record --out build/signoff/g12-5-record`` on this
build, at commit 1db846f, wrote the grade's row of ``runs/signoff.csv`` and ended::

   PASS  clocks       16 of 16 items passed, 662 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ste-2.0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +35.3 ps at SS (+131.0 at TT, +172.9 at FF) and hold +2.8 ps (shift at FF; function +4.2 ps at
FF), clock slew 58.8 ps at TT (limit 60; g12-1 read 80.6), clock skew 71.6 ps and port skew 41.5 ps (sign-off's
window at 833 ps is 41.65 ps), power 83.84 mW at TT with 1.246 mW of leakage (1.1: 82.27 and 1.237 mW), static
drop 2.05%, 0 router and drc violations (drc on its sampled windows). Its lock item is not applicable because the
clone that it ran in has no lock folder beside it; CI compares the lock.

Then, with that row committed (commit 7cf0254), ``signoff run signoff/ste_1200.toml -D build=build/g12/ste
--release --out build/signoff/g12-5-release`` on the same build ended::

   SIGNOFF PASS ste-2.0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make grade-1200-views`` built and read back the grade's views: ``check_views: VIEWS PASS: 0 of 27 checks
failed``.

g12-5 is not a clean-checkout build: its stages up to the tree ran at commit 464ea64, and global route onward at
61eee73. The files that changed between them are the grade's global route script, its make file's report targets
and the schedule's checked-only rows, so a clean ``make grade-1200`` of a later commit should give the same tree;
that run has not been made.

Releases 1.0 and 1.1
--------------------

``make stamps-unchanged`` needs route-11's and eco-6's build folders, which this machine did not have in this
session, so it was not run. In its place, the stamp commands that ``make -n gds`` and ``make -n r11-gds`` write
for 1.0's 12 and 1.1's 17 stages were compared as text between commit 07c4dd8 (where ``make stamps-unchanged``
last passed against both builds) and commit 399f249: the 29 commands are the same, and no file under ``flow/``,
``constraints/``, ``eco/``, ``rtl/``, ``tb/``, ``model/``, ``scripts/``, the make file or ``design.json`` changed
between them. Every change of this session lies in the grade's own files.
