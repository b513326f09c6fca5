Runs r12-6 to r12-9: release 1.2 with the FIFO restart mend, detailed route to release
======================================================================================

Run r12-6: detailed route, ECO, sign-off
----------------------------------------

Run r12-6 is ``make r12`` at commit d71f3b1, in the build folder of runs r12-4 and r12-5, started at 14:00 with
global route's stamp unchanged, so it resumed at detailed route on r12-5's global route (``build/r12/r12-6.log``).
It ran alone on the machine, the late stages on 14 threads.

Detailed route took 3 h 8 min in five passes (23,384, 4,452, 3,976, 209, then 0 violations), against nine passes
and 3 h 7 min for r12-2. The ECO stage then found nothing to repair in either mode, so no ECO route ran:

::

   route: setup at SS: worst 18.0 ps, total 0.0 ps
   route: hold: worst 20.5 ps at SS, 1.6 ps at FF
   route: cells: 54573, 7132.1 um2, utilization 63.9% with macros
   route: hold buffers: 4936, 359.8 um2, 5.05% of cell area
   route: mclk at SS: insertion 317.4 ps, skew 60.6 ps, mean 285.6 ps over 5643 flip-flops
   route: mclk at FF: insertion 187.2 ps, skew 35.7 ps, mean 167.2 ps over 5643 flip-flops
   route: router violations: 0
   route: antenna violations: 0
   eco: 0 cells swapped to another threshold voltage
   eco shift: worst hold 1.6 ps before the hold ECO
   eco shift: 0 hold buffers
   eco func: worst hold 1.6 ps before the hold ECO
   eco func: 0 hold buffers
   final: setup at SS: worst 18.0 ps, total 0.0 ps
   final: scan_en: worst slew 108.6 ps at SS

Sign-off inside ``make r12`` (``signoff run signoff/ste_1_2.toml -D build=build/r12/ste``):

::

   FAIL  electrical   7 of 13 items passed, 224 s
           fail slew/func/SS: 1 pins over; worst output6728/A 0.7601 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst output6728/A 0.7009 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst output6728/A 0.6702 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst output6728/A 0.7601 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst output6728/A 0.7009 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst output6728/A 0.6702 ns (at most 0.32)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ste-1.2 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every other item passed, among them slack (setup +19.8 ps, hold +2.5 ps), the record against r12-3's row (within
2%), lvs, drc, routing, ir, power (82.46 mW) and clocks.

The failing pin is the input of ``scan_out[1]``'s port buffer. Its net starts at ``scan_out_gate_1``, the
AND2x2 that the scan stitch (``flow/scan_stitch.tcl``) places at chain 1's last flip-flop, here
``filter_bank.filter_limit[235]`` at (25.8, 32.7) um, and ends at the port buffer at (165.9, 2.2) um. In function
``scan_mode`` is held at 0, so the net is constant there, and every repair of the flow (placement, global route,
the ECOs) reads the functional constraints; the shift hold ECO reads the shift constraints but repairs only hold.
No stage ever saw this net's slew. Sign-off found no pin over the limit in r12-3 or in releases 1.0 and 1.1; the
stitch orders each chain by location, so a new placement can move a chain's end far from its port.

The project's own checks (``scripts/own_checks.py``) passed every target but the skew schedule:

::

   mclk_insertion     | mclk insertion delay at SS     | 317.4 ps                             | <= 350 ps        | pass
   mclk_skew          | mclk skew at SS and FF         | 60.6 ps SS, 35.7 ps FF               | <= 80 ps         | pass
   skew_schedule      | scheduled pins against plan    | 109 of 715 pins off                  | within 20 ps     | MISS
   scan_shift         | scan-sim                       | scan_sim: [  54.3 s] passed: 16 chains, 6524 flip-flops | exit 0           | pass
   pins_as_1_0        | pin-check                      | pin_list: pass, outline and 1568 pin shapes equal grade/pins | exit 0           | pass

