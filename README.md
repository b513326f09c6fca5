# ste: coherence snoop trace encoder

`ste` watches the three coherence tap channels of one home-agent slice (snoop requests, snoop responses and
directory state changes), keeps the requests that its address and opcode matchers select, correlates responses and
directory changes with their requests through a table of 512 outstanding IDs, shortens line addresses through a
256-line cache, and packs the result into 64-bit trace words for the trace funnel. The mesh's 576-bit data ring
passes through it with exactly one register stage. It is implemented flat on ASAP7 with nine SRAM macros, a
1.06 GHz mesh clock (`mclk`), an 800 MHz trace clock (`tclk`), a 100 MHz debug clock (`dclk`) and full scan.

![Routed block: the macro row along the south edge, the ring column at mid-width](runs/r12-12.png)

The picture is the routed design of run r12-12, release 1.2's build: the nine macros along the south edge, the
address cache ways west of the FIFO and the correlation banks east of it, and the ring column at mid-width.

## Status

| release | what it is | release commit | build | sign-off |
|---|---|---|---|---|
| 1.0 | the block as specified | 9cc7d22 | route-11 (RTL f5187a9, flow 32a14d1), `runs/release_1_0.rst` | SIGNOFF PASS ste: 29 passed |
| 1.1 | 1.0 with per-channel trace switches in `CONTROL`, a functional ECO on 1.0's routed database (`eco/`) | a3e30ca | eco-6; eco-7 rebuilt it with `make r11` from a clean checkout of e99dbe8 (`runs/release_1_1.rst`, `runs/release_1_1_clean.rst`) | SIGNOFF PASS ste-1.1: 30 passed |
| 1.2, **the release for integration** | 1.1's function with the trace FIFO and the reset crossings mended, built anew in 1.0's outline (`make r12`) | d474667 | r12-12 (`runs/r12_11.rst`) | SIGNOFF PASS ste-1.2: 29 passed, with `--release` at d474667 |
| 2.0, not released | the 1.2 GHz speed grade (`mclk` at 833 ps) of 1.1's sources (`make grade-1200`) | none | g12-5 (`runs/g12_5.rst`), not a clean-checkout build | SIGNOFF PASS ste-2.0 with `--release` at 7cf0254 |

The release 1.0 and 1.1 runs on a clean checkout printed these lines (1.0 in `make signoff`, 1.1 in `make r11`):

```
SIGNOFF PASS ste: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
own checks: passed
check_views: [  71.6 s] VIEWS PASS: 0 of 23 checks failed
SIGNOFF PASS ste-1.1: 30 passed; not applicable: antenna, rebuilt, levels, faults
own checks: passed
check_views: VIEWS PASS: 0 of 27 checks failed
```

### Release 1.2

Release 1.2 is 1.1's sources with `crossing/rtl.patch` (plan, sections Trace FIFO, Register bridge, Resets and
Release 1.2). It mends four faults of 1.0 and 1.1, which are listed under "Open or weak in 1.0 and 1.1" below:

- The trace FIFO's full and empty flags come from Gray counts passed through two-flop synchronizers, so every path
  through a flag is a timed register path.
- Both FIFO pointers are cleared by a four-phase handshake, whose read side acknowledges only out of its own reset,
  so tclk sees `mrst_n` only through it.
- mclk takes `trst_n`, and dclk `mrst_n`, through a reset synchronizer and a two-flop synchronizer of its own clock.
- After its own reset the register bridge's mclk side starts no access until it has seen dclk's view of the reset
  rise and fall, so an access that dclk acknowledged before it saw the reset is not performed again.

