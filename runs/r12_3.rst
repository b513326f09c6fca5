Run r12-3: release 1.2, make r12 from r12-2's routed database to sign-off
==========================================================================

Run r12-3 is ``make r12`` in the working tree at commit 31aa5be, whose ``crossing/rtl.patch`` lets the FIFO's read
side acknowledge a clear request during its own reset (mended after this run, so this build does not hold 1.2's
current sources), in the build folder of runs r12-1 and r12-2,
whose stage stamps up to detailed route were unchanged (no input of those stages changed since 1cba84a). Commit
8e8acfd had added ``crossing/eco_shift_pins.txt`` to the ECO stage's inputs, so make began at the ECO stage. It ran
alone on the machine, the late stages on 14 threads, from 07:02 to 10:18 (about 3 h 16 min, 2 h 32 min of it the
shift hold ECO's incremental detailed route). Stage reports, read from ``build/r12/r12-3.log``:

::

   eco: 0 cells swapped to another threshold voltage
   eco shift: worst hold -5.7 ps before the hold ECO
   eco shift: wires of _44041_ taken off for trace_pipeline.packer.limits_after_previous\[13\]$_DFF_P_/D
   eco shift: 5 hold buffers, 10 nets to route again, and 399 nets of their neighbours
   eco shift: worst hold 3.2 ps after the hold ECO
   eco func: worst hold 2.2 ps before the hold ECO
   eco func: 0 hold buffers
   final: setup at SS: worst 28.5 ps, total 0.0 ps
   final: hold: worst 23.1 ps at SS, 3.7 ps at FF
   final: cells: 55790, 7184.7 um2, utilization 64.3% with macros
   final: hold buffers: 5702, 415.7 um2, 5.79% of cell area
   final: SLVT: 239 cells, 0.4% of cells
   final: mclk at SS: insertion 329.1 ps, skew 59.8 ps, mean 301.0 ps over 5643 flip-flops
   final: mclk at FF: insertion 194.6 ps, skew 36.4 ps, mean 176.8 ps over 5643 flip-flops
   final: router violations: 0
   final: scan_en: worst slew 136.2 ps at SS

The shift hold ECO's first attempt, with the seeded pin's net (``_44041_``) unrouted as well, routed in seven passes
(2,237, 1,195, 1,153, 22, 5, 5, then 0 violations) with no DRT-1231 stop. The five buffers went to the endpoints
that run r12-2 had found (``ring_out[13]`` and ``ring_out[37]`` at SS, and their FF neighbours). The functional hold
ECO found no endpoint under 0 ps (its worst, 2.2 ps at FF at ``trace_fifo.memory.macro/wdata_in[49]``, is on the
ECO stage's parasitics, which predate the shift ECO's wires) and changed nothing.

Sign-off
--------

``signoff run signoff/ste_1_2.toml -D build=build/r12/ste`` inside ``make r12`` (``build/signoff/ste-1.2``):

::

   SIGNOFF FAIL ste-1.2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The only failed item is ``record``: ``runs/signoff.csv`` had no row for ste-1.2. ``signoff run signoff/ste_1_2.toml
-D build=build/r12/ste --record --out build/signoff/r12-record`` on the same build wrote the row, which the commit
that adds this record carries (3223bb9). At that commit, on the same build, ``signoff run signoff/ste_1_2.toml -D
build=build/r12/ste --release --out build/signoff/r12-release`` printed::

   SIGNOFF PASS ste-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures of this build (``build/signoff/ste-1.2/report.json``):

::

   setup/func/SS        +30.6 ps  capture_request_data[44] to event_queue.request_selected
   hold/func/FF          +4.8 ps  fifo_word[49] to trace_fifo.memory.macro/wdata_in[49]
   hold/shift/FF         +4.8 ps  the same path
   hold/func/SS         +23.6 ps  count_untraced to trace_pipeline.lookup_data[51] (scan input)
   hold/shift/SS        +21.4 ps  ring_in[0] to ring_out[0]
   port skew, mclk, SS   21.6 ps  (at most 47.15), ring_out[203] at 275.9 ps, mean 297.5 ps
   clock slew, TT        25.8 ps  (at most 60), trace_fifo.clear_needed
   slew, capacitance     0 pins over, worst 0.276 ns and 15.7 fF
   IR drop               1.93% VDD, 1.98% VSS
   power at TT           81.94 mW, leakage 1.240 mW, workload at 943 ps
   router                0 violations, 0 opens, 0 shorts; drc 0 violations on 36 of 162 windows
   mutants               29 of 30, control 19 of 20; lines 100%, branches 98.0%
   crossings             6 of 6; equiv and rtl 6 of 6 each; gatesim 24 of 24

Own checks and views
--------------------

The own checks (``scripts/own_checks.py`` against ``signoff/pending-1.2``) passed every target but one:

::

   slvt_share         | SLVT share of logic cells      | 0.43% (239 of 55790)                 | <= 28%           | pass
   hold_cells         | hold buffers and delay cells   | 5.79% of area (5702 cells)           | < 8%             | pass
   scan_flops         | scan flip-flops on chains      | 6524 of 6524                         | all, once        | pass
   mclk_insertion     | mclk insertion delay at SS     | 329.1 ps                             | <= 350 ps        | pass
   mclk_skew          | mclk skew at SS and FF         | 59.8 ps SS, 36.4 ps FF               | <= 80 ps         | pass
   skew_schedule      | scheduled pins against plan    | 35 of 715 pins off                   | within 20 ps     | MISS
   scan_shift         | scan-sim                       | scan_sim: [  87.9 s] passed: 16 chains, 6524 flip-flops | exit 0           | pass
   pins_as_1_0        | pin-check                      | pin_list: pass, outline and 1568 pin shapes equal grade/pins | exit 0           | pass

Release 1.2 is built with the grade's schedule file (``grade/skew_schedule.csv``). The table macros arrived within
14.7 ps of its 298 ps at SS and 15.7 ps of its 178 ps at FF. Its planned arrivals of the port groups, which no stage
reads, are the group means of the grade's own tree at global route. On 1.2's tree the 32 tap directory data
registers arrived at 288.7 to 289.7 ps at SS against 312 ps planned (22.3 to 23.3 ps early; 11.2 to 12.1 ps at FF),
and the 3 tap valid registers at 280.6 to 280.9 ps against 322 ps (41.1 to 41.4 ps early at SS, 22.8 to 23.2 ps at
FF). The other port groups are within 20 ps. Measured from 1.2's own mean (301.0 ps at SS, 176.8 ps at FF), every
port group lies within 20 ps of the -20 ps offset that the flow aims the tree at (ring inputs -24.0 to -10.6 ps,
tap groups -20.4 to -11.3 ps at SS). 1.2 has no plan of its own port arrivals, which its stages never read; the
miss is listed in ``signoff/pending-1.2`` and stays open.

The hand-off views (``make r12-views``, the views written one corner to a session and read back):

::

   check_views: [ 147.8 s] VIEWS PASS: 0 of 27 checks failed

Clocks at SS in function (``make clock-report`` inside the own checks, ``build/r12/ste/clock_report.log``):

::

   mclk at SS over 5643 unscheduled flip-flops: insertion 329.1 ps, skew 59.8 ps, mean 301.0 ps
   mclk at FF over 5643 unscheduled flip-flops: insertion 194.6 ps, skew 36.4 ps, mean 176.8 ps
   tclk at SS over 101 flip-flops: insertion 309.9 ps, earliest 288.5 ps, mean 301.6 ps
   tclk at FF over 101 flip-flops: insertion 182.0 ps, earliest 166.3 ps, mean 174.8 ps
   dclk at SS over 91 flip-flops: insertion 502.1 ps, earliest 403.9 ps, mean 468.8 ps
   dclk at FF over 91 flip-flops: insertion 305.6 ps, earliest 223.1 ps, mean 284.5 ps

Flag paths
----------

``make r12-flag-paths`` on the final database with its extracted parasitics, setup at SS in function
(``build/r12/ste/final_flag_paths.rpt``):

::

   full flag: write pointer            +71.4 ps  to trace_pipeline.packer.accumulator[173]
   full flag: read pointer seen        +78.2 ps  to trace_pipeline.packer.accumulator[173]
   full flag: clear state              +88.3 ps  to trace_pipeline.packer.packet_after_previous[74]
   empty flag: read pointer           +835.2 ps  to trace_fifo.read_valid_gate/ENA
   empty flag: write pointer seen     +818.7 ps  to trace_fifo.read_valid_gate/ENA
   empty flag: clear state            +768.1 ps  to trace_fifo.read_valid_gate/ENA
   trst_n in mclk                      +90.1 ps  to trace_pipeline.correlation_table.valid_bits[235]
   mrst_n in dclk                    +9294.0 ps  to register_bridge.read_data_gate_part4/ENA

The full flag's write-pointer path runs 14 cells, five of them the buffer tree that spreads the word write to the
packer's accumulator (122 ps at most each), and ends +71.4 ps with 49.9 ps of skew against it.

``runs/r12-3.png`` is the finishing stage's picture of the filled layout.

The build folder after the run
------------------------------

After the run, a ``make clock-report`` in ``build/r12/ste`` that named the build folder and the constraints but
not the rest of 1.2's settings (``R12_FLOW`` in ``crossing/release_1_2.mk``) found the stamps changed from
synthesis on and rebuilt those stages; it was stopped in the tree stage. ``make r12-cts``
then rebuilt synthesis to the tree stage with 1.2's settings on 8 threads, as r12-1 had. Its netlist has the same
hash as r12-1's (``synth.v``, the netlist that sign-off read), and its stage reports equal r12-1's line for line
except the tree stage's hold at FF (0.2 ps against 0.0 ps), but its tree database differs from r12-1's in content,
so the stages up to the tree do not repeat byte for byte on this machine. r12-1's tree database was copied back, so
that global route's stamp, which holds its hash, matches the later stages again; the placement databases in the
folder are the rebuilt ones. The record and release runs read ``synth.v``, ``final.odb`` and ``final.gds`` with
the hashes that ``make r12``'s sign-off read (``report.json``, inputs).

Not run or open: a build of 1.2 from an empty build folder (r12-3's stages up to global route were made by r12-1 at
ca6b00d and its route by r12-2 at 1cba84a, with the same stamps); 1.2's own plan of port arrivals; a
build that repeats r12-1's tree stage exactly.