The port groups' planned arrivals (``crossing/skew_schedule.csv``) were set from r12-3's tree. r12-6's tree, on the
mended netlist placed anew, reaches its flip-flops 15.4 ps earlier on the mean at SS (285.6 ps against 301.0 ps),
and the port groups moved with it: 53 of the 576 ring registers arrive 20.0 to 20.9 ps ahead of plan, the 32 tap
directory data registers 22.7 to 23.9 ps and the 24 tap response data registers 24.5 to 25.7 ps, all at SS; at FF
every pin is within 16 ps. The macros are within 13.2 ps at SS and 16.7 ps at FF. The stages aim the tree only at
the macros' rows, so the port groups follow the tree's mean. The miss is listed in ``signoff/pending-1.2`` and
stays open; the plan was not moved to the result.

The slew ECO
------------

Commit 548dd09 ends 1.2's ECO stage with a slew ECO, ``crossing/eco_slew.tcl``: on the ECO stage's database and
its extracted parasitics, with ``scan_mode`` and ``scan_en`` free, it lists the pins over their slew or
capacitance limit, repairs only their nets (the resizer's single-net repair, along the net's Steiner tree with
global route's 30% slew margin), adds buffers only, and routes the changed nets and their neighbours' again, as
the hold ECO does. 1.0, 1.1 and the grade leave ``SLEW_ECO_SCRIPT`` empty, so their commands and stamps are as
before. Two trials on r12-6's databases, in ``/tmp``, stopped before the route:

- ``repair_design`` over the whole block, on the ECO stage's parasitics, found 26 nets over 70% of their limit and
  added 31 buffers; on the final database, whose fillers leave no room, its detailed placement failed. The stage
  therefore repairs only the nets over the limit.
- The single-net repair found the one pin (760.98 ps at SS, as sign-off read), added two BUFx2 buffers on its net,
  and took the wires off 3 changed nets and 167 nets of the new cells' neighbours. A third trial (after r12-7, on
  the hold ECOs' database) then estimated every net from the placement: the slews at the three inputs of the
  repaired chain were at most 86.6 ps at SS (``output6728/A`` 81.8 ps, ``wire12704/A`` 86.6 ps, ``wire12705/A``
  41.9 ps), and no pin of the block was over its limit. Routed slews of these nets are read only by a finished
  run.

While r12-6 was in its own checks, the changed ``R12_FLOW`` reached its views step, whose sub-make reads the
settings afresh: it found the ECO stage's stamp changed and began the ECO stage again, with a version of the
script older than the one committed (the stamp held the hash of a still older one). It was stopped at 17:59 in the
slew ECO's detailed route; make deleted the unfinished ECO database. r12-6 wrote no views.

Run r12-7: the slew ECO to sign-off
-----------------------------------

Run r12-7 is ``make r12`` at commit 548dd09, in the same build folder, started at 18:00: the ECO stage's stamp had
changed, so it began at the ECO stage on r12-6's route (``build/r12/r12-7.log``). The setup and hold ECOs changed
nothing, as in r12-6, and the slew ECO did what the trial did:

::

   eco slew: 1 pins over their slew or capacitance limit before the ECO
   eco slew: repairing net6726
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0055] Inserted 2 buffers in 1 nets.
   eco slew: added wire12704 (BUFx2_ASAP7_75t_SL)
   eco slew: added wire12705 (BUFx2_ASAP7_75t_SL)
   eco slew: 2 buffers, 3 nets to route again, and 167 nets of their neighbours

Its detailed route made passes over the whole block, as the hold ECO's did in r12-3: 2,146 violations after the
first pass (32 min 39 s) and 1,224 after the second (32 min 41 s). In the third pass, at 19:31, the router stopped
with ``DRT-1231`` (pin ``event_queue.entry\[0\].data\[55\]$_SDFF_PN0_/SI`` without an access point), and make
deleted the unfinished ECO database. The slew ECO had no retry.

Run r12-8
---------