The tests that show each mend fail without it and pass on 1.2's sources (all in `make r12-ci`): `make
r12-reset-crossings` (0 failures over 7,889 inputs; `-1-1` lists 1,291 on 1.1's netlist), `make r12-fifo-stress`
with `make r12-fifo-restart-bad`, `make r12-reset-edges` with `-bad`, and `make r12-bridge-reset` (1,360 writes
across `mrst_n` pulses of 1 to 50 ns) with `-bad` (284 errors with 1.1's bridge) and `-mutant`. The locked bench (17
of 17 runs), coverage and mutants pass on the sources.

The release commit is d474667, and the build is run r12-12's (`runs/r12_11.rst`): run r12-11, `make r12` at efea49e
from an empty build folder, made every stage to detailed route, and run r12-12, `make r12` at f9f7130, which sets
1.2's hold ECO to an 8 ps margin and a 2 ps trigger, made the ECO stage and all after it, with the earlier stages'
stamps unchanged. `make r12` printed the first three lines below; `signoff run signoff/ste_1_2.toml -D
build=build/r12/ste --record` then wrote 1.2's row of `runs/signoff.csv`, and at the release commit d474667 `signoff
run signoff/ste_1_2.toml -D build=build/r12/ste --release` on the same build printed the last line:

```
SIGNOFF FAIL ste-1.2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
own checks: passed, 1 open
check_views: [  85.7 s] VIEWS PASS: 0 of 27 checks failed
SIGNOFF PASS ste-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The record item failed inside `make r12` only because 1.2's row of `runs/signoff.csv` was then r12-9's, of the
sources before the bridge mend (228 excepted endpoints against 226, setup +35.8 ps against +16.0 ps). The crossings
item judged 110 crossings, among them the bridge mend's from dclk into mclk
(`synchroniser/main_reset_debug_sync.data_out`). The open own target is the skew schedule (below, and in
`signoff/pending-1.2`). The FIFO's full-flag paths are +92.2 ps or more at SS on the final database, and the mclk
paths from the `trst_n` copy +82.5 ps (`make r12-flag-paths`). 1.2 needs none of 1.1's netlist ECO scripts
(`eco/`, besides its source patches); they stay in the tree, outside 1.2's build and CI, and run with `make r11`
(eco-7 ran them at e99dbe8).

### Release 2.0

