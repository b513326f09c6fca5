# ste: coherence snoop trace encoder

`ste` watches the three coherence tap channels of one home-agent slice (snoop requests, snoop responses and
directory state changes), keeps the requests that its address and opcode matchers select, correlates responses and
directory changes with their requests through a table of 512 outstanding IDs, shortens line addresses through a
256-line cache, and packs the result into 64-bit trace words for the trace funnel. The mesh's 576-bit data ring
passes through it with exactly one register stage. It is implemented flat on ASAP7 with nine SRAM macros, a
1.06 GHz mesh clock (`mclk`), an 800 MHz trace clock (`tclk`), a 100 MHz debug clock (`dclk`) and full scan.

![Routed block: the macro row along the south edge, the ring column at mid-width](runs/route-11.png)

The picture is the routed and filled design of run route-11, the closing run: the nine macros along the south
edge, the address cache ways west of the FIFO and the correlation banks east of it, and the ring column at
mid-width.

## Status

Release 1.1 (the per-channel trace switches, a functional ECO on 1.0's database) is signed off on run eco-6's
build: SIGNOFF PASS in `signoff run signoff/ste_1_1.toml --release`, own checks and views passing (release 1.1
below, `runs/release_1_1.rst`). `make r11` from a clean checkout with an empty build folder (run eco-7, commit
e99dbe8) rebuilt 1.0 and the ECO to the same final DEF and gave the same verdicts (`runs/release_1_1_clean.rst`).
Release 1.0 stays signed off on route-11's build. The rest of this section is
release 1.0's.

Run route-11 (commit 32a14d1, on main as 3c2d4e5) is the closing run. Its sign-off passed every check of both
modes at SS, TT and FF: setup +8.8 ps at SS, hold +7.6 ps at FF in function and in scan shift, no pin over the slew
or capacitance limit, 0 routing violations, drc, lvs, IR drop and power
(`runs/route_10_11_closing.rst`). That run still printed `SIGNOFF FAIL`, on the two rows of `signoff/pending` under
which nothing failed any more, and the project's own checks failed on two faults of their own, fixed in 494a7f0.
`signoff/pending` is now removed, and release 1.0 below is signed off on route-11's build.

What changed since run route-6, the last full sign-off before:

- Hold in scan shift is repaired at global route after the clock gate balancing, the last change to any tree, with
  both modes and both corners in view, and the register bridge's crossings get 15 ps more margin there, which is
  what routing took from them in route-8. The hold ECO on the routed database runs when a mode misses hold; neither
  closing run needed it. The 23 endpoints that failed in route-6 are at least +13.7 ps at FF now
  (`runs/shift_hold_route_11.csv`).
- Placement builds a `scan_en` tree of 24-pin leaves, and the tree stage gives every clock gate its nearest leaf.
  Every `scan_en` net of route-11 is at most 115.9 ps at SS once routed, against 0.40 ns in route-6.
- Global route repairs setup to a 60 ps margin, the gap measured between its estimate and extraction, and slew to
  30% under the limit. Route-11's routed design met setup before the ECO (+0.8 ps), and the ECO's 14
  threshold-voltage swaps took it to +8.8 ps.
- The registers at the ring and tap ports are on the skew schedule by port group, 25 ps ahead of the mean, and all
  715 scheduled pins are within 20 ps of their plan at SS and FF.

Still open or weak:

- Global route's parasitic estimate is not corrected to match extraction; the 60 ps margin stands in for it, and
  route-11's gap was 59.3 ps, so the routed design met setup by 0.8 ps only.
- The hold ECO's incremental route has not run to its end on a routed database (route-8 stopped inside it, and the
  closing runs did not need it). In release 1.1's runs eco-4 to eco-6 it ran to its end in both modes on the
  patched database, with no buffer to place, and each route ended clean after one pass.