Commit c8fbc3d gives the slew ECO the hold ECO's retry: the pins that a stopped attempt's router names lose their
nets' wires in the next attempt, up to three attempts, and ``crossing/eco_slew_pins.txt`` seeds the pin that
stopped r12-7. Run r12-8 is ``make r12`` at c8fbc3d, started at 19:41 in the same build folder; it begins at the ECO
stage again (``build/r12/r12-8.log``); its slew ECO took the wires off ``net9096`` for the seeded pin. A CI run of
c1c786c in a clean clone (``.ci/run`` with an empty HOME, 15 passed, 0 failed) ran beside it from 19:44 to 20:04.
The slew ECO's first routing pass ended at 21:13 with 2,146 violations, as in r12-7 (38 min 28 s, slowed by the CI
run and a one-thread trial beside it), and the second pass began; the machine's stop ended the run there.

Run r12-9: the slew ECO to sign-off and release
-----------------------------------------------

The machine's stop ended r12-8 inside the slew ECO, which then rewrote the ECO stage's database in place. The hold
ECOs had already written that database, so it stood newer than its stamp, and its content equalled r12-6's ECO
database (neither hold ECO changed anything), so the finishing stage's stamp was unchanged too. ``make r12`` at
2bc4440, started at 23:01, therefore went straight to sign-off on r12-6's final database, and was stopped at 23:02.
Commit ba32dc0 makes the slew ECO move the hold ECOs' database aside first (``eco_hold.odb``) and its own result in
last, so that a stopped run leaves no ECO database behind; 1.0's commands are unchanged.

Run r12-9 is ``make r12`` at ba32dc0, in the same build folder, with the left-over ECO database deleted by hand,
started at 23:02:50 and ended at 01:49:06 (2 h 46 min) with exit status 0 (``build/r12/r12-9.log``). It ran alone
on the machine, the late stages on 14 threads. The setup and hold ECOs changed nothing, as in r12-6, and the slew
ECO repaired the one pin as in r12-7, with the seeded pin's net (``net9096``) taken off too:

::

   eco slew: 1 pins over their slew or capacitance limit before the ECO
   eco slew: repairing net6726
   eco slew: added wire12704 (BUFx2_ASAP7_75t_SL)
   eco slew: added wire12705 (BUFx2_ASAP7_75t_SL)
   eco slew: wires of net9096 taken off for event_queue.entry\[0\].data\[55\]$_SDFF_PN0_/SI
   eco slew: 2 buffers, 3 nets to route again, and 167 nets of their neighbours
   eco slew: 2 buffers
   final: setup at SS: worst 14.3 ps, total 0.0 ps
   final: hold: worst 20.0 ps at SS, 2.0 ps at FF
   final: cells: 54575, 7132.3 um2, utilization 63.9% with macros
   final: hold buffers: 4936, 359.8 um2, 5.05% of cell area
   final: SLVT: 163 cells, 0.3% of cells
   final: mclk at SS: insertion 317.5 ps, skew 60.6 ps, mean 285.7 ps over 5643 flip-flops
   final: mclk at FF: insertion 187.5 ps, skew 36.0 ps, mean 167.3 ps over 5643 flip-flops
   final: router violations: 0
   final: scan_en: worst slew 109.2 ps at SS

The slew ECO's detailed route took 1 h 59 min 48 s in six passes over the whole block: 2,146, 1,224, 1,209, 35,
2 and 0 violations, in 29:44, 30:38, 26:21, 22:31, 7:51 and 0:38 minutes. The DRT-1231 that stopped r12-7 in its
third pass did not recur, so the first attempt routed.

Sign-off inside ``make r12`` (``signoff run signoff/ste_1_2.toml -D build=build/r12/ste``), with the record compared
against r12-3's row of ``runs/signoff.csv``:

::

   PASS  electrical   13 of 13 items passed, 218 s
   PASS  slack        39 of 39 items passed, 223 s
   PASS  clocks       16 of 16 items passed, 1063 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ste-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +16.0 ps at SS in function (``capture_request_data[37]`` to ``event_queue.request_selected``),