Release 2.0 builds 1.1's sources anew for `mclk` at 833 ps in 1.0's outline (`grade/`, `signoff/ste_1200.toml`,
plan and review in `doc/plan.rst` and `doc/design_review.rst`). Run g12-5's build, routed to GDS with 0 violations,
passed `signoff run signoff/ste_1200.toml --release` at 7cf0254 (`SIGNOFF PASS ste-2.0: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults`; own checks passed; views 0 of 27 failed). The lock item is not
applicable there because the build's clone had no lock beside it; CI compares the lock. 2.0 is released once `make
grade-1200` on a clean checkout of the release commit repeats g12-5; g12-6 (`runs/g12_6.rst`, a fresh clone of
f4178b4) routed to a report equal to g12-5's line for line and stopped in the shift-mode hold ECO. The earlier grade
runs g12-1 to g12-4 are recorded in `runs/g12_1.rst` to `runs/g12_4.rst`.

### Open or weak

In 1.2 (r12-12):

- Skew schedule missed, open in `signoff/pending-1.2`: 39 of the 576 ring registers arrive 22.0 to 23.8 ps after
  1.2's plan at SS (11.9 to 13.1 ps at FF); the other 676 scheduled pins meet it. The plan
  (`crossing/skew_schedule.csv`) sets the port groups at run r12-3's achieved group means, and the stages aim the
  tree only at the macros' rows, so the port groups follow the tree (mean 302.7 ps at SS against r12-3's 301.0).
- The build was made by two runs: r12-11 from an empty build folder at efea49e to detailed route, and r12-12 at
  f9f7130 from the ECO stage on, with the earlier stamps unchanged. No single `make r12` from an empty folder at
  the release commit has run.
- The sign-off command counts scan shift's input budgets from a reference register's early, derated clock arrival,
  about 5 ps before the figure that the flow's timer uses. 1.2's hold ECO covers it with an 8 ps margin and a 2 ps
  trigger (`crossing/release_1_2.mk`); the flow's stages before the ECO still read the flow's figure, and sign-off's
  worst shift hold is +3.6 ps at FF (`ring_in[185]`).
- The register bridge mend assumes that mclk leaves reset before dclk's view of the reset ends, which holds at the
  specified clocks; the bridge bench runs the specified periods only, and at its fixed clock phases few
  synchronizer inputs change within the late-resolving model's 100 ps window, so that model adds little there.
- The flow's repairs before routing read only the functional constraints, in which the scan-out nets are constant,
  so such a net is mended only after routing, by the slew ECO (`crossing/eco_slew.tcl`), at the cost of an ECO
  route over the whole block (about 1 h in r12-12). `crossing/eco_slew.tcl` repeats 7 to 11 lines of
  `flow/eco_hold.tcl`, whose flow files stay as release 1.0 ran them.
- The function hold ECO reads the setup ECO's parasitics, which predate the shift ECO's buffers; sign-off reads the
  final extraction.
- The reset edges bench checks the edges of synchronizers that resolve on time; the figures where one resolves a
  clock late come from the RTL's structure and are not simulated.
- One mutant of the FIFO's clear, "write pointer cleared at once on an mclk reset", survives `make
  r12-fifo-stress`: no test separates it from the design.
- Two of the sign-off command's 20 control mutants survive the locked bench on 1.2's sources (18 of 20, against its
  70% bar). Mutant 103 inverts the clear of the bridge's `request_stale`; the bridge bench fails on it (`make
  r12-bridge-reset-mutant`: 284 errors in 1,360 trials). Mutant 96 drops `issue_valid` and the request kind from
  address cache way 0's read enable, so that way reads whenever `issue_selected` is 1, also in cycles without a valid
  request; no test has been run against it, and whether any sequence makes it visible at the ports was not worked out.
- The tree stage did not repeat byte for byte between two builds of the same inputs (hold at FF 0.2 against 0.0 ps
  at that stage, `runs/r12_3.rst`), while r12-11 repeated r12-10's stage reports to global route.
- Detailed route took 1 h 13 min in r12-11 and 3 h 8 min in r12-6 with nearly the same violations per pass on 14
  threads; the cause of the difference, likely the host, is not confirmed.

In 2.0 (g12-5):

- No clean-checkout `make grade-1200` of the release commit has run to its end.
- 2.0 builds 1.1's sources and so keeps the four faults of 1.0 and 1.1 below; it takes `crossing/rtl.patch` when its
  work resumes.
- The grade's global route script gained two parasitic estimates ahead of its repairs after g12-5 (d71f3b1); no
  grade run has used them yet.
- Port skew at sign-off was 41.5 ps against a window of 41.65 ps, and clock slew 58.8 ps against 60 ps.
- The bench runs mclk at 943 ps (the locked cases), so the 833 ps clock ratios are not simulated and the power's
  activity is the slower rate's (83.84 mW; about 93 mW scaled to 833 ps, an estimate).
- The hold ECO's incremental route stopped twice on DRT-1231 (a pin without access point) before its third attempt
  routed.
- Global route's corrected estimate reads clock arrivals about 12 ps late (mean 310.2 ps against 297.5 ps routed).
- The table macros' routed clocks arrive 1 to 6 ps before the flip-flops' mean, where the plan has no early launch.
- `make stamps-unchanged` was not run after g12-3 (no 1.0 or 1.1 build on this machine); 1.0's and 1.1's 29 stamp
  commands are the same text as at 07c4dd8, where it passed, and no file they read changed (`runs/g12_5.rst`).

In 1.0 and 1.1:

- Four faults of the trace FIFO and the reset crossings, mended in release 1.2 (plan, section Release 1.2):
  1. An mclk reset asserted near a tclk edge can make the trace port offer the taken word again, or a mixed word,
     or leave `trace_valid` metastable: the reset's assertion reaches `offered`, `buffer_valid` and the output gate
     of `trace_data` as data between tclk edges.
  2. `trst_n` reaches the packer's drop count and the counters in mclk, and `mrst_n` the register bridge's gates in
     dclk, as data between edges, so a count can load a mixed sum and the bridge can acknowledge with stale data or
     perform an access twice. `make r12-reset-crossings-1-1` lists 1,291 such inputs of 1.1's netlist.
  3. After a short `mrst_n` the register port can acknowledge a write that mclk performed before the reset and that
     mclk then performs again (`make r12-bridge-reset-bad`).
  4. The FIFO's full and empty flags are set through asynchronous sets from the pointer comparison, and the path
     from that set into the packer and the memory's write (and on tclk into the read side) is timed by nothing: the
     constraints bound only the paths into the set pins, and the timer leaves the preset and clear arcs off. Its
     slack was never measured; the crossings row of the table lists it as a miss of 1.0 and 1.1.
- The drc deck ran on 36 of the die's 162 windows only, and the kit has no LVS deck.
- The macros' Liberty is typical only, so paths through a macro, power and IR drop are estimates.
- Global route's parasitic estimate is left uncorrected in 1.0's flow, with a 60 ps setup margin in its place.
  Route-11's gap was 59.3 ps, so its routed design met setup by 0.8 ps only.
- Slew is 0.305 ns at FF on logic nets, against the 0.32 ns limit.
- 1.0's shift stages resolved their budgets on the kit's unmended clock gate Liberty (`runs/route_11_views.rst`).
- Eco-6's route and ECO stamps were rewritten by hand after the stamp fix; eco-7 shows `make r11` end to end without
  that.

## Targets and measured results

Figures are from the sign-off report and own checks of the column's build unless a cell names another run (in full
in `runs/release_1_0.rst`, `runs/release_1_1.rst` and `runs/r12_11.rst`). The 1.2 column gives run r12-12's build
(sign-off and own checks inside `make r12` at f9f7130, the release run at d474667); the figures of the earlier 1.2
builds r12-3, r12-9 and r12-11 are in their run records. The 2.0 column gives the grade's target where it differs,
and the figures of run g12-5, the grade's best routed build so far (`runs/g12_5.rst`), which is not a release.

| target | specification | 1.0, route-11 | 1.1, eco-6 | 1.2, r12-12 | 2.0 |
|---|---|---|---|---|---|
| mclk setup at SS (0.63 V, 100 C) | 943 ps, slack >= 0 | +8.8 ps (+0.8 ps routed, before 14 SLVT swaps) | +8.5 ps, no swap | +35.8 ps, no swap | 833 ps: +35.3 ps (g12-5, no swap) |
| hold, both modes | >= 0 | +7.6 ps at FF | +7.1 ps at FF | +3.6 ps at FF (shift), +7.8 ps at FF (function) | +2.8 ps at FF (g12-5) |
| uncertainty, OCV | setup 3%, hold 8 ps, OCV 5% (10% on SRAMs) | in the SDC, checks pass | as 1.0 | in the SDC, checks pass | in the SDC, checks pass (g12-5) |
| crossings | one mclk period, 943 ps | sign-off's check passes; the FIFO flags' set paths into the packer and the read side are timed by nothing: missed, slack not measured | as 1.0: missed | checks pass, 110 crossings, the bridge mend's among them; FIFO flags are register paths, +92.2 ps | 833 ps: checks pass (g12-5) |
| throughput | 1 event per mclk cycle | 1.0000, no drops, RTL and netlist | as 1.0 | 1.0000, RTL and netlist | 1.0000 at 943 ps, RTL and netlist (g12-5) |
| ring | one mclk register stage | one, checked by the bench (132a89f) | as 1.0 | one, checked by the bench | one, checked by the bench (g12-5) |
| SLVT share | <= 28% of logic cells | 0.34% (184 of 53,845) | 0.34% (184 of 53,873) | 0.52% (287 of 54,838) | 1.18% of logic cells (652 of 55,414, g12-5) |
| mclk insertion, skew | <= 350 ps, <= 80 ps | 321.1 ps, 61.6 ps at SS | 321.4 ps, 61.8 ps at SS | 331.6 ps, 59.0 ps at SS | 327.1 ps, 62.4 ps at SS (g12-5) |
| skew schedule (715 pins) | <= 150 ps, achieved within 20 ps at SS and FF | within 17.2 ps (SS), 10.6 ps (FF) | within 17.1 ps, 10.5 ps | 39 ring registers 22.0 to 23.8 ps late at SS, the rest within 20 ps: missed, open | within 16.5 ps (SS), 11.7 ps (FF) (g12-5) |
| hold buffers and delay cells | < 8% of cell area | 4.57% (4,393 cells) | 4.57% (4,393 cells) | 5.04% (4,924 cells) | 5.38% (5,295 cells, g12-5) |
| static IR drop | <= 2.5% per rail, 1.5 mW per macro | 1.93% VDD, 1.98% VSS | 1.98% | 1.93% VDD, 2.11% VSS | 1.7 mW per macro: 2.05% (g12-5) |
| clock slew | <= 60 ps | 42.8 ps at TT | as 1.0 | 50.7 ps at TT | 58.8 ps at TT (g12-5; g12-1 missed with 80.6) |
| slew, capacitance | 0.32 ns, 23.04 fF | 0 pins over (0.305 ns, 15.4 fF) | as 1.0 | 0 pins over (0.296 ns at SS, 15.0 fF) | electrical checks pass (g12-5) |
| RTL against netlist | every register proved | rtl and equiv pass | rtl and equiv pass | rtl and equiv pass | rtl and equiv pass (g12-5) |
| utilization, outline | 53% at start, 2:1, die <= 15,878 um2 | 52.5% (route-4), 178.20 x 89.10 um | as 1.0 | 1.0's outline and pins (pin check) | 1.0's outline and pins (pin check, g12-5) |
| placed instances (estimate) | about 49,000 | 53,845 cells | 53,873 cells | 54,838 cells | 55,414 cells (g12-5) |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% of mutants | pass, 100%, 97.9%, 29 of 30, 19 of 20 | as 1.0 | pass, 100%, 98.1%, 29 of 30, 18 of 20 | pass (g12-5) |
| scan chains | 16, flushed by simulation | 16, shift simulation passes | 16, 6,490 flip-flops, passes | 16, 6,528 flip-flops, passes | 16, 6,490 flip-flops, passes (g12-5) |
| routing, DRC, LVS | no violations | 0 router violations, checks pass | as 1.0 | 0 router violations, checks pass | 0 router violations, checks pass (g12-5) |
| power at TT, workload | reported | 82.3 mW | 82.3 mW | 81.88 mW, leakage 1.239 mW | 83.84 mW, leakage 1.246 mW (1.1: 1.237), workload at 943 ps (g12-5) |
| ECO goals | from the plan |  | met, 240 nets rerouted | shift hold ECO: 20 buffers; slew ECO: 4 buffers on two scan-out nets |  |
| sign-off | SIGNOFF PASS | pass, 29 checks | pass, 30 checks (eco-7 the same) | PASS with --release, 29 checks (d474667); skew schedule open | g12-5: PASS with --release, 28 passed; no clean-checkout build yet, not released |

## Build and test

| command | what it does |
|---|---|
| `make ci` | CI of 1.0 (with 1.1's patched sources), of the grade (`make grade-1200-ci`) and of 1.2 (`make r12-ci`) side by side, logs in `build/ci` |
| `make signoff` | release 1.0 in `build/ste` to GDS, its sign-off, own checks and views (route-10: 2 h 52 min) |
| `make r11` | release 1.1 in `build/r11`: 1.0 if absent, the ECO, its sign-off, own checks and views (eco-7: 6 h 2 min) |
| `make r12` | release 1.2 in `build/r12`: 1.1's sources with `crossing/rtl.patch` built anew at 943 ps, its sign-off, own checks and views |
| `make r12-reset-crossings`, `-1-1` | the reset crossing check on 1.2's synthesized netlist, and on 1.1's, where it fails |
| `make r12-fifo-stress`, `make r12-fifo-restart-bad` | the trace FIFO under random clocks, traffic and reset pulses, with the block's synchronizer and a late-resolving one, and restart runs at tclk up to 9 ns; and those runs failing on a copy whose read side acknowledges during its own reset |
| `make r12-flag-paths` | worst setup paths at SS through 1.2's FIFO flags and from the foreign reset copies, at a stage (`R12_STAGE`, default `final`) |
| `make r12-bridge-reset`, `-bad`, `-mutant` | register writes across mrst_n pulses of 1 to 50 ns on 1.2's RTL, each access performed once and read back; and the bench failing with release 1.1's register bridge, and on the sign-off command's control mutant 103 |
| `make r12-reset-edges`, `-bad` | the edges at which each domain sees `trst_n` and `mrst_n` on 1.2's RTL, against the interface's figures; and the bench failing on a copy with a three-flop `trst_n` copy |
| `make grade-1200-src`, `-synth`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final`, `-gds` | release 2.0 in `build/g12` at 833 ps (`constraints/ste_1200_func.sdc`, sign-off `signoff/ste_1200.toml`) |
| `make grade-1200-worst-paths` | the grade's worst paths by class at a stage (`G12_STAGE`, default `place`) |
| `make grade-1200` | the grade to GDS, its sign-off, own checks (`signoff/pending-2.0`) and views |
| `make grade-1200-estimate-fit`, `-estimate-check`, `-estimate-grade` | global route's estimate fitted on route-11, checked on eco-6 and on the grade's own build |
| `make stamps-unchanged` | 1.0's and 1.1's stage stamps written afresh and compared with their builds |
| `make pin-check`, `make vt-by-unit` | a database's outline and pins against 1.0's, and its SLVT share by unit |
| `make views`, `make check-views` | 1.0's hand-off views in `build/ste/views/`, each read back |
| `make worst-paths` | the worst setup and hold paths of both modes |

You need the `signoff` command, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and OpenROAD-flow-scripts' ASAP7 platform: `FLOW_HOME` names the flow folder that holds `platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification and implementation plan
- `doc/interface.rst`: ports, registers, packet formats, drop rules and resets
- `doc/integration.rst`: what the chip top provides and gets, and the views
- `doc/design_review.rst`: review findings, their fixes and the tests that cover them
- `runs/runs.rst`: the table of runs and the index of run records
