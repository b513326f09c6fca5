Run r12-11: release 1.2 with the register bridge mend, from an empty build folder
=================================================================================

Run r12-11 is ``make r12`` at commit efea49e, whose sources and stage inputs are those of 604effd (the commits
after it change documents and run records only). r12-10's build folder was gone, so the run began from an empty
build folder at 13:59 (``build/r12/r12-11.log``), alone on the machine: the early stages on 8 threads, the late
ones on 14.

Synthesis counted 45,741 cells and 6,538 flip-flops, and the placement stage ended with setup +56.1 ps at SS and
49,998 cells, as in r12-10. The tree and global route stages printed the same report lines as r12-10's
(``runs/r12_10.rst``), compared line by line, among them:

::

   cts: mclk at SS: insertion 332.4 ps, skew 64.2 ps, mean 302.0 ps over 5647 flip-flops
   grt: setup at SS: worst 45.5 ps, total 0.0 ps
   grt: hold: worst 19.4 ps at SS, 10.0 ps at FF
   grt: cells: 54814, 7114.5 um2, utilization 63.8% with macros
   grt: hold buffers: 4904, 357.5 um2, 5.03% of cell area
   grt: overflow 0

Global route ended at 14:28. Detailed route took 1 h 13 min (14:28 to 15:41) in six passes (21,385, 4,064, 3,231,
102, 1, then 0 violations), against 3 h 8 min for r12-6 with nearly the same violations per pass on the same thread
count. The ECO stage then read:

::

   route: setup at SS: worst 30.9 ps, total 0.0 ps
   route: hold: worst 2.4 ps at SS, 3.7 ps at FF
   route: mclk at SS: insertion 331.6 ps, skew 59.8 ps, mean 302.4 ps over 5647 flip-flops
   eco: 0 cells swapped to another threshold voltage
   eco shift: worst hold 1.0 ps before the hold ECO
   eco shift: 0 hold buffers
   eco func: worst hold 2.4 ps before the hold ECO
   eco func: 0 hold buffers
   eco slew: 2 pins over their slew or capacitance limit before the ECO
   eco slew: 4 buffers, 6 nets to route again, and 251 nets of their neighbours

The slew ECO buffered the nets of two scan-out gates (``output7090/A`` at 347 ps and ``output7092/A`` at 341 ps
against 320 ps at SS, with ``scan_mode`` and ``scan_en`` free), and its route took 58 minutes in seven passes
(1,818, 1,037, 1,024, 25, 6, 6, then 0 violations). The finishing stage read:

::

   final: setup at SS: worst 31.5 ps, total 0.0 ps
   final: hold: worst 2.4 ps at SS, 3.5 ps at FF
   final: cells: 54818, 7114.7 um2, utilization 63.8% with macros
   final: hold buffers: 4904, 357.5 um2, 5.02% of cell area
   final: mclk at SS: insertion 331.7 ps, skew 59.7 ps, mean 302.6 ps over 5647 flip-flops
   final: router violations: 0

The run ended at 17:08 with exit status 2, 3 h 6 min after it began. Sign-off inside ``make r12`` printed::

   SIGNOFF FAIL ste-1.2 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

- slack: hold in scan shift missed at two endpoints a corner, -2.7 ps at SS (``ring_in[4]`` to
  ``ring_out[4]$_DFF_P_/D``) and -0.2 ps at FF (``ring_in[57]``). Every other item passed: setup +33.5 ps at SS,
  hold in function +9.0 ps at SS and +5.0 ps at FF.
- record: ``excepted_endpoints`` read 228 against 226 in 1.2's row of ``runs/signoff.csv``, which is r12-9's, of
  the sources before the bridge mend. That row is rewritten with ``--record`` on the build that is released.
- crossings passed with 110 crossings, among them the bridge mend's ``synchroniser/main_reset_debug_sync.data_out``
  (1 crossing, dclk's view of the mclk reset into mclk) and ``reset/mrst_n`` (10).

The own checks passed with the skew schedule open (39 of 715 pins off), and ``make r12-views`` failed 2 of 27
checks, the shift SDC's hold at SS and FF, at the same two endpoints (-3.9 ps at ``ring_in[4]`` at SS, -0.6 ps at
``ring_in[57]`` at FF).

The cause of the hold miss is where the input budgets count from. An OpenSTA session on the final database with
its parasitics and the shift constraints, as the flow's stages time them, read +0.94 ps at ``ring_out[4]`` at SS
and +4.67 ps at ``ring_out[57]`` at FF, counting the input's arrival from dclk's mean arrival as a figure (383.3 ps
at SS). Sign-off's report (``timing/shift/SS/hold.rpt``) counts it from the clock pin of a register near the mean,
``register_bridge.hold_read_data[24]``, whose arrival the hold check reads on its early, derated clock path (378.1
ps), so the input arrives about 5 ps sooner than in the flow. The flow's hold ECO repairs to 3 ps and runs only
under 0 ps, so it left both endpoints alone. Commit f9f7130 raises 1.2's hold ECO margin to 8 ps and its trigger to
2 ps (``crossing/release_1_2.mk``), and run r12-12 takes the build from the ECO stage again.

The skew schedule's miss moved: the tree's mean is 302.6 ps at SS (r12-3's 301.0 ps, from which the plan's port
groups come), and 39 of the 576 ring registers arrive 22.0 to 23.8 ps after their plan at SS (11.9 to 13.2 ps at
FF); the tap groups lie within 17.2 ps and the macros within 11.2 ps.

Run r12-12: the ECO stage again, with 1.2's hold ECO margin
-----------------------------------------------------------

