Release 1.1 built by make r11 from a clean checkout
===================================================

``make r11`` was run in a fresh clone of e99dbe8 (the head after the release 1.1 commit a3e30ca, whose later
commits change only records and the README) with an empty build folder and an empty home, on 8 threads, with no
other run on the machine. It builds release 1.0 from its committed files, then the ECO, then runs the ECO's
sign-off, ``make r11-own-checks`` and ``make r11-views``. The run began at 07:12 on 2026-12-23.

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

The sign-off command started at 12:46. This section is written when it and the own checks and views have ended.
