Release 1.0
===========

Release 1.0 of ``ste`` is commit 9cc7d22: the RTL frozen at f5187a9, the flow of run route-11, and the record of
route-11's sign-off figures in ``runs/signoff.csv``. Its build is route-11's (``runs/route_10_11_closing.rst``).

How the release build was made
------------------------------

Route-11 built synthesis to the clock tree in route-10's clone on 8 threads, and global route to the GDS in its own
clone on 7 threads, from commit 32a14d1. The release commit has the same stage inputs as 32a14d1 (the stamps hash
each input's content and each setting), so a clean checkout of it with route-11's build folder starts ``make
signoff`` at the sign-off command, as the release run did. The release run copied route-11's build folder without its views and sign-off
folders into a fresh clone of the release commit, with an empty home, and ran:

1. ``make signoff``, which runs the sign-off command in full, ``scripts/own_checks.py``, ``make views`` and ``make
   check-views``;
2. ``signoff run signoff/ste.toml -D build=build/ste --release --out build/signoff-release`` on that build.

Before it, ``signoff run signoff/ste.toml -D build=build/ste --record`` on the same build under commit a2ed19f
wrote ``runs/signoff.csv`` (``SIGNOFF PASS ste: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``), which commit 9cc7d22 holds, since the release bars compare the figures with that record.

Commands of the release
-----------------------

``make ci`` runs, for release 1.0, the model's unit tests, the check that the generated bench cases are current,
``signoff run signoff/ste.toml --only lock,design,bench,coverage,mutants``, the four-state reset simulation in
Icarus, the flow through global placement with its checks, the floorplan rules, and ``signoff run --early`` on the
placed database.

``make signoff`` rebuilds everything from a clean checkout to GDS and runs the whole sign-off. It then runs
``scripts/own_checks.py``, which runs the project's own checks of the targets that sign-off does not measure (SLVT
share, hold cells, utilization at placement, mclk insertion and skew, the skew schedule, scan chains and their shift
simulation, the four-state simulation, the floorplan rules) and fails on any miss that ``signoff/pending`` does not
list, and then ``make check-views``. From an empty build folder, route-10 took 2 h 52 min on 8 threads beside another
run, 2 h 9 min of it in detailed routing.

``make views`` builds the views for chip integration from the final database into ``build/ste/views/`` (table
below), ``make check-views`` reads each back (``scripts/check_views.py``), and ``make worst-paths`` writes the worst
setup and hold paths of both modes. You can also get the views by ``make signoff``. ``doc/integration.rst``, the
user guide for the chip team, explains their use and limits.

Verdicts
--------

``make signoff`` on the clean checkout of 9cc7d22 (exit 0)::

    SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: passed
    check_views: [  71.6 s] VIEWS PASS: 0 of 23 checks failed

``signoff run signoff/ste.toml -D build=build/ste --release --out build/signoff-release`` on the same build (exit
0)::

    SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both printed the same figures, which are route-11's::

    figures: bench_events_per_cycle=1 bench_traffic_start_ns=3915 bench_traffic_end_ns=23246 synth_cells=45412
    die_area_um2=15878 core_area_um2=14742 cell_area_um2=7010.4 wire_length_um=4.4646e+05 power_mw=82.269
    period_ns=0.943 setup_slack_ns=0.008758 hold_slack_ns=0.007582 timed_endpoints=29174 exceptions=15
    excepted_endpoints=218 max_delays_ns=0.943

The own checks passed every row: SLVT 0.3%, hold cells 4.52% of area, 16 of 16 chains with all 6,487 scan
flip-flops (mclk chains 451 to 452), utilization 57.5% at placement, mclk insertion 321.1 ps and skew 61.6 ps at SS
(35.0 ps at FF), 0 of 715 scheduled pins off plan, the shift simulation of the final netlist through 16 chains, the
four-state simulation and the floorplan rules.

Views
-----