Run r12-12 is ``make r12`` at commit f9f7130, in r12-11's build folder, started at 17:42. The ECO stage's stamp
had changed with the hold ECO's settings, and every earlier stamp was unchanged, so it began at the ECO stage on
r12-11's route. A CI run of f5193b8 in a clean clone (``.ci/run`` with an empty HOME, at the lowest priority)
ran beside it: 15 passed, 0 failed.

The setup ECO swapped no cell. The shift hold ECO, now under its 2 ps trigger at 1.0 ps (``ring_out[4]`` at SS),
listed 23 endpoint corners under its 8 ps margin, among them ``ring_out[57]`` at 5.8 ps at FF and nine data inputs
of the FIFO's macro at FF, and added 20 hold buffers; its route (40 nets and 1,794 of their neighbours) took 58
minutes in seven passes (6,827, 1,331, 1,177, 37, 8, 8, then 0 violations):

::

   eco shift: worst hold 1.0 ps before the hold ECO
   eco shift: 20 hold buffers, 40 nets to route again, and 1794 nets of their neighbours
   eco shift: worst hold 8.2 ps after the hold ECO
   eco func: worst hold 7.2 ps before the hold ECO
   eco func: 0 hold buffers

The slew ECO then buffered the same two scan-out gates' nets as in r12-11 (4 buffers, 6 nets and 251 of their
neighbours), and its route took 49 minutes in seven passes (1,434, 638, 622, 4, 3, 3, then 0 violations). The
finishing stage read:

::

   final: setup at SS: worst 33.7 ps, total 0.0 ps
   final: hold: worst 13.0 ps at SS, 7.4 ps at FF
   final: cells: 54838, 7116.2 um2, utilization 63.8% with macros
   final: hold buffers: 4924, 359.0 um2, 5.04% of cell area
   final: SLVT: 287 cells, 0.5% of cells
   final: mclk at SS: insertion 331.6 ps, skew 59.0 ps, mean 302.7 ps over 5647 flip-flops
   final: mclk at FF: insertion 200.3 ps, skew 39.7 ps, mean 178.3 ps over 5647 flip-flops
   final: router violations: 0

The GDS was written at 19:35 and the run ended at 19:54 with exit status 2 (``build/r12/r12-12.log``), from the
record item alone:

::

   SIGNOFF FAIL ste-1.2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: passed, 1 open
   check_views: [  85.7 s] VIEWS PASS: 0 of 27 checks failed

The record item compared the build with 1.2's row of ``runs/signoff.csv``, then r12-9's: ``excepted_endpoints``
228 against 226 and ``setup_slack_ns`` 0.035755 against 0.016013 lay outside their bands. Beside it, once the GDS
was written, ``signoff run signoff/ste_1_2.toml -D build=build/r12/ste --record --out build/signoff/r12-record``
passed and rewrote the row, committed as d474667. At that commit, with the tree clean, ``signoff run
signoff/ste_1_2.toml -D build=build/r12/ste --release --out build/signoff/r12-release`` printed:

::

   SIGNOFF PASS ste-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures on this build:

- Setup +35.8 ps at SS in function (``register_file.read_offset[2]`` to ``register_bridge.hold_read_data[17]``).
  Hold in function +19.4 ps at SS and +7.8 ps at FF; in scan shift +4.4 ps at SS (``scan_in[14]`` to
  ``trace_data[10]``) and +3.6 ps at FF (``ring_in[185]`` to ``ring_out[185]``). The two endpoints that r12-11
  missed have hold buffers.
- Crossings: 110, with no unlisted crossing; the bridge mend's ``synchroniser/main_reset_debug_sync.data_out`` (1
  crossing) and ``reset/mrst_n`` (10) among them.
- Power 81.88 mW at TT with the workload's activity, 1.239 mW of it leakage; static drop 1.93% on VDD and 2.11% on
  VSS; clock slew 50.7 ps at TT; mclk port skew 22.9 ps at SS against 47.15 ps; worst slew 0.296 ns at SS
  (``output7091/A``, a slew ECO buffer) and capacitance 15.0 fF at FF, 0 pins over.
- Mutants 29 of 30 and 18 of 20 control mutants caught. The control survivors are 96 (address cache way 0's read
  enable held at 1) and 103 (the clear of the bridge's ``request_stale`` inverted). ``make r12-bridge-reset``'s
  bench, compiled by hand with mutant 103's change in a copy of ``register_bridge.sv``, failed from trial 41 on
  (``acknowledged ... before the port saw the reset, 1 writes before the reset and 1 after it``); ``make
  r12-bridge-reset-mutant``, added to ``make r12-ci`` after this run, does the same (284 errors in 1,360 trials).
  Mutant 96 was not run against any test.

The own checks passed with the skew schedule open: 39 of the 576 ring registers arrive 22.0 to 23.8 ps after plan
at SS (11.9 to 13.1 ps at FF), the tap registers within 17.2 ps and the macros within 11.1 ps; the mclk flip-flops'
mean is 302.7 ps at SS. ``make r12-flag-paths`` on the final database read +92.2 ps on the full flag's paths
(write pointer), +113.1 and +103.8 ps from the read pointer seen and the clear state, +739.5 ps or more on the
empty flag's, and +82.5 ps from the ``trst_n`` copy in mclk.

After the release, a CI run of 24db0f1 (which adds ``make r12-bridge-reset-mutant`` to ``make r12-ci``) in a clean
clone, ``.ci/run`` with an empty HOME, passed: 15 passed, 0 failed.
