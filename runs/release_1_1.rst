Release 1.1
===========

Release 1.1 adds the per-channel trace switches to ``CONTROL`` and reads ``0x02`` in ``ID``'s release field, as a
functional ECO on release 1.0's final routed database. Its build is run eco-6's (``runs/eco_1_1_route.rst``), made
by ``make r11`` in the working tree of commit 8efa9f8 (flow 076bd14), 8 threads, on the second rebuild of 1.0 from
an empty build folder (``runs/rebuild_1_0.rst``). The release commit is a3e30ca, which adds this record.

The change and its files
------------------------

The switches are ``REQUEST_OFF``, ``RESPONSE_OFF`` and ``DIRECTORY_OFF`` in ``CONTROL`` (interface specification,
Selection and the register map). ``make r11`` builds 1.0 when it is absent and then the ECO. Release 1.0's RTL,
scripts and ``make signoff`` stay as they are, and ``eco/`` holds the change:

- ``eco/rtl.patch``, ``eco/model.patch`` and ``eco/bench.patch``, which ``make r11-src`` applies to a copy in
  ``build/r11/src``;
- ``eco/patch_netlist.py``, which computes the netlist patch from the resynthesized RTL, with keep points
  (``eco/keep_points.txt``), patterns in which each keep point's two functions differ, and the plan's list of
  changed endpoints (``eco/changed_endpoints.txt``);
- ``eco/release_1_1.mk``, ``eco/r11_route.tcl``, ``eco/r11_eco_hold.tcl`` and ``eco/crossing_wires.tcl``, the ECO's
  stages;
- ``signoff/ste_1_1.toml``, the ECO's configuration with the same locked limits, a ``[frozen]`` table on 1.0's final
  database and goals on the ECO's figures, set from the plan before the ECO was run.

Outside ``eco/``, this release changed only ``model/gen_cases.py``'s case check, which now leaves the folders under
``tests/cases`` (the patcher's bad inputs) alone. No stage or sign-off of 1.0 reads it.

What the ECO runs found
-----------------------

Runs eco-1 to eco-6 are recorded in ``runs/eco_1_1_route.rst``. In short:

- The detailed router did not converge on 1.0's routed database until the clock nets' double-spacing rule was taken
  off the nets that keep their wires, and the wires came off the nets that pass over the new cells. Taking the rule
  off made the router write those 741 nets' paths without it (``TAPER``), which the sign-off command counted as 976
  nets rerouted in run eco-4. The stages now write each such wire back with its rules (run eco-5: 239).
- Run eco-5's equivalence and rtl checks failed on the 16 drop counter registers. Synthesis had computed the 1.0
  cancel's complement apart (``_29618_``), the patch left it feeding the counter, and random patterns never made the
  two cancels differ where it showed. The patcher now adds patterns in which each keep point's functions differ
  (with them it rejects the old patch, ``tests/cases/eco/patch_eco4_drop_counter.json``), and gives complement nets
  at a keep point the new function's complement. Run eco-6's patch passes equiv and rtl.
- The route and ECO stamps held every ``R11_`` make variable, among them the list of copied sources, so that
  committing a test case made make route again. They now hold only the settings that the stages read. Run eco-6's
  two stamps were written anew with that list by hand, since no stage input had changed in content.

Run eco-6: the patch and the ECO
--------------------------------

``eco/patch_netlist.py`` on 1.0's final netlist and the resynthesized RTL (``build/r11/ste/patch.log``)::

   compared 8589 endpoints: 17 changed, 3 registers only in new
   keep point trace_pipeline.drop_cancels_1_0 -> trace_pipeline.drop_cancels: old net(s) _29605_, 2 loads moved
     to r11_net_2; complement net(s) _29618_, 1 loads moved to r11_net_4
   (five keep points of the read data, one load each)
   compared 8589 endpoints: 7 changed, 0 registers only in new
   7 endpoint pins rewired (0 at the head of a buffer chain), 28 cells copied
   preferred net net5394 taken for event_queue.reset 2 times
   3 cells removed
   the 20 changed endpoints are those of eco/changed_endpoints.txt
   compared 8589 endpoints: 0 changed, 0 registers only in new
   PASS patch written to build/r11/ste/patch.json: 31 cells added, 3 removed, 12 pins reconnected

The patch adds the three switch flip-flops (``SDFHx1``) and 28 gates (3 AND2, 3 AND3, 1 AO21, 1 AO32, 1 AOI22,
1 BUF, 7 INV, 2 NAND2, 4 NOR2, 5 OR2) and removes ``_49280_``, ``_49293_`` and ``_74864_``. Each pattern set of the
patcher held 1,024 patterns in which a keep point's two functions differ (the cancel's pair differs in 22 of 16,384
random patterns).

