Release 1.1 ECO: patch and incremental route
============================================

Release 1.1 is made on release 1.0's final database, rebuilt from an empty build folder (``runs/rebuild_1_0.rst``).
This record covers the ECO up to its detailed route, which had not converged when this record was written. Release
1.1 is not signed off.

Patch
-----

``eco/patch_netlist.py`` compared release 1.0's final netlist (53,854 cells with the kit's fill left out) with the
patched RTL synthesized by the flow's own synthesis (45,524 cells, 6,506 flip-flops), on 16,384 random states with
``scan_en`` and ``scan_mode`` at 0::

   compared 8589 endpoints: 16 changed, 3 registers only in new
   keep point trace_pipeline.drop_cancels_1_0 -> trace_pipeline.drop_cancels: old net(s) _29605_, 2 loads moved to r11_net_2
   ...
   compared 8589 endpoints: 7 changed, 0 registers only in new
   7 endpoint pins rewired (0 at the head of a buffer chain), 26 cells copied
   3 cells removed
   the 19 changed endpoints are those of eco/changed_endpoints.txt
   compared 8589 endpoints: 0 changed, 0 registers only in new
   PASS patch written to build/r11/ste/patch.json: 29 cells added, 3 removed, 11 pins reconnected

The six keep points (the cancel and read data bits 1, 2, 3, 8 and 9) each found exactly one net of the 1.0
database and added one gate on it. Without them, a first version of the patch copied the read data's whole
multiplexer for each changed bit: 236 cells added and 208 removed. The 29 cells are 26 gates and the three switch
flip-flops (``SDFHx1``), and the three removed cells are the two inverters and the AND gate that fed S1's kind
register and the table's S2 drop register alone.

The stage then stitched the switches into chain 3, between ``TRACE_ENABLE``'s flip-flop and
``filter_bank.matcher[0].match.enable``, so that chain grows from 451 or 452 to 454 or 455 flip-flops, and legalized
the new cells with every other cell locked: no old cell moved. 57 nets changed their pins and lost their wires.

Incremental route
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1 (4 threads)
     - Wires taken off the 57 nets and every signal net of the new cells' neighbours (2,326 nets), fill taken
       off within 3 um of the new cells
     - The router's first pass worked over the whole block, 6 minutes for each tenth. Stopped.
   * - 2 (4 threads)
     - Wires taken off the 57 nets only
     - 1,443 violations after the first pass (M2 spacing 825, M1 spacing 212, shorts 211), 1,374 at 30% of the
       second. Stopped, to take all fill off.
   * - eco-1 (8 threads, d59092f)
     - Every fill cell taken off before the route
     - The same 1,443 violations after the first pass (22 minutes), so the fill was not their cause. Attempt 1
       stopped on ``[ERROR DRT-1231] Pin trace_pipeline.lookup_data\[63\]$_DFF_P_/SI does not have access point``
       in the second pass. Attempt 2, with that pin's net also ripped up: 1,443 after the first pass and 1,110 after
       the second, which took 22 minutes each. Attempt 2 went on to 0 violations after about 2.5 hours, and the
       stage then stopped on its report, which looked for the skew schedule's targets in the ECO's own build folder;
       make deleted the routed database. The ECO's stages now read 1.0's targets.

Wire length after the first pass was 447,477 um against 1.0's 446,455 um, and vias 624,630 against 623,206. Only
57 nets were ripped up, so the incremental global route and the router changed far more wiring than the patch
needs. A first guess was that the loaded database carries no global route guides, so that ``global_route
-start_incremental`` routes every net again. That guess is wrong on both counts, as two later diagnostics (not
committed scripts, run on the global-routed database of the 1.0 rebuild of 2026-12-22, 4 threads) showed:

- The final database carries guides on 54,514 of its 54,691 nets without special wiring (the rest have fewer than
  two pins).
- An incremental global route with no edit rerouted no net, and one with ten cells each moved by two sites rerouted
  5 nets (104 um), with and without ``-allow_congestion``; no other net's guides changed.

So the incremental global route does not spread the change, and the cause lies in the detailed router on the loaded
database. The 1.0 closing runs met the same behaviour, which is why their setup ECO swaps threshold voltages only,
and route-8's hold ECO stopped inside its incremental route.

Trial eco-2 and a no-op route
-----------------------------