``make views`` wrote these into ``build/ste/views/``, and ``make check-views`` (``scripts/check_views.py``) read each
back:

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Result in the release run
   * - ``ste.gds``
     - KLayout: top cell, bounding box against the abstract's size, pin labels and shapes against the abstract's
       pins, no shapes on M8, M9 and their vias
     - pass: one top cell ``ste``, 178.2 by 89.1 um, 1,538 labels, no fault
   * - ``ste.lef``
     - OpenROAD: size against the final database, signal pins against the netlist's ports and the database's pin
       shapes, M7 supply pins, obstructions on M1 to M7, nothing above M7
     - pass: 1,464 signal pins, VDD and VSS 52 shapes each on M7
   * - ``ste.v``, ``ste_pg.v``
     - OpenROAD: ports and cells against the final database; supply pins of every cell connected
     - pass: 1,464 ports and 53,854 cells; 1,466 ports with the supplies, none unconnected
   * - ``ste_func_ss.lib``, ``ste_func_ff.lib``
     - OpenSTA: pins and supply pins against the ports; the model's port arcs against the flat block with its
       SPEF, within 10 ps; clock pins' insertion against the flat block's registers
     - pass: largest difference 8.2 ps at SS (``ring_out[26]``) and 3.9 ps at FF (``reg_ack``)
   * - ``ste_ss.spef``, ``ste_ff.spef``
     - OpenSTA: read on ``ste.v``, every driver with loads annotated
     - pass: 681 drivers unannotated, none of them with loads
   * - ``ste_func.sdc``, ``ste_shift.sdc``
     - OpenSTA: worst slack and every port's slack from the resolved file against the constraints as written, at
       SS and FF
     - pass: largest port difference 2.1 ps

Targets and measured results
----------------------------