- Slew is 0.305 ns at FF against the 0.32 ns limit on logic nets.
- The 1.0 flow's shift stages read the shift constraints on the kit's clock gate Liberty, whose rising arc is
  blocked with `scan_en` at 1, so their port budgets were likely chosen against a register 18 ps early at SS
  (`runs/route_11_views.rst`). Sign-off, which times with the arc mended, passes.

The views for chip integration are built by `make views` and read back by `make check-views`. `doc/integration.rst`
is the user guide for the chip team.

## Release 1.0

Release 1.0 is commit 9cc7d22, signed off by the closing run route-11. Its release run took route-11's build into a
clean checkout of 9cc7d22 with an empty home and ran `make signoff` (the sign-off command in full, the project's own
checks, `make views` and `make check-views`) and then `signoff run signoff/ste.toml --release`
(`runs/release_1_0.rst`):

```
make signoff (exit 0):
SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
own checks: passed
check_views: [  71.6 s] VIEWS PASS: 0 of 23 checks failed

signoff run signoff/ste.toml --release (exit 0):
SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

To build the views for chip integration, run `make signoff` or `make views` and then `make check-views`: they go to
`build/ste/views/` (GDS, LEF abstract, Liberty in function at SS and FF, netlist with and without supply pins, SPEF
for SS and FF, and the SDC of both modes), and `doc/integration.rst` explains their use and limits.

What was not run for the release: the flow itself (the release run judged route-11's build, made from the same
stage inputs); the drc deck beyond the 36 of 162 windows that the command samples; an LVS deck, which the kit does
not have (the command traced metal to the cells' pins); the hold ECO's incremental route, which no run has needed
since route-8. The macros' timing, power and drop rest on their typical-only Liberty.

## Release 1.1

Release 1.1 adds per-channel trace switches to ``CONTROL`` (``REQUEST_OFF``, ``RESPONSE_OFF``, ``DIRECTORY_OFF``)
and reads ``0x02`` in ``ID``'s release field (interface specification, Selection and the register map). It is made
as a functional ECO on release 1.0's final routed database, and is signed off on run eco-6's build: the release
commit is a3e30ca, the flow that made the build is 076bd14's (with 8efa9f8's records), and `make r11` builds 1.0 when it is absent and then the ECO. Release 1.0's RTL, scripts and
`make signoff` stay as they are, and `eco/` holds the change:

- `eco/rtl.patch`, `eco/model.patch` and `eco/bench.patch`, which `make r11-src` applies to a copy in `build/r11/src`;
- `eco/patch_netlist.py`, which computes the netlist patch from the resynthesized RTL, with keep points
  (`eco/keep_points.txt`), patterns in which each keep point's two functions differ, and the plan's list of
  changed endpoints (`eco/changed_endpoints.txt`);
- `eco/release_1_1.mk`, `eco/r11_route.tcl`, `eco/r11_eco_hold.tcl` and `eco/crossing_wires.tcl`, the ECO's stages;
- `signoff/ste_1_1.toml`, the ECO's configuration with the same locked limits, a `[frozen]` table on 1.0's final
  database and goals on the ECO's figures, set from the plan before the ECO was run.

Verdicts on run eco-6's build (`runs/release_1_1.rst`):

```
signoff run signoff/ste_1_1.toml -D build=build/r11/ste --record:
SIGNOFF PASS ste-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
signoff run signoff/ste_1_1.toml -D build=build/r11/ste --release:
SIGNOFF PASS ste-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
make r11-own-checks: own checks: passed
make r11-views: check_views: VIEWS PASS: 0 of 27 checks failed
signoff run ... --release on a fresh clone of a3e30ca with eco-6's build, empty home:
SIGNOFF PASS ste-1.1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
.ci/run on a fresh clone of a3e30ca: ci: 8 passed, 0 failed (23 min 52 s)
```

The patch adds 31 cells (the three switch flip-flops, stitched into scan chain 3 after `TRACE_ENABLE`'s, and 28
gates), removes 3, and reconnects 12 pins; no cell of 1.0 moved or changed size, and no setup swap or hold buffer
was needed. Frozen passes (pins, pin order, outline, placement and clock tree), and the goals pass: cells added 31
(at most 60), removed 3 (3), moved 0 (0), resized 0 (10), nets rerouted 240 (500). Setup is +8.5 ps at SS
(1.0: +8.8 ps, the same path with no new cell on it), hold +7.1 ps at FF in both modes (1.0: +7.6 ps), every
other target as in 1.0 (table below).

What the ECO runs found (`runs/eco_1_1_route.rst`, runs eco-1 to eco-6):

- The detailed router did not converge on 1.0's routed database until the clock nets' double-spacing rule was taken
  off the nets that keep their wires, and the wires came off the nets that pass over the new cells. Taking the rule
  off made the router write those 741 nets' paths without it (`TAPER`), which the sign-off command counted as 976
  nets rerouted in run eco-4; the stages now write each such wire back with its rules (run eco-5: 239).
- Run eco-5's equivalence and rtl checks failed on the 16 drop counter registers: synthesis had computed the 1.0
  cancel's complement apart (`_29618_`), the patch left it feeding the counter, and random patterns never made the
  two cancels differ where it showed. The patcher now adds patterns in which each keep point's functions differ
  (with them it rejects the old patch, `tests/cases/eco/patch_eco4_drop_counter.json`), and gives complement nets
  at a keep point the new function's complement. Run eco-6's patch passes equiv and rtl.
- The route and ECO stamps held every `R11_` make variable, among them the list of copied sources, so that committing
  a test case made make route again; they now hold only the settings that the stages read. Run eco-6's two stamps
  were written anew with that list by hand, since no stage input had changed in content.

Outside `eco/`, this release changed only `model/gen_cases.py`'s case check, which now leaves the folders under
`tests/cases` (the patcher's bad inputs) alone; no stage or sign-off of 1.0 reads it. `make signoff` of 1.0 in the
same session, on the rebuild of 1.0, built nothing but the GDS and gave SIGNOFF PASS with route-11's figures
(setup +8.8 ps at SS, hold +7.6 ps at FF, 53,845 cells), own checks and views passing.

What was not run for release 1.1: the drc deck beyond the windows that the command samples. The release runs
judged eco-6's build; run eco-7 then ran `make r11` from a clean checkout of e99dbe8 with an empty build folder
(`runs/release_1_1_clean.rst`): it rebuilt 1.0 and the ECO to a final DEF that is the same file as eco-6's, and gave SIGNOFF PASS
(30 checks, the lock included), own checks passed and VIEWS PASS (0 of 27 failed), with every sign-off figure equal
to eco-6's, in 6 h 2 min on 8 threads. CI applies the patches and runs the lock, design and bench
groups of the ECO's configuration. The patcher's proof is the sign-off
command's equivalence check; its own compare is simulation, now with targeted patterns.

Findings of the release 1.0 review:

1. The hand-off `ste_shift.sdc` read flat gave -7.4 ps of hold at `ring_in[6]` at SS where sign-off gives +10.9 ps.
   Sign-off's figure is right: the view was resolved on the kit's clock gate Liberty, which passes no rising edge
   with `scan_en` at 1. The views are now resolved and read back on a copy with that arc mended (+10.7 ps SS,
   +8.4 ps FF at `ring_in[6]` on route-11's build), and the views check fails on a negative slack of either
   mode's hand-off SDC read flat, seen to fail on 1.0's file (`runs/route_11_views.rst`, `doc/integration.rst`).
2. Setup at FF in route-11 is +252.0 ps (sign-off report, `setup_slack_func_FF_ns`), not +302.6 ps; the README and
   the closing record are corrected.
3. The rebuild of 1.0 from an empty build folder reproduced route-11 exactly (`runs/rebuild_1_0.rst`).

## RTL freeze

The RTL is frozen at commit f5187a9. Its last change came from the sign-off rtl check of run route-2, which found
flip-flops that synthesis had merged or folded. From here on an RTL change needs a reason from a report, a review
or a failing test. At the freeze, the 53% starting utilization gives a die of 178.20 x 89.10 um (core 173.88 x
84.78 um, 52.5% of it filled by the synthesized cells and macros), from the floorplan of run route-4.

## Targets and measured results

Figures marked route-11 come from the sign-off command's report or the project's own checks on run route-11 (RTL
f5187a9, flow 32a14d1, `runs/route_10_11_closing.rst`); the own checks of route-11's build are those of the
release run (`runs/release_1_0.rst`). Figures marked route-4 come from that run at the RTL freeze.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk at SS (0.63 V, 100 C) | 943 ps, setup slack >= 0 | +8.8 ps in function at SS (+0.8 ps routed, before 14 SLVT swaps by the ECO); +211.9 ps at TT, +252.0 ps at FF | route-11, 32a14d1 |
| hold at SS, TT and FF | >= 0 | function: +17.8 ps SS, +12.7 ps TT, +7.6 ps FF; shift: +10.9 ps SS, +10.0 ps TT, +7.6 ps FF | route-11, 32a14d1 |
| setup uncertainty, hold uncertainty, OCV | 3% of each period, 8 ps, 5% (10% on SRAMs) | in both modes' SDC; sign-off sdc, constrained and corners checks pass | route-11, 32a14d1 |
| throughput | >= 1.0 event per mclk cycle, no drops | 1.0000, zero drops over 20,480 cycles, also on the final netlist (gatesim) | bench `workload`, route-11 |
| ring | exactly one mclk register stage | one register, checked by the bench | bench, 132a89f |
| SLVT share | <= 28% of cells | 0.3% (184 cells) | route-11, 32a14d1 |
| mclk insertion, skew (unscheduled flops) | <= 350 ps, <= 80 ps | 321.1 ps, 61.6 ps at SS; 186.0 ps, 35.0 ps at FF | route-11, `scripts/clock_report.tcl` |
| skew schedule | offsets <= 150 ps, achieved within 20 ps at SS and FF | 715 pins: 16 macro clock pins at offset 0 within 12.7 ps (SS) and 6.5 ps (FF); 699 port registers at -25 ps within 17.2 ps and 10.6 ps | route-11, `runs/skew_schedule_achieved.csv` |
| hold buffers and delay cells | < 8% of cell area | 4.57% (4,393 cells, 320.2 um2) | route-11, 32a14d1 |
| static IR drop | <= 2.5% per rail | 1.93% VDD, 1.98% VSS at the integration notes' feed points | route-11, 32a14d1 |
| clock slew | <= 60 ps | 42.8 ps at TT | route-11, 32a14d1 |
| electrical | slew, capacitance, port buffers | 0 pins over; worst slew 0.305 ns (limit 0.32), capacitance 15.4 fF (limit 23.04); every port buffered | route-11, 32a14d1 |
| RTL against netlist | every register proved | rtl and equiv pass | route-11, 32a14d1 |
| starting utilization, outline | 53%, 2:1; die at most 15,878 um2 (goal) | 52.5%, 178.20 x 89.10 um die (15,877.6 um2), goal check passes | route-4 at freeze; route-11 |
| placed instances (estimate) | about 49,000 | 53,845 cells after the tree and repairs (7,010.4 um2) | route-11, 32a14d1 |
| testbench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100% lines, 97.9% branches, 29 of 30 and 19 of 20; neither survivor changes a port (plan, Verification) | route-11, 32a14d1 |
| scan chains | 14 mclk, 1 tclk, 1 dclk, flushed by simulation | 16 chains: mclk 451 or 452 flops, tclk 84, dclk 85; shift simulation of the final netlist passes | route-11 |
| detailed routing, DRC, LVS | no violations | 0 router violations; sign-off routing, drc and lvs pass | route-11, 32a14d1 |
| power | reported | 82.3 mW at TT with the workload's activity | route-11, 32a14d1 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, in `make signoff` and in `signoff run --release`; own checks and views check pass | release run of 9cc7d22 on route-11's build |

Release 1.1, from the sign-off command's report (`signoff run signoff/ste_1_1.toml`, run eco-6's build, flow 076bd14)
and the own checks on the same build; every other row of the table above holds as for 1.0:

| target | specification | measured, release 1.1 | run |
|---|---|---|---|
| mclk at SS | 943 ps, setup slack >= 0 | +8.5 ps at SS (no swap), +211.5 ps at TT, +253.2 ps at FF | eco-6 |
| hold at SS, TT and FF | >= 0 | function: +18.5 ps SS, +12.7 ps TT, +7.1 ps FF; shift: +11.9 ps SS, +9.8 ps TT, +7.1 ps FF | eco-6 |
| SLVT share | <= 28% | 0.3% (184 cells) | eco-6 |
| mclk insertion, skew | <= 350 ps, <= 80 ps | 321.4 ps, 61.8 ps at SS; 186.2 ps, 35.2 ps at FF | eco-6, `scripts/clock_report.tcl` |
| skew schedule | within 20 ps at SS and FF | 715 pins: macros within 13.0 ps (SS) and 6.6 ps (FF), port registers within 17.1 and 10.5 ps | eco-6, `runs/skew_schedule_achieved_1_1.csv` |
| hold buffers and delay cells | < 8% of cell area | 4.52% (4,393 cells; own check, the flow's report gives 4.57%) | eco-6 |
| static IR drop | <= 2.5% | 1.98% | eco-6 |
| RTL against netlist | every register proved | rtl and equiv pass | eco-6 |
| scan chains | flushed by simulation | 16 chains, 6,490 flip-flops (chain 3: 454); shift simulation passes | eco-6 |
| routing, DRC, LVS | no violations | 0 router violations; sign-off routing, drc and lvs pass | eco-6 |
| ECO goals | from the plan | 31 cells added, 3 removed, 0 moved, 0 resized, 240 nets rerouted; all within their goals | eco-6 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--release`; `make r11` from a clean checkout: SIGNOFF PASS, 30 checks, own checks and views pass, every figure as eco-6's | eco-6; eco-7, e99dbe8 |

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification and implementation plan: structure, clocks, floorplan, grid, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, packet formats, drop rules, each reset alone |
| [doc/integration.rst](doc/integration.rst) | what the chip top provides and gets |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [runs/](runs/) | the table of implementation runs and a record of each run that decided something |

## Test

```
make ci
```

runs the model's unit tests, checks that the generated bench cases are current, runs `signoff run
signoff/ste.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation in Icarus, the flow
through global placement with its checks, the floorplan rules, and `signoff run --early` on the placed database.
`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole sign-off and then
`scripts/own_checks.py`, which runs the project's own checks of the targets that sign-off does not measure (SLVT
share, hold cells, utilization at placement, mclk insertion and skew, the skew schedule, scan chains and their
shift simulation, the four-state simulation, the floorplan rules) and fails on any miss that `signoff/pending`
does not list, and then `make check-views`. From an empty build folder, route-10 took 2 h 52 min on 8 threads
beside another run, 2 h 9 min of it in detailed routing.

`make views` builds the views for chip integration from the final database into `build/ste/views/`: the GDS, an
abstract LEF, timing models in function at SS and FF, the netlist with and without supply pins, the SPEF, and
the constraints of both modes resolved to plain SDC. `make check-views` reads each back (`scripts/check_views.py`),
and `make worst-paths` writes the worst setup and hold paths of both modes. `doc/integration.rst` explains their
use.

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
