Routes 10 and 11: the closing runs
===================================

Run route-9 was ``make route`` of commit b0de8fb from the global route of grt-12, and it stopped in its second
iteration of detailed routing when the machine was replaced, with every build folder. The two runs below started
again from an empty build folder.

- Route-10 is ``make signoff`` of commit 82d53a2 in a clean clone with an empty build folder and an empty home, on 8
  threads, from synthesis to the sign-off command, the project's own checks and the views check. Synthesis to the
  tree took 15 minutes, global route 4, detailed routing 2 h 9 min, and the run ended 2 h 52 min after its start.
  Its global route gave the same figures as grt-12.
- Route-11 is ``make signoff`` of commit 32a14d1, which repairs setup at global route to a 60 ps margin
  (``ROUTE_SETUP_MARGIN``, 30 ps before) and changes nothing else; on main it is commit 3c2d4e5. Its clone took the
  stages from synthesis to the tree from route-10, whose stamps were equal, and ran global route onwards on 7
  threads beside route-10. Detailed routing took 2 h 22 min.

Route-11 is the closing run, because its routed design met setup before the ECO. Its build is the one that the
release run signs off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps), route-10
     - Setup at SS (ps), route-11
     - Hold at FF (ps), route-10 / route-11
     - mclk insertion, skew at SS (ps), route-11
     - Cells, route-11
   * - global route
     - +31.9
     - +60.1 (27 more SLVT cells)
     - +10.0 / +10.0
     - 326.9, 61.3
     - 53,845
   * - detailed route, extracted
     - -25.5
     - +0.8
     - +6.6 / +7.6
     - 321.1, 61.6
     - 53,845
   * - ECO
     - +6.4 (25 SLVT swaps)
     - +8.8 (14 SLVT swaps)
     - +6.6 / +7.6 (no hold ECO: worst hold at least 0 in both modes)
     - 321.1, 61.6
     - 53,845

Both detailed routes ended with 0 violations and 0 antenna violations. Setup lost 57.4 ps from global route's
estimate to extraction in route-10 and 59.3 ps in route-11, more than the 55.7 ps of route-6 on which the 60 ps
margin was set, so route-11 met setup before the ECO by 0.8 ps only. Global route's parasitic estimate itself was
not corrected; the margin stands in for that correction, and the gap is the flow's main weakness at setup.

What changed since route-6
--------------------------

Route-6 was the last full sign-off before these runs. Since then:

- Hold in scan shift is repaired at global route after the clock gate balancing, the last change to any tree, with
  both modes and both corners in view, and the register bridge's crossings get 15 ps more margin there, which is
  what routing took from them in route-8. The hold ECO on the routed database runs when a mode misses hold; neither
  closing run needed it. The 23 endpoints that failed in route-6 are at least +13.7 ps at FF now
  (``runs/shift_hold_route_11.csv``).
- Placement builds a ``scan_en`` tree of 24-pin leaves, and the tree stage gives every clock gate its nearest leaf.
  Every ``scan_en`` net of route-11 is at most 115.9 ps at SS once routed, against 0.40 ns in route-6.
- Global route repairs setup to a 60 ps margin, the gap measured between its estimate and extraction, and slew to
  30% under the limit. Route-11's routed design met setup before the ECO (+0.8 ps), and the ECO's 14
  threshold-voltage swaps took it to +8.8 ps.
- The registers at the ring and tap ports are on the skew schedule by port group, 25 ps ahead of the mean, and all
  715 scheduled pins are within 20 ps of their plan at SS and FF.

Verdicts
--------