The route stage (``eco/r11_route.tcl``) stitched the switch flip-flops into chain 3 after
``filter_bank.trace_enable``, placed the new cells with every other cell held (0 moved), took the fill off, took the
wires off 60 nets whose pins changed and 159 that pass over the new cells, and routed: 2,199, 65, 32 and 0
violations in four passes, 0 antenna violations; the 741 released clock nets kept their shapes and 737 had their
rules written back. The setup ECO swapped no cell (setup +8.5 ps at SS over its 5 ps margin). The hold ECO ran in
both modes (worst hold 7.1 ps at FF, under the 10 ps trigger and over the 3 ps margin) and added no buffer; each of
its detailed routes ended clean after one pass. The finishing stage filled the block and wrote the GDS (0 stream
errors). The stages took from 03:55 to 05:15, patch included.

``runs/eco-6.png`` is the finishing stage's picture of the filled layout.

Frozen figures and goals
------------------------

The sign-off command's ``frozen`` check against 1.0's final database passed 6 of 6 items: pins, pin order and
outline unchanged; placement and clock tree unchanged but for the six cells that ``[frozen] except`` names (the three
removed gates and the three new flip-flops, on the ``CONTROL`` clock gate's net). Its figures against the goals set
from the plan before the ECO was run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run eco-6
   * - cells added
     - at most 60
     - 31
   * - cells removed
     - at most 3
     - 3
   * - cells moved
     - 0
     - 0
   * - cells resized
     - at most 10
     - 0
   * - nets rerouted
     - at most 500
     - 240

Cells by class
--------------

From ``eco/cell_classes.tcl`` on 1.0's final database (route-11's rebuild, the ECO's start) and on run eco-6's:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.0 um2
     - 1.1 cells
     - 1.1 um2
     - Change
   * - macros
     - 9
     - 2,294.0
     - 9
     - 2,294.0
     - 0
   * - tap cells
     - 2,644
     - 77.1
     - 2,644
     - 77.1
     - 0
   * - fill
     - 167,587
     - 4,651.7
     - 167,483
     - 4,648.6
     - -104 (the new cells' sites)
   * - flip-flops
     - 6,503
     - 2,370.7
     - 6,506
     - 2,371.8
     - +3 (the switches)
   * - clock gates
     - 393
     - 103.1
     - 393
     - 103.1
     - 0
   * - hold buffers
     - 4,393
     - 320.2
     - 4,393
     - 320.2
     - 0
   * - buffers
     - 6,513
     - 906.5
     - 6,514
     - 906.6
     - +1
   * - inverters
     - 6,499
     - 292.4
     - 6,504
     - 292.6
     - +5 (7 added, 2 removed)
   * - other logic
     - 29,544
     - 3,017.4
     - 29,563
     - 3,019.2
     - +19 (20 added, 1 removed)
   * - SLVT cells
     - 184
     -
     - 184
     -
     - 0

Sign-off figures
----------------

From the sign-off command's reports: 1.0 from ``make signoff`` on the rebuild of 1.0 in this release's session
(identical to route-11's), 1.1 from ``signoff run signoff/ste_1_1.toml -D build=build/r11/ste`` on run eco-6's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup at SS, TT, FF (function)
     - +8.8, +211.9, +252.0 ps
     - +8.5, +211.5, +253.2 ps
   * - setup at SS (shift)
     - +4,316.9 ps
     - +4,317.4 ps
   * - hold at SS, TT, FF (function)
     - +17.8, +12.7, +7.6 ps
     - +18.5, +12.7, +7.1 ps
   * - hold at SS, TT, FF (shift)
     - +10.9, +10.0, +7.6 ps
     - +11.9, +9.8, +7.1 ps
   * - placed cells, cell area
     - 53,845, 7,010.4 um2
     - 53,873, 7,013.5 um2
   * - timed endpoints
     - 29,174
     - 29,186
   * - clock latency, skew (sign-off's figures)
     - 346.1 ps, 62.3 ps
     - 346.3 ps, 62.4 ps
   * - mclk insertion and skew at SS (own check, unscheduled flip-flops)
     - 321.1 ps, 61.6 ps
     - 321.4 ps, 61.8 ps
   * - power at TT (workload activity)
     - 82.27 mW
     - 82.27 mW
   * - static IR drop
     - 1.98%
     - 1.98%
   * - wire length
     - 446,455 um
     - 447,384 um
   * - drc, lvs, routing
     - pass
     - pass

Worst paths
-----------

From ``make worst-paths`` on run eco-6's final database (``scripts/worst_paths.tcl``, 8 threads), slack in ps:

.. list-table:: Setup at SS, function
   :header-rows: 1

   * - Slack
     - Endpoint
     - Startpoint
   * - 8.5
     - ``fifo_word[23]``
     - ``trace_pipeline.packer.fill[0]``
   * - 12.0
     - ``trace_pipeline.packer.accumulator[105]``
     - ``trace_pipeline.packer.fill[0]``
   * - 13.1
     - ``fifo_word[42]``
     - ``trace_pipeline.packer.fill[0]``
   * - 21.9
     - ``event_queue.request_selected``
     - ``capture_request_data[44]``

The worst setup path is 1.0's, through the same cells: the same run on 1.0's database gives +8.8 ps, and the 0.3 ps
are spread over its stages in steps of 0.1 ps (``_65734_`` +0.3 ps, the clock network -0.1 ps), where wires near it
were rerouted. No new cell is on it.

.. list-table:: Hold at FF
   :header-rows: 1

   * - Slack
     - Endpoint
     - Startpoint
   * - 7.1
     - ``filter_bank.trace_enable`` D (both modes)
     - ``access_write_data[0]``
   * - 7.6
     - ``filter_bank.filter_limit[193]`` SI
     - ``filter_bank.filter_base[676]``
   * - 8.1
     - ``filter_bank.filter_mask[43]`` SI
     - ``filter_bank.filter_mask[0]``

The worst hold is at ``TRACE_ENABLE``'s flip-flop, whose neighbourhood took the new cells and whose wires were
rerouted; 1.0's worst, +7.6 ps at ``filter_limit[193]``'s scan input, is unchanged.

Verdicts
--------

``make r11`` (the sign-off command, then ``make r11-own-checks`` and ``make r11-views``) on run eco-6's build::

   SIGNOFF FAIL ste-1.1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels,
   faults

The record check failed because ``runs/signoff.csv`` had no rows for ste-1.1 yet. Then ``signoff run
signoff/ste_1_1.toml -D build=build/r11/ste --record --out build/signoff/r11-record`` wrote them::

   SIGNOFF PASS ste-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks and the views did not run inside ``make r11``: the sub-make of the own checks found the route stage's
stamp changed and started the route again, and was stopped. The stamp held every ``R11_`` make variable, among them
the list of sources copied for the patches, which a committed test case had lengthened. The route and ECO stamps
now hold only the settings that those stages read (``R11_STAGE_SETTINGS``); the two stamps were written anew with
that list, and ``route.odb`` and ``eco.odb`` touched after them, since no input of either stage had changed in
content. The own checks and the views were then run alone on the same build.

``make r11-own-checks`` (first with utilization and the floorplan rules on the filled final database, where the
floorplan rules failed on 95.2% utilization, the fill counted as cells; the rule now reads the route stage's database,
the patched placement before the fill)::

   slvt_share         | SLVT share of cells            | 0.3% (184 of 56517)                  | pass
   hold_cells         | hold buffers and delay cells   | 4.52% of area (4393 cells)           | pass
   scan_chains        | scan chains traced             | 16 of 16                             | pass
   scan_flops         | scan flip-flops on chains      | 6490 of 6490                         | pass
   chain_balance      | mclk chain lengths             | 451 to 454 (spread <= 5)             | pass
   chain_domains      | chains in their domains        | 0 flip-flops elsewhere               | pass
   synchronizer_order | synchronizer stages apart      | 0                                    | pass
   utilization        | utilization                    | 63.7%                                | pass
   mclk_insertion     | mclk insertion delay at SS     | 321.4 ps                             | pass
   mclk_skew          | mclk skew at SS and FF         | 61.8 ps SS, 35.2 ps FF               | pass
   skew_schedule      | scheduled pins against plan    | 0 of 715 pins off                    | pass
   scan_shift         | scan-sim                       | passed: 16 chains, 6490 flip-flops   | pass
   four_state         | four-state                     | FOUR-STATE PASS                      | pass
   floorplan          | check-floorplan                | passed                               | pass
   own checks: passed

The chain balance is judged at a spread of 5 for 1.1 (``R11_CHAIN_BALANCE_LIMIT``), since chain 3 took the three
switch flip-flops; 1.0's bar is 2. The utilization is that of the routed database before the fill (1.0's 57.5% is
at placement, before the tree and the hold buffers).

``make r11-views`` (the views into ``build/r11/ste/views/``, then ``make check-views`` on them)::

   check_views: [ 123.8 s] VIEWS PASS: 0 of 27 checks failed

Against 1.0's views of this session: the abstract LEF is identical; the resolved SDC files hold the same budgets and
differ only in their reference registers (function: ``trace_pipeline.packer.accumulator[66]`` for 1.0's
``filter_bank.filter_limit[88]``; shift: ``fifo_word[62]`` for ``fifo_word[1]``); the netlists, SPEF and timing
models are written from 1.1's database. ``runs/skew_schedule_achieved_1_1.csv`` is the achieved skew schedule of run
eco-6 (``make clock-report RUN=eco-6`` on its build): 715 pins, the macro clock pins within 13.0 ps of plan at SS and
6.6 ps at FF, the port registers within 17.1 and 10.5 ps.

``signoff run signoff/ste_1_1.toml -D build=build/r11/ste --release --out build/signoff/r11-release``, after the
record was written::

   SIGNOFF PASS ste-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 in the same session
-------------------------------

``make signoff`` on the rebuild of 1.0 (commit 0288fbb with ``eco/crossing_wires.tcl`` already edited, which no
stage of 1.0 reads; nothing rebuilt: every stage stamp as written by the
rebuild, only the GDS streamed, which the rebuild had not done) took 29 min 24 s::

   SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: passed
   check_views: [ 128.4 s] VIEWS PASS: 0 of 27 checks failed

with setup +8.758 ps at SS, hold +7.582 ps at FF in both modes, 53,845 cells and 7,010.4 um2, each as route-11
signed off, and the record check within 2% of route-11's row of ``runs/signoff.csv`` (18 of 18 items). No file that
a stage of 1.0 or 1.0's sign-off reads was changed by this release.

Release run on a clean checkout
-------------------------------

A fresh clone of a3e30ca with eco-6's build folder linked in as ``build``, with an empty home, ran ``signoff run
signoff/ste_1_1.toml -D build=build/r11/ste --release --out build/signoff/r11-release-clean``::

   SIGNOFF PASS ste-1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable there because the clone stands where no locked copy is beside it; the release run in the
working tree compared it (lock 1 of 1 passed). CI (``.ci/run`` on another fresh clone of a3e30ca, empty home) gave
``ci: 8 passed, 0 failed`` in 23 min 52 s, beside the release run.

Targets and measured results
----------------------------

From the sign-off command's report (``signoff run signoff/ste_1_1.toml``, run eco-6's build, flow 076bd14) and the
own checks on the same build. Every other target of release 1.0's table (``runs/release_1_0.rst``) holds as for 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured, release 1.1
     - Run
   * - mclk at SS
     - 943 ps, setup slack >= 0
     - +8.5 ps at SS (no swap), +211.5 ps at TT, +253.2 ps at FF
     - eco-6
   * - hold at SS, TT and FF
     - >= 0
     - function: +18.5 ps SS, +12.7 ps TT, +7.1 ps FF; shift: +11.9 ps SS, +9.8 ps TT, +7.1 ps FF
     - eco-6
   * - SLVT share
     - <= 28%
     - 0.3% (184 cells)
     - eco-6
   * - mclk insertion, skew
     - <= 350 ps, <= 80 ps
     - 321.4 ps, 61.8 ps at SS; 186.2 ps, 35.2 ps at FF
     - eco-6, ``scripts/clock_report.tcl``
   * - skew schedule
     - within 20 ps at SS and FF
     - 715 pins: macros within 13.0 ps (SS) and 6.6 ps (FF), port registers within 17.1 and 10.5 ps
     - eco-6, ``runs/skew_schedule_achieved_1_1.csv``
   * - hold buffers and delay cells
     - < 8% of cell area
     - 4.52% (4,393 cells; own check, the flow's report gives 4.57%)
     - eco-6
   * - static IR drop
     - <= 2.5%
     - 1.98%
     - eco-6
   * - RTL against netlist
     - every register proved
     - rtl and equiv pass
     - eco-6
   * - scan chains
     - flushed by simulation
     - 16 chains, 6,490 flip-flops (chain 3: 454); shift simulation passes
     - eco-6
   * - routing, DRC, LVS
     - no violations
     - 0 router violations; sign-off routing, drc and lvs pass
     - eco-6
   * - ECO goals
     - from the plan
     - 31 cells added, 3 removed, 0 moved, 0 resized, 240 nets rerouted; all within their goals
     - eco-6
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks, ``--release``; ``make r11`` from a clean checkout: SIGNOFF PASS, 30 checks, own
       checks and views pass, every figure as eco-6's
     - eco-6; eco-7, e99dbe8

What was not run
----------------

The build was not made again from a clean checkout of the release commit: the release runs judged run eco-6's
build. Run eco-7 later ran ``make r11`` from a clean checkout of e99dbe8 with an empty build folder, which rebuilt 1.0
and the ECO to the same final DEF and gave the same verdicts (``runs/release_1_1_clean.rst``). CI applies the patches
and runs the lock, design and bench groups of the ECO's configuration. The patcher's proof is the sign-off command's
equivalence check. Its own compare is simulation, now with targeted patterns.
The drc deck ran on the 36 of 162 windows that the command samples. The macros' timing, power and drop rest on their
typical-only Liberty.
