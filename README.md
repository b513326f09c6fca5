# ste: coherence snoop trace encoder

`ste` watches the three coherence tap channels of one home-agent slice (snoop requests, snoop responses and
directory state changes), keeps the requests that its address and opcode matchers select, correlates responses and
directory changes with their requests through a table of 512 outstanding IDs, shortens line addresses through a
256-line cache, and packs the result into 64-bit trace words for the trace funnel. The mesh's 576-bit data ring
passes through it with exactly one register stage. It is implemented flat on ASAP7 with nine SRAM macros, a
1.06 GHz mesh clock (`mclk`), an 800 MHz trace clock (`tclk`), a 100 MHz debug clock (`dclk`) and full scan.

![Routed block: the macro row along the south edge, the ring column at mid-width](runs/route-6.png)

The picture is the routed and filled design of run route-6: the nine macros along the south edge, the address
cache ways west of the FIFO and the correlation banks east of it, and the ring column at mid-width.

The block is **not signed off**, and release 1.0 has not been made. Run route-6 (flow 2d452af) is the last full
sign-off: `SIGNOFF FAIL` with 27 checks passed, failing on hold in scan shift and on slew at the `scan_en` nets
(`runs/route_6_make_signoff.rst`). Run route-8 carries the fixes of both causes. It went through detailed routing
(0 violations) and the setup ECO, and its hold ECO in scan shift was still routing, on the flow of commit c082702, when
the session ended, so it has no sign-off report (`runs/route_8_make_signoff.rst`):

- Placement now builds a `scan_en` tree of 24-pin leaves, and the tree stage gives every clock gate its nearest
  leaf. Once routed, every `scan_en` net of route-8 is at most 0.105 ns, against 0.40 ns in route-6.
- Hold in scan shift is repaired at global route after the clock gate balancing, the last change to any tree, and
  again by a hold ECO on the routed database. Routing still took the register bridge's capture paths from +10.0 ps
  to -1.8 ps at FF on 11 endpoints, so route-8's ECO adds 11 hold buffers. Its detailed route stopped twice on
  two pins without an access point (DRT-1231). The retry took those nets' wires off and got past them, but its
  first pass ended with 1,387 violations after 33 minutes, and the second was running when the session ended.
- Route-8's routed parasitics show a new slew miss that global route's estimate did not: 81 pins over 0.32 ns on 7
  nets (worst 0.369 ns), among them the packer's select nets. Commit 211d2d6 holds slew 30% under the limit in the
  repair after global route; it was tried to global route only (grt-11), so head of main differs from route-8's
  flow in that repair.
- Setup fell 42.7 ps from global route to extraction (55.7 ps in route-6), and 125 threshold-voltage swaps brought
  it to +7.9 ps. Global route's estimate was read against extraction and found 36.5 ps optimistic on average at the
  worst endpoints. It is not corrected yet, and global route repairs to a 30 ps margin instead.
- The registers at the ring and tap ports are on the skew schedule by port group. Their planned arrivals have not
  been checked on a routed database yet.

The views for chip integration are built by `make views` and read back by `make check-views`, which passed 23
of 23 checks on route-6's final database. `doc/integration.rst` is the user guide for the chip team.

## RTL freeze

The RTL is frozen at commit f5187a9. Its last change came from the sign-off rtl check of run route-2, which found
flip-flops that synthesis had merged or folded. From here on an RTL change needs a reason from a report, a review
or a failing test. At the freeze, the 53% starting utilization gives a die of 178.20 x 89.10 um (core 173.88 x
84.78 um, 52.5% of it filled by the synthesized cells and macros), from the floorplan of run route-4.

## Targets and measured results

The table gives the last full sign-off. Route-8's figures so far come from the flow's own reports and are in its
record. Figures marked route-6 come from the sign-off command's report or the project's own checks on that run (RTL
f5187a9, flow 2d452af, tree from run route-5). Figures marked route-5 come from that clean checkout of 4b1c8c6.

| target | specification | measured | run, commit |
|---|---|---|---|
| mclk at SS (0.63 V, 100 C) | 943 ps, setup slack >= 0 | +6.3 ps in function at SS (sign-off), after 69 SLVT swaps by the ECO | route-6 |
| hold at SS, TT and FF | >= 0 | +3.0 ps at FF in function; **missed** in shift: -2.8 ps at SS, -5.9 ps at FF on 21 endpoints | route-6 |
| setup uncertainty, hold uncertainty, OCV | 3% of each period, 8 ps, 5% (10% on SRAMs) | in both modes' SDC; sign-off sdc, constrained and corners checks pass | route-6 |
| throughput | >= 1.0 event per mclk cycle, no drops | 1.0000, zero drops over 20,480 cycles, also on the final netlist (gatesim) | bench `workload`, route-6 |
| ring | exactly one mclk register stage | one register, checked by the bench | bench, 132a89f |
| SLVT share | <= 28% of cells | 0.4% | route-6 |
| mclk insertion, skew (unscheduled flops) | <= 350 ps, <= 80 ps | 318.7 ps, 64.5 ps at SS (37.7 ps at FF) | route-6, `scripts/clock_report.tcl` |
| skew schedule | offsets <= 150 ps, achieved within 20 ps at SS and FF | all 16 macro clock pins planned at offset 0, achieved within 13.6 ps at SS and 10.1 ps at FF | route-6, `runs/skew_schedule_achieved.csv` |
| hold buffers and delay cells | < 8% of cell area | 4.12% | route-6 |
| static IR drop | <= 2.5% per rail | 1.98% on the worse rail at the integration notes' feed points | route-6 |
| clock slew | <= 60 ps | 26.1 ps | route-6 |
| electrical | slew, capacitance, port buffers | capacitance passes; **missed**: 92 pins over the slew limit on `scan_en` nets | route-6 |
| RTL against netlist | every register proved | rtl and equiv pass | route-6 |
| starting utilization, outline | 53%, 2:1; die at most 15,878 um2 (goal) | 52.5%, 178.20 x 89.10 um die (15,877.6 um2) at freeze, the same in route-6 and route-8 | route-4, route-8 |
| placed instances (estimate) | about 49,000 | 52,891 after the tree and repair, 49,058 before the tree | route-6; place-5 |
| testbench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100% lines, 98% branches, 29 of 30 and 19 of 20; neither survivor changes a port (plan, Verification) | route-6 |
| scan chains | 14 mclk, 1 tclk, 1 dclk, flushed by simulation | 16 chains, mclk chains 451 or 452 flops, shift simulation of the final netlist passes | route-6 |
| detailed routing, DRC, LVS | no violations | 0 router violations, sign-off routing, drc and lvs pass (route-5 had 5 routing markers at one place) | route-6 |
| power | reported | 82.2 mW with the workload's activity, 65 mW of it the macros' Liberty power | route-6 |
| sign-off | SIGNOFF PASS | **not met**: SIGNOFF FAIL on slack (shift hold) and electrical (slew), listed in `signoff/pending` | route-6 |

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
does not list, and then `make check-views`. A run takes about three and three quarter hours on 8 threads beside
another run.

`make views` builds the views for chip integration from the final database into `build/ste/views/`: the GDS, an
abstract LEF, timing models in function at SS and FF, the netlist with and without supply pins, the SPEF, and
the constraints of both modes resolved to plain SDC. `make check-views` reads each back (`scripts/check_views.py`),
and `make worst-paths` writes the worst setup and hold paths of both modes. `doc/integration.rst` explains their
use.

Required tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