The rebuild of 1.0 of 2026-12-22 (second rebuild from an empty build folder, 8 threads, final DEF MD5
``3883f52f7e9fdb6066daa9a59fca8be4`` again, the same as route-11's) gave the start of run eco-2. Its route stage now
also takes the wires off every net with a shape on M1 or M2, or a via from them, within 0.05 um of a new cell
(``eco/crossing_wires.tcl``), since the router keeps routed nets as they are in its first passes and could not
reach the new pins past them: 139 such nets, so that 194 nets went to the detailed router. The patch was the same,
29 cells added and 3 removed. The first pass still reported 1,163 violations at 30% of the block, 2,003 at 60% and
2,736 at 80%, the same figures on route.odb (a trial, stopped) and on final.odb (run eco-2, left running at this
record). Taking the crossing nets off was therefore not the cure.

A no-op route then settled where the violations come from: route.odb of the same rebuild, read into a new session,
nothing changed and no wire taken off, and ``detailed_route -droute_end_iter 0`` on 6 threads. Its first pass also
reported violations, 410 at 30% of the block, where 1.0's route stage had ended with 0. So the detailed router finds
violations in 1.0's own routed wiring once it is read back from the database, and the ECO's changes only add to them.
The pass took 56 minutes and ended with 1,026 violations, all of them metal spacing (812 on M2, 212 on M1, 2 on
M3), and every one of them has a clock net as a source: a net of the clock trees (``clknet_*``) or a gated clock
(``*_clock``), against the VSS rails or a cell's shapes. The clock nets carry the tree's non-default rule (double
spacing), so the likely cause is that the router, reading the wires back, applies that rule's spacing to the clock
wires near the pins, where the first route had kept to the default. This is not confirmed yet. The run eco-2 was
stopped at this record, since a cure for it changes the route stage.

Run eco-3: the routed nets' non-default rules off during the route
------------------------------------------------------------------

The route stage of run eco-3 (8 threads, alone on the machine, start final.odb of the second rebuild) takes the
non-default rule off every net that keeps its wires (741 nets, the clock trees' nets) for the detailed route and
puts it back afterwards (``eco/crossing_wires.tcl``); the nets that it routes again keep theirs. With the same
patch and the same 194 nets to route:

.. list-table::
   :header-rows: 1

   * - Pass
     - eco-1 attempt 2 (rules on)
     - eco-3 (rules off)
   * - 0
     - 1,443
     - 1,874 (7 min 44 s)
   * - 1
     - 1,110
     - 59
   * - 2
     - (about 2.5 hours to 0 in all)
     - 40
   * - 3
     - 
     - 0

The stage took 28 minutes in all, pin access and the report included::

   r11: 57 nets to route again, with 139 that pass over new cells
   r11: non-default rules taken off 741 routed nets for the detailed route
   r11: 0 violations
   route: antenna violations: 0
   route: patch: 29 cells added, 3 removed, 196 nets rerouted

So the clock nets' rule is what kept the router from converging; whether the rule's spacing near the pins is the
exact mechanism was not traced further. The stage's timing on the extracted wires, before the ECO's setup swaps
(``build/r11/ste/route_report.rpt``)::

   setup at SS: worst -12.5 ps, total -49.3 ps
   hold: worst 20.2 ps at SS, 7.6 ps at FF
   trace_pipeline.packer.accumulator_gate/ENA (ICGx1_ASAP7_75t_L) 1059.04 1071.57  -12.53 (VIOLATED)
   fifo_word[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1163.15 1172.17   -9.02 (VIOLATED)
   trace_pipeline.packer.accumulator[105]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1163.97 1169.54   -5.58 (VIOLATED)

1.0's final database, with its 14 swaps, had +8.8 ps at SS in sign-off, so the ECO cost about 21 ps here. The worst
path, read in OpenSTA on the stage's database and SPEF at SS, starts at the mclk reset synchronizer's last stage,
``main_reset_sync.release_stage[1]``, whose QN net ``event_queue.reset`` (5 loads, 15.8 fF, 161 ps slew) feeds the
reset buffers ahead of the packer's clock gate enables. The patch connects the three new gates that reset the switch
flip-flops to that same net, at the root of the reset's buffer tree, since the patcher takes the first net that
carries the function; the extra loads and wire slow the reset's path to the packer. A patch that takes the reset
from a buffered copy of it near the new cells would leave that root as it was; the patcher cannot choose so yet.

The ECO's setup swaps of that run (``flow/eco.tcl``, 1.0's margin of 5 ps) swapped 78 cells to SLVT and reported
setup at SS of +21.3 ps on the extracted wires, against 14 swaps in 1.0. That is far over the 10 resized cells that
the ECO's goals allow, and the cause is the patch's reset connection, so run eco-3 was stopped in its hold ECO and
the patch was changed instead.

The patcher now reads ``eco/prefer_nets.txt``: for a net that it would choose, a net of release 1.0 to take instead,
which it checks carries the same function on its random states, and it fails on a line that it never uses. Its one
line takes the reset for the switch flip-flops' gates from ``net5394``, the reset tree's branch driven by
``place5395``, 1.2 um from TRACE_ENABLE's flip-flop, with 295.2 ps of setup slack at SS in 1.0, where the root had
68.7 ps (OpenSTA on 1.0's final database and SPEF, a diagnostic script not committed). The patch stays at 29 cells
added, 3 removed and 11 pins reconnected, and its check on fresh patterns finds no changed endpoint. The option was
seen to fail on two bad inputs, ``tests/cases/eco/prefer_not_equivalent.txt`` (``FAIL preferred net: _04593_ does
not carry the function of event_queue.reset``) and ``tests/cases/eco/prefer_unused.txt`` (``FAIL preferred net
_02484_ was never taken: the patch takes no connection to _02484_``).

Run eco-4: the route with the changed patch
-------------------------------------------

Run eco-4 (8 threads, commit 8f3a381's flow, the same start) patched with the reset taken from ``net5394``: 29 cells
added, 3 removed, 57 nets changed and 151 that pass over the new cells, 208 nets rerouted. The detailed route went
1,979, 90, 37, 1, 1 and 0 violations in six passes, with 0 antenna violations, and the stage's timing on the
extracted wires, before any setup swap, was::

   setup at SS: worst 8.7 ps, total 0.0 ps
   hold: worst 20.1 ps at SS, 7.6 ps at FF

against 1.0's +8.8 ps at SS and +7.6 ps at FF in sign-off: the patch no longer takes the setup margin. These are
the flow's figures, not sign-off's.

The ECO stage then ran 1.0's setup ECO, which swapped no cell (setup +8.7 ps at SS over its 5 ps margin; mclk
insertion 321.4 ps and skew 61.9 ps at SS against 1.0's 321.1 and 61.6), and the hold ECO in scan shift, which
R11_HOLD_TRIGGER makes run below 10 ps: worst hold 7.6 ps, over the ECO's 3 ps margin, so repair added no buffer,
and the stage's incremental detailed route, with nothing to route and the routed nets' rules off, ended its first
pass with 0 violations. A route of the same kind with the rules on, on 1.0's own routed database, had reported 1,026
(the no-op route above); the two differ in database, so this points to the double-spacing rule as the cause
without being a controlled repeat.

The hold ECO in function did the same (worst hold 7.6 ps, no buffer, route clean after one pass), and the
finishing stage filled the block and wrote the GDS (0 stream errors). Its report (``make r11-gds``, run eco-4)::

   final: setup at SS: worst 8.7 ps, total 0.0 ps
   final: hold: worst 20.1 ps at SS, 7.6 ps at FF
   final: cells: 53871, 7013.4 um2, utilization 63.1% with macros
   final: hold buffers: 4393, 320.2 um2, 4.57% of cell area
   final: SLVT: 184 cells, 0.3% of cells
   final: mclk at SS: insertion 321.4 ps, skew 61.9 ps, mean 290.2 ps over 5628 flip-flops
   final: router violations: 0
   final: scan_en: worst slew 116.1 ps at SS

Against 1.0's final stage: 26 cells more (29 added, 3 removed), three more flip-flops on the mclk tree, insertion
and skew 0.3 ps higher. ``runs/eco-4.png`` is the finishing stage's picture of the filled layout. These are the
flow's figures; the sign-off command, the own checks and the views have not run on this build.

The sign-off command's frozen and goals checks alone (``signoff run signoff/ste_1_1.toml -D build=build/r11/ste
--only frozen,goals``, run eco-4's build)::

   PASS  frozen       6 of 6 items passed, 190 s
   FAIL  goals        4 of 7 items passed, 0 s
           fail nets_rerouted: 976 (at most 500)

with cells added 29, removed 3, resized 0 and moved 0. The two other goal items failed only because ``--only``
left out the groups that measure their figures. Nets rerouted is a miss against the goal set from the plan. It was
first put down to the router's later passes moving neighbours of the 208 nets taken off; run eco-5 below found
that reading wrong (741 of the 976 nets kept every shape and lost only their paths' rule). The goal stands as set.

Not run yet: the rest of the sign-off command on the ECO's configuration, the project's own checks and the views of release
1.1, and ``signoff run --release``.

Run eco-5: rules written back, and the equivalence check
---------------------------------------------------------

The 976 nets rerouted of run eco-4 were counted by the sign-off command from the DEF that it writes of the start
and the final database. A comparison of the two DEFs' NETS sections, and of every net's shapes read from both
databases (diagnostic scripts, not committed), found 945 nets changed, and 741 of them with every shape, point and via
as before: in each, every path that 1.0 had written with the net's non-default rule was now written ``TAPER``. These
are the 741 routed clock nets whose rule ``eco/crossing_wires.tcl`` takes off during the detailed route. The router
writes every net's wire again, and with the rule off it wrote no rule on any path; putting the rule back on the net
did not put it back on the paths. The other 204 are nets whose shapes did change: old nets among the 208 taken off
(the patch's and the crossing nets) and neighbours that the router moved.

``r11_release_rules`` now notes each released net's wire path by path with its rule (``r11_wire_ops``), and
``r11_restore_rules`` writes that wire back (``r11_encode_wire``) wherever the router left the net's shapes as they
were; a net whose shapes changed keeps the router's wire and is counted. Tried first on 1.0's final database: with
every released net's wire written again without rules, the DEF's NETS section differed from 1.0's in 738 nets; written
back, it was identical to 1.0's (same MD5). A wire's rectangle patches are read from the wire's data, since the
decoder's ``getRect`` takes output arguments that Tcl cannot pass.

Run eco-5 (8 threads, the same start and patch as eco-4, ``make r11``) routed in six passes (1,979, 92, 45, 1, 1
and 0 violations, against eco-4's 1,979, 90, 37, 1, 1 and 0; 206 nets without wires); ``r11_restore_rules`` reported 741 nets that kept their shapes, 737 written
back, none rerouted; in each hold ECO's route (no hold buffer in either mode, and no setup swap) 742 nets kept their
shapes and 738 were written back. The finishing
stage gave setup +8.8 ps at SS and hold +7.6 ps at FF. The sign-off command on its build (``signoff run
signoff/ste_1_1.toml -D build=build/r11/ste``, run eco-5):

   nets_rerouted 239 (goal at most 500: pass), cells added 29, removed 3, moved 0, resized 0
   setup +8.751 ps at SS, +253.3 ps at FF; hold +7.582 ps at FF in both modes, +18.8 ps (function) and
   +11.6 ps (shift) at SS
   FAIL  equiv   16 of 6506 registers' next states differ from the synthesised netlist:
                 trace_pipeline.packer.count_packet[4] to [19]
   FAIL  rtl     the same 16 registers differ from the RTL
   record        no rows for ste-1.1 yet

and every other check passed (lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, frozen,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals). The own checks and the views did not run: the make rule went on to them after the
sign-off command, and found the patcher's script already edited for the fix below, so that its patch stage failed.

The equivalence failure is the patcher's weakness noted before this run, met in fact. The 16 registers are the
packer's drop counter (``count_packet[19:4]``), whose next state adds the cancel of a dropped request. The patch
moved the loads of ``_29605_``, the 1.0 cancel, to the 1.1 cancel, but synthesis had also computed the cancel's
complement apart (``_29618_``, driven by ``_66746_``) into the counter's adder, and nothing moved that load. Random
patterns missed it: the 1.1 and 1.0 cancels differ in 22 of 16,384 of them, and the patcher's checks found no
changed endpoint after the patch.

Two changes to ``eco/patch_netlist.py``:

- Targeted patterns. The last 1,024 patterns of each set take, on the inputs of each keep point's two functions,
  values under which the two differ, drawn from sets of 65,536 random patterns and kept where they differ; the other
  inputs stay random. With them the patcher's ``--check`` of run eco-4's patch fails (the bad input
  ``tests/cases/eco/patch_eco4_drop_counter.json``, 10 of the drop counter's bits changed), where it had passed.
- Complements at keep points. Old nets that carry the complement of a keep point's old function take the complement
  of the new function: with the keep point's stated gate, its dual on the complement and the inverted term
  (``_29618_ or not cancel_allowed``), so that the complement's own cone stays in use; without a gate, an inverter.

The new patch: 31 cells added, 3 removed (the same three), 12 pins reconnected; the first compare now finds
``count_packet[7]`` changed as well, which ``eco/changed_endpoints.txt`` now lists. On a database with only this patch
applied and the three switch flip-flops' scan pins joined (a diagnostic script, not committed), ``signoff run
signoff/ste_1_1.toml --only equiv`` passed 6 of 6 items. The failing patch of run eco-4 and eco-5 had given the 16
registers above on the full run.

Run eco-6: the ECO with the new patch
-------------------------------------

Run eco-6 (8 threads, flow 076bd14, the same start) took the new patch (31 cells added, 3 removed, 12 pins
reconnected) through the route, the ECO and the finishing stage: 219 nets taken off (60 whose pins changed, 159 over
the new cells), 2,199, 65, 32 and 0 violations in four passes, no setup swap and no hold buffer, and the sign-off
command passed every check on its build, equiv and rtl included, with 240 nets rerouted. Its figures, verdicts and
picture (``runs/eco-6.png``) are in ``runs/release_1_1.rst``.