Figures marked route-11 come from the sign-off command's report or the project's own checks on run route-11 (RTL
f5187a9, flow 32a14d1, ``runs/route_10_11_closing.rst``). The own checks of route-11's build are those of the release
run above. Figures marked route-4 come from that run at the RTL freeze (``runs/rtl_freeze.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - mclk at SS (0.63 V, 100 C)
     - 943 ps, setup slack >= 0
     - +8.8 ps in function at SS (+0.8 ps routed, before 14 SLVT swaps by the ECO); +211.9 ps at TT, +252.0 ps at FF
     - route-11, 32a14d1
   * - hold at SS, TT and FF
     - >= 0
     - function: +17.8 ps SS, +12.7 ps TT, +7.6 ps FF; shift: +10.9 ps SS, +10.0 ps TT, +7.6 ps FF
     - route-11, 32a14d1
   * - setup uncertainty, hold uncertainty, OCV
     - 3% of each period, 8 ps, 5% (10% on SRAMs)
     - in both modes' SDC; sign-off sdc, constrained and corners checks pass
     - route-11, 32a14d1
   * - throughput
     - >= 1.0 event per mclk cycle, no drops
     - 1.0000, zero drops over 20,480 cycles, also on the final netlist (gatesim)
     - bench ``workload``, route-11
   * - ring
     - exactly one mclk register stage
     - one register, checked by the bench
     - bench, 132a89f
   * - SLVT share
     - <= 28% of cells
     - 0.3% (184 cells)
     - route-11, 32a14d1
   * - mclk insertion, skew (unscheduled flops)
     - <= 350 ps, <= 80 ps
     - 321.1 ps, 61.6 ps at SS; 186.0 ps, 35.0 ps at FF
     - route-11, ``scripts/clock_report.tcl``
   * - skew schedule
     - offsets <= 150 ps, achieved within 20 ps at SS and FF
     - 715 pins: 16 macro clock pins at offset 0 within 12.7 ps (SS) and 6.5 ps (FF); 699 port registers at -25 ps
       within 17.2 ps and 10.6 ps
     - route-11, ``runs/skew_schedule_achieved.csv``
   * - hold buffers and delay cells
     - < 8% of cell area
     - 4.57% (4,393 cells, 320.2 um2)
     - route-11, 32a14d1
   * - static IR drop
     - <= 2.5% per rail
     - 1.93% VDD, 1.98% VSS at the integration notes' feed points
     - route-11, 32a14d1
   * - clock slew
     - <= 60 ps
     - 42.8 ps at TT
     - route-11, 32a14d1
   * - electrical
     - slew, capacitance, port buffers
     - 0 pins over; worst slew 0.305 ns (limit 0.32), capacitance 15.4 fF (limit 23.04); every port buffered
     - route-11, 32a14d1
   * - RTL against netlist
     - every register proved
     - rtl and equiv pass
     - route-11, 32a14d1
   * - starting utilization, outline
     - 53%, 2:1; die at most 15,878 um2 (goal)
     - 52.5%, 178.20 x 89.10 um die (15,877.6 um2), goal check passes
     - route-4 at freeze; route-11
   * - placed instances (estimate)
     - about 49,000
     - 53,845 cells after the tree and repairs (7,010.4 um2)
     - route-11, 32a14d1
   * - testbench, coverage, mutants
     - pass, 90% lines and branches, 85% and 70% of mutants
     - pass, 100% lines, 97.9% branches, 29 of 30 and 19 of 20; neither survivor changes a port (plan, Verification)
     - route-11, 32a14d1
   * - scan chains
     - 14 mclk, 1 tclk, 1 dclk, flushed by simulation
     - 16 chains: mclk 451 or 452 flops, tclk 84, dclk 85; shift simulation of the final netlist passes
     - route-11
   * - detailed routing, DRC, LVS
     - no violations
     - 0 router violations; sign-off routing, drc and lvs pass
     - route-11, 32a14d1
   * - power
     - reported
     - 82.3 mW at TT with the workload's activity
     - route-11, 32a14d1
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed, in ``make signoff`` and in ``signoff run --release``; own checks and views
       check pass
     - release run of 9cc7d22 on route-11's build

Findings after the release
--------------------------

Findings of the release 1.0 review:

1. The hand-off ``ste_shift.sdc`` read flat gave -7.4 ps of hold at ``ring_in[6]`` at SS where sign-off gives
   +10.9 ps. Sign-off's figure is right: the view was resolved on the kit's clock gate Liberty, which passes no
   rising edge with ``scan_en`` at 1. The views are now resolved and read back on a copy with that arc mended
   (+10.7 ps SS, +8.4 ps FF at ``ring_in[6]`` on route-11's build), and the views check fails on a negative slack of
   either mode's hand-off SDC read flat, seen to fail on 1.0's file (``runs/route_11_views.rst``,
   ``doc/integration.rst``).
2. Setup at FF in route-11 is +252.0 ps (sign-off report, ``setup_slack_func_FF_ns``), not +302.6 ps as first
   written. The README and the closing record were corrected.
3. The rebuild of 1.0 from an empty build folder reproduced route-11 exactly (``runs/rebuild_1_0.rst``).

What was and was not run
------------------------

- The flow ran from synthesis to GDS in routes 10 and 11 and was not run again for the release; the release run
  judged route-11's build.
- The sign-off command's drc check ran the deck on 36 of the die's 162 windows, and did not judge the markers of
  15 rules that stock blocks also break. Its lvs traced the GDS's metal and vias to the cells' pins, since the kit
  has no LVS deck, and took the macros as black boxes with their LEF pins.
- The macros' Liberty is typical only, so every path through a macro, the power and the IR drop are estimates.
- The hold ECO did not run (no mode missed hold after routing, and no run has needed it since route-8, which stopped
  inside it), so its incremental route is untried to its end on 1.0's routed database. In release 1.1's runs eco-4 to
  eco-6 it ran to its end in both modes on the patched database, with no buffer to place, and each route ended clean
  after one pass.
- Global route's parasitic estimate is not corrected to match extraction; a 60 ps setup margin stands in for it.
  Route-11's gap was 59.3 ps, so the routed design met setup by 0.8 ps only.
- Slew is 0.305 ns at FF against the 0.32 ns limit on logic nets.
- The 1.0 flow's shift stages read the shift constraints on the kit's clock gate Liberty, whose rising arc is blocked
  with ``scan_en`` at 1, so their port budgets were likely chosen against a register 18 ps early at SS
  (``runs/route_11_views.rst``). Sign-off, which times with the arc mended, passes.