hold +3.0 ps at FF in both modes (``fifo_word[44]`` to ``trace_fifo.memory.macro/wdata_in[44]``) and +20.3 ps at
SS; worst slew 0.3033 ns at FF (``_76788_/B``) and capacitance 15.54 fF, no pin over; clock slew 26.4 ps at TT;
mclk port skew 24.0 ps at SS against its 47.15 ps window; static drop 1.99% (VSS) and 1.93% (VDD); 82.46 mW at TT
with the workload's activity, 1.238 mW of it leakage; 0 router violations and the drc, lvs and routing items
passed. An OpenSTA session on sign-off's database and SS parasitics with the shift constraints read the routed
slews of the repaired chain as 77.9 ps at ``output6728/A``, 71.4 ps at ``wire12704/A`` and 49.1 ps at
``wire12705/A`` (the placement's estimate before the route: 81.8, 86.6 and 41.9 ps).

The project's own checks (``scripts/own_checks.py``) passed every target but the skew schedule, which
``signoff/pending-1.2`` lists as open:

::

   mclk_insertion     | mclk insertion delay at SS     | 317.5 ps                             | <= 350 ps        | pass
   mclk_skew          | mclk skew at SS and FF         | 60.6 ps SS, 36.0 ps FF               | <= 80 ps         | pass
   skew_schedule      | scheduled pins against plan    | 95 of 715 pins off                   | within 20 ps     | open
   scan_shift         | scan-sim                       | scan_sim: [  69.0 s] passed: 16 chains, 6524 flip-flops | exit 0           | pass
   pins_as_1_0        | pin-check                      | pin_list: pass, outline and 1568 pin shapes equal grade/pins | exit 0           | pass
   own checks: passed, 1 open

The 95 pins are 39 of the 576 ring registers (20.0 to 20.7 ps ahead of plan at SS), the 32 tap directory data
registers (22.6 to 23.8 ps) and the 24 tap response data registers (24.3 to 25.6 ps); at FF every pin lies within
16.6 ps, and the macros within 13.1 ps at SS. The tree is r12-6's, so the miss is r12-6's cause (above); after the
slew ECO's route 14 ring registers fewer lie over 20 ps (r12-6: 53 of 109). The achieved arrivals are
``runs/skew_schedule_achieved_1_2.csv``.

``make r12-flag-paths`` on the final database with its extracted parasitics, setup at SS in function
(``build/r12/ste/final_flag_paths.rpt``):

::

   full flag: write pointer            +83.2 ps  to trace_pipeline.packer.limits_after_previous[30]
   full flag: read pointer seen       +126.2 ps  to trace_pipeline.packer.packet_after_reference[70]
   full flag: clear state             +105.8 ps  to trace_pipeline.packer.packet_after_reference[70]
   empty flag: read pointer           +781.1 ps  to trace_fifo.read_valid_gate/ENA
   empty flag: write pointer seen     +768.7 ps  to trace_fifo.read_valid_gate/ENA
   empty flag: clear state            +694.7 ps  to trace_fifo.read_valid_gate/ENA
   trst_n in mclk                      +79.7 ps  to trace_pipeline.packer.packet_after_reference[70]
   mrst_n in dclk                    +9385.0 ps  to register_bridge.read_data_gate/ENA

The views step wrote 1.2's views in ``build/r12/ste/views/``, one corner to a session, and read them back:
``check_views: [ 165.6 s] VIEWS PASS: 0 of 27 checks failed``.

``runs/r12-9.png`` is the finishing stage's picture of the filled layout.

Record and release
------------------

On the same build, ``signoff run signoff/ste_1_2.toml -D build=build/r12/ste --record`` (its own output folder)
printed ``SIGNOFF PASS ste-1.2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and
rewrote 1.2's row of ``runs/signoff.csv`` with r12-9's figures (setup 0.016013 ns, hold 0.002961 ns, 82.4649 mW,
45,410 synthesized cells, 455,540 um of wire), committed as 4ac0a37. At that commit, with the tree clean,
``signoff run signoff/ste_1_2.toml -D build=build/r12/ste --release`` printed:

::

   SIGNOFF PASS ste-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
