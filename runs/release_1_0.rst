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

What was and was not run
------------------------

- The flow ran from synthesis to GDS in routes 10 and 11 and was not run again for the release; the release run
  judged route-11's build.
- The sign-off command's drc check ran the deck on 36 of the die's 162 windows, and did not judge the markers of
  15 rules that stock blocks also break. Its lvs traced the GDS's metal and vias to the cells' pins, since the kit
  has no LVS deck, and took the macros as black boxes with their LEF pins.
- The macros' Liberty is typical only, so every path through a macro, the power and the IR drop are estimates.
- The hold ECO did not run (no mode missed hold after routing), so its incremental route is untried to its end.
- Global route's parasitic estimate is not corrected to match extraction; a 60 ps setup margin stands in for it.