Both sign-off runs printed::

    SIGNOFF FAIL ste (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and in each the only failing items were the two rows of ``signoff/pending`` under which nothing failed any more::

    fail pending/hold/shift/*: nothing fails under the pending row ste:slack:hold/shift/*: remove the row
    fail pending/slew/*: nothing fails under the pending row ste:electrical:slew/*: remove the row

Every timing, electrical, clock, routing, drc, lvs, ir and power item passed. The project's own checks failed on
two faults of their own: the chain trace stopped after six cells on ``scan_in[13]``, where the hold repair had
strung seven buffers ahead of the first flip-flop (15 of 16 chains traced, while the shift simulation passed all
16 chains and 6,487 flip-flops), and the views check named the build folder's Liberty relative to the project's root
in tool sessions that run in its scratch folder (8 of 19 checks not judged). Commit 494a7f0 fixed both, and on
route-10's final database the own chain checks then passed (16 of 16 chains, 451 to 452 flip-flops in each mclk
chain) and the views check passed 23 of 23. ``signoff/pending`` was then removed. The release run repeats all
three on route-11's build (``runs/release_1_0.rst``).

Sign-off figures of route-11
----------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Route-6 (the last full sign-off before)
     - Route-11
   * - setup, func, SS
     - +6.3 ps after 69 SLVT swaps (-38.7 ps routed)
     - +8.8 ps, ``trace_pipeline.packer.fill[0]`` to ``fifo_word[23]``; TT +211.9 ps, FF +252.0 ps
   * - hold, func
     - +3.0 ps at FF
     - +17.8 ps at SS (``ring_in[6]`` to ``ring_out[6]``), +12.7 ps at TT, +7.6 ps at FF
   * - hold, shift
     - -2.8 ps at SS, -5.9 ps at FF on 21 register bridge capture registers
     - +10.9 ps at SS, +10.0 ps at TT, +7.6 ps at FF; the 23 endpoints of route-6's list at least +31.1 ps at SS
       and +13.7 ps at FF (``runs/shift_hold_route_11.csv``, before: ``runs/shift_hold_route_6.csv``)
   * - slew, both modes
     - 92 pins over 0.32 ns on ``scan_en`` nets, worst 0.40 ns
     - 0 pins over; worst 0.305 ns at FF and 0.295 ns at SS, on logic nets. Every one of the 588 ``scan_en``
       nets is at most 115.9 ps at SS on the routed parasitics (flow report ``final_scan_en_slew.rpt``: 91
       nets under 50 ps, 494 from 50 to 75 ps, 2 from 75 to 100 ps, 1 at 115.9 ps)
   * - capacitance
     - passed
     - passed, worst 15.4 fF at FF against 23.04 fF
   * - clocks
     - clock slew 26.1 ps
     - 16 of 16 items, clock slew 42.8 ps at TT; the 699 mclk port registers within 28.7 ps of
       their clock's mean at SS (limit 47.15 ps)
   * - static IR drop
     - 1.98%
     - 1.93% on VDD, 1.98% on VSS
   * - power (TT, workload)
     - 82.2 mW
     - 82.3 mW
   * - routing, drc, lvs
     - pass
     - pass; the deck ran on 36 of the die's 162 windows, and 20,217 markers of 15 rules that stock blocks break
       too were not judged by the command

Skew schedule
-------------

``runs/skew_schedule_achieved.csv`` is written by ``make clock-report RUN=route-11`` on route-11's final database.
All 715 scheduled clock pins lie within 20 ps of their planned arrival at both corners: the 16 macro clock pins
(offset 0) within 12.7 ps at SS and 6.5 ps at FF, and the 699 registers at the ring and tap ports (offset -25 ps)
within 17.2 ps at SS and 10.6 ps at FF, the ring registers the furthest. Over the 5,625 unscheduled mclk
flip-flops, insertion is 321.1 ps and skew 61.6 ps at SS (mean 290.1 ps), and 186.0 ps and 35.0 ps at FF (mean
169.1 ps). tclk reaches its 90 flip-flops by 280.6 ps at SS and 164.0 ps at FF, and dclk its 89 by 343.7 ps and
198.9 ps.

Worst paths of route-11
-----------------------

From ``make worst-paths`` on the final database (``scripts/worst_paths.tcl``), slack in ps.

Setup at SS, func. Nine of the ten start at the packer's fill count, whose select nets fan out through BUFx10 and
BUFx24 drivers to the accumulator and the FIFO word: the packer's word assembly, the block's deepest mclk logic.
The tenth is the request selection of the event queue::

      8.8  fifo_word[23]$_SDFF_PP0_/D                              trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     12.1  trace_pipeline.packer.accumulator[105]$_SDFF_PP0_/D     trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     13.4  fifo_word[42]$_SDFF_PP0_/D                              trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     13.5  fifo_word[43]$_SDFF_PP0_/D                              trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     16.2  trace_pipeline.packer.accumulator[106]$_SDFF_PP0_/D     trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     17.5  fifo_word[20]$_SDFF_PP0_/D                              trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     18.4  fifo_word[38]$_SDFF_PP0_/D                              trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     18.5  fifo_word[41]$_SDFF_PP0_/D                              trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     19.6  trace_pipeline.packer.accumulator[104]$_SDFF_PP0_/D     trace_pipeline.packer.fill[0]$_SDFF_PP0_/CLK
     22.0  event_queue.request_selected$_SDFF_PN0_/D               capture_request_data[44]$_DFF_P_/CLK

Hold at FF, func. All ten are scan inputs (SI) of filter bank registers fed by their chain neighbours, whose hold
check the cell's Liberty applies whatever ``scan_en`` holds; the hold repair left them at its margin::

      7.6  filter_bank.filter_limit[193]$_SDFFE_PN0P_/SI           filter_bank.filter_base[676]$_SDFFE_PN0P_/CLK
      8.4  filter_bank.filter_mask[43]$_SDFFE_PN0P_/SI             filter_bank.filter_mask[0]$_SDFFE_PN0P_/CLK
      8.4  filter_bank.filter_limit[699]$_SDFFE_PN0P_/SI           ring_out[309]$_DFF_P_/CLK
      8.5  filter_bank.filter_limit[536]$_SDFFE_PN0P_/SI           filter_bank.filter_base[738]$_SDFFE_PN0P_/CLK
      8.5  filter_bank.filter_limit[721]$_SDFFE_PN0P_/SI           filter_bank.filter_value[112]$_SDFFE_PN0P_/CLK
      8.5  filter_bank.filter_base[468]$_SDFFE_PN0P_/SI            filter_bank.filter_limit[269]$_SDFFE_PN0P_/CLK
      8.6  filter_bank.filter_mask[15]$_SDFFE_PN0P_/SI             filter_bank.filter_value[0]$_SDFFE_PN0P_/CLK
      8.7  filter_bank.filter_limit[861]$_SDFFE_PN0P_/SI           filter_bank.filter_base[896]$_SDFFE_PN0P_/CLK
      8.9  filter_bank.filter_limit[220]$_SDFFE_PN0P_/SI           filter_bank.filter_base[296]$_SDFFE_PN0P_/CLK
      9.2  filter_bank.filter_limit[401]$_SDFFE_PN0P_/SI           filter_bank.filter_base[806]$_SDFFE_PN0P_/CLK

Hold at FF, shift. The same chain paths, and two register bridge captures from the dclk side's held write data,
the class that failed in route-6, now at 8.2 and 8.5 ps::

      7.6  filter_bank.filter_limit[193]$_SDFFE_PN0P_/SI           filter_bank.filter_base[676]$_SDFFE_PN0P_/CLK
      8.2  access_write_data[22]$_DFF_P_/D                         register_bridge.held_write_data[22]$_DFF_P_/CLK
      8.4  filter_bank.filter_mask[43]$_SDFFE_PN0P_/SI             filter_bank.filter_mask[0]$_SDFFE_PN0P_/CLK
      8.4  filter_bank.filter_limit[699]$_SDFFE_PN0P_/SI           ring_out[309]$_DFF_P_/CLK
      8.5  access_write_data[14]$_DFF_P_/D                         register_bridge.held_write_data[14]$_DFF_P_/CLK
      8.5  filter_bank.filter_limit[536]$_SDFFE_PN0P_/SI           filter_bank.filter_base[738]$_SDFFE_PN0P_/CLK
      8.5  filter_bank.filter_limit[721]$_SDFFE_PN0P_/SI           filter_bank.filter_value[112]$_SDFFE_PN0P_/CLK
      8.5  filter_bank.filter_base[468]$_SDFFE_PN0P_/SI            filter_bank.filter_limit[269]$_SDFFE_PN0P_/CLK
      8.6  filter_bank.filter_mask[15]$_SDFFE_PN0P_/SI             filter_bank.filter_value[0]$_SDFFE_PN0P_/CLK
      8.7  filter_bank.filter_limit[861]$_SDFFE_PN0P_/SI           filter_bank.filter_base[896]$_SDFFE_PN0P_/CLK

Weaknesses read in these runs
-----------------------------

- The setup gap between global route's estimate and extraction (57 to 59 ps) is covered by a margin that it nearly
  uses up. A larger design change would need the estimate corrected, which was not done.
- Slew is within 5% of its limit at FF (0.305 ns against 0.32 ns) on logic nets, which the repair after global
  route holds 30% under the limit on its estimate.
- The views check's own timing of the shift constraints on the flat block, which reads the SDC as written, gives
  -6.7 ps of hold at SS at ``ring_in[6]`` in route-10 and -7.4 ps in route-11, where the sign-off command gives
  +12.2 ps and +10.9 ps on the same path. The cause was not traced. Both constraint files agree with each other
  there, which is what that check judges.
- The hold ECO and its incremental route did not run in either closing run, so the ECO's route of new hold
  buffers is still untried to the end on a routed database (route-8 stopped inside it).

The picture ``runs/route-11.png`` is route-11's routed and filled design.
