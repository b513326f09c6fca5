Release 1.1 built by make r11 from a clean checkout
===================================================

``make r11`` was run in a fresh clone of e99dbe8 (the head after the release 1.1 commit a3e30ca, whose later
commits change only records and the README) with an empty build folder and an empty home, on 8 threads, with no
other run on the machine. It builds release 1.0 from its committed files, then the ECO, then runs the ECO's
sign-off, ``make r11-own-checks`` and ``make r11-views``. The run began at 07:12 and ended at 13:14 on 2026-12-23.

Release 1.0, rebuilt
--------------------

The 1.0 stages ran from synthesis (07:16) to the final database (11:43); detailed routing took 3 h 36 min (07:59
to 11:36). The synthesized netlist and the final DEF are the same files as in the build of run eco-6 (final DEF MD5
``3883f52f7e9fdb6066daa9a59fca8be4``, which is also route-11's), so release 1.1 started from the same database.

The ECO
-------

The patched RTL's netlist is the same file as eco-6's, and so are the netlist patch (``patch.tcl``; ``patch.json``
differs only in the patcher's run time, 239.6 s against 516.9 s) and the chain report of the route stage. The route
stage (11:45 to 12:15) patched 31 cells in and 3 out, put the new registers on chain 3, and routed with 2,199, 65,
32 and 0 violations in four passes and 0 antenna violations, as in eco-6. The setup ECO swapped no cell (setup
+8.5 ps at SS; hold 20.1 ps at SS and 7.1 ps at FF, the flow's figures), and the hold ECO of each mode added no
buffer (worst 7.1 ps before and after, under the 10 ps trigger), with its incremental route run to its end. The
finishing stage and the GDS were written at 12:46: 53,873 cells, 7,013.5 um2, and the final DEF is the same file
as eco-6's (MD5 ``1e439bbd5aadd30bc18231fac0de30ae``), so the clean checkout reproduced release 1.1's build exactly.

Sign-off
--------

``make r11`` went on to the ECO's sign-off, ``make r11-own-checks`` and ``make r11-views`` in the same command,
and ended at 13:14 with exit 0 (6 h 2 min in all, peak memory 19.9 GB). The clone lies where the specification's
lock is found, so the lock check ran::

   SIGNOFF PASS ste-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks: passed
   check_views: [ 105.7 s] VIEWS PASS: 0 of 27 checks failed

Every one of the sign-off report's 103 figures equals that of eco-6's release run but the bench's own simulation
time (``rtl_simulation_s``, 5.5 s against 7.4 s): setup +8.5 ps at SS, +211.5 ps at TT, +253.2 ps at FF; hold in
function +18.5 / +12.7 / +7.1 ps and in scan shift +11.9 / +9.8 / +7.1 ps at SS / TT / FF; 53,873 cells; cells
added 31, removed 3, moved 0, resized 0; 0 router violations and 0 drc violations in the sampled windows; IR drop
1.98%; clock skew 62.4 ps. The own checks give the same figures as on eco-6's build::

   slvt_share         | SLVT share of cells            | 0.3% (184 of 56517)                  | pass
   hold_cells         | hold buffers and delay cells   | 4.52% of area (4393 cells)           | pass
   scan_chains        | scan chains traced             | 16 of 16                             | pass
   scan_flops         | scan flip-flops on chains      | 6490 of 6490                         | pass
   chain_balance      | mclk chain lengths             | 451 to 454                           | pass
   utilization        | utilization                    | 63.7%                                | pass
   mclk_insertion     | mclk insertion delay at SS     | 321.4 ps                             | pass
   mclk_skew          | mclk skew at SS and FF         | 61.8 ps SS, 35.2 ps FF               | pass
   skew_schedule      | scheduled pins against plan    | 0 of 715 pins off                    | pass
   scan_shift         | scan-sim                       | passed: 16 chains, 6490 flip-flops   | pass
   four_state         | four-state                     | FOUR-STATE PASS                      | pass
   floorplan          | check-floorplan                | passed                               | pass
   own checks: passed

This is the first run in which ``make r11`` ran its own checks and views itself; on eco-6's build they were run
alone after the stamp fix (``runs/release_1_1.rst``). The drc deck ran on the 36 windows that the command samples,
as in every run; the rest of the die was not checked by it.
