Implementation runs
===================

Each row is one run of the flow on the RTL of the named commit, at the ``FILTER_COUNT`` in the stage column, on 8
threads. Setup figures are at SS and hold figures at FF, from the flow unless marked as sign-off's. Before the clock
tree the clocks are ideal. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 132a89f
     - detailed placement, 16
     - +0.1
     - 0
     - -6.4
     - -
     - -
     - 5,545
     - ``place_1_crossing.rst``
   * - place-2
     - a1f82bf
     - detailed placement, 16
     - +45.7
     - 0
     - -9
     - -
     - -
     - 5,672
     - ``place_1_crossing.rst``
   * - place-3
     - c29b50d
     - detailed placement, 16, chains stitched
     - +44.5
     - 0
     - -
     - -
     - -
     - 5,425
     - ``place_3_filter_count.rst``
   * - place-4
     - c29b50d
     - detailed placement, 22, chains stitched
     - +88.3
     - 0
     - -
     - -
     - -
     - 6,023
     - ``place_3_filter_count.rst``
   * - place-5
     - b30c4f1
     - detailed placement, 23, chains stitched
     - +55.5
     - 0
     - -
     - -
     - -
     - 6,130
     - ``place_3_filter_count.rst``
   * - grt-1
     - b30c4f1 (flow 2ddc6cd)
     - global route, 23
     - +10.1
     - 0
     - +5.0
     - 0
     - -
     - 6,644
     - ``cts_1_schedule.rst``
   * - grt-2
     - b30c4f1 (flow d8f5541)
     - global route, 23
     - +10.6
     - 0
     - +2.7
     - 0
     - -
     - 6,644
     - ``cts_1_schedule.rst``
   * - route-1
     - b30c4f1 (flow d8f5541)
     - detailed routing, 23, no database written
     - -
     - -
     - -
     - 0
     - 0 after iteration 7
     - 6,644
     - ``route_1_stopped.rst``
   * - grt-3
     - b30c4f1 (flow 36c0e87)
     - global route, 23
     - +10.3
     - 0
     - +5.1
     - 0
     - -
     - 6,825
     - ``grt_3_gate_split.rst``
   * - route-2
     - b30c4f1 (flow d8f5541, ECO 82f1db0)
     - GDS and full sign-off, 23
     - +9.0 (sign-off)
     - 0
     - -74.4 (shift removal, sign-off)
     - 0
     - 0 router; 12,546 deck markers (router patches lost)
     - 6,644
     - ``signoff_1_route2.rst``
   * - route-3
     - b30c4f1 (flow 9222986 with 82f1db0 and 1963dbf)
     - make signoff from a clean checkout, 23
     - +0.2 (sign-off)
     - 0
     - -0.8 (function, FF); -205.9 (shift removal)
     - 0
     - 0 router, 0 deck markers
     - 6,827
     - ``route_3_make_signoff.rst``
   * - route-4
     - f5187a9 (flow c4481ed with 2bf2b8f)
     - make signoff from a clean checkout, 23
     - +12.2 (sign-off)
     - 0
     - +1.9 (function); -17.8 (shift hold, SS)
     - 0
     - 0 router, 0 deck markers
     - 6,905
     - ``route_4_make_signoff.rst``
   * - cts-2
     - f5187a9 (flow 85d7869), placement of route-4
     - clock tree, 23, gates balanced at the tree
     - +23.6
     - 0
     - +5.5
     - -
     - -
     - 6,891
     - ``grt_4_gate_balance.rst``
   * - route-5
     - f5187a9 (flow 4b1c8c6)
     - make signoff from a clean checkout, 23
     - +9.5 (sign-off)
     - 0
     - +2.6 (function); -0.5 (shift hold, FF)
     - 0
     - 0 router, 5 routing markers, 0 deck markers
     - 6,952
     - ``route_5_make_signoff.rst``
   * - grt-4
     - f5187a9 (flow 2d452af), tree of route-5
     - global route, 23, gates balanced
     - +17.0
     - 0
     - +5.1
     - 0
     - -
     - 6,953
     - ``grt_4_gate_balance.rst``
   * - route-6
     - f5187a9 (flow 2d452af), tree of route-5
     - make signoff, 23
     - +6.3 (sign-off)
     - 0
     - +3.0 (function); -5.9 (shift hold, FF)
     - 0
     - 0 router, 0 routing markers, 0 deck markers
     - 6,953
     - ``route_6_make_signoff.rst``
   * - grt-5
     - f5187a9 (flow 264c827), tree of route-5
     - global route, 23
     - +12.6
     - 0
     - +5.1
     - 0
     - -
     - 6,987
     - ``grt_4_gate_balance.rst``
   * - grt-6
     - f5187a9 (flow 264c827 with early gates delayed at the tree, limit 28 ps, not committed)
     - global route, 23, stopped in timing repair (EST-0104)
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``grt_4_gate_balance.rst``
   * - grt-7
     - f5187a9 (as grt-6, limit 20 ps)
     - global route, 23, stopped in timing repair (EST-0104)
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``grt_4_gate_balance.rst``
   * - grt-8
     - f5187a9 (as grt-7, the moves inside the repair's incremental route)
     - global route, 23, stopped by hand after no progress
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``grt_4_gate_balance.rst``
   * - route-7
     - f5187a9 (flow a369b79), clean checkout
     - global route, 23, then detailed route stopped by hand
     - +12.6
     - 0
     - +5.1
     - 0
     - -
     - 6,987
     - ``grt_9_scan_tree.rst``
   * - grt-9
     - f5187a9 (flow 15b72f1), stages to global placement of route-7
     - global route, 23, scan_en tree and shift hold repair
     - +30.6
     - 0
     - +5.0
     - 0
     - -
     - 7,000
     - ``grt_9_scan_tree.rst``
   * - grt-10
     - f5187a9 (flow c73f6e0), placement of grt-9
     - global route, 23, overloaded scan_en leaves split
     - +30.7
     - 0
     - +10.0
     - 0
     - -
     - 7,002
     - ``grt_9_scan_tree.rst``
   * - route-8
     - f5187a9 (flow 59a33a1), placement of grt-9
     - make signoff, 23 (flow 59a33a1 to the route, c082702 for the ECO); hold ECO in shift running when recorded
     - +7.9 (flow, after 125 SLVT swaps; -11.1 routed)
     - 0
     - +6.1 (function, routed); -1.8 (shift, routed, before the hold ECO)
     - 0
     - 0 router
     - 6,997
     - ``route_8_make_signoff.rst``
   * - grt-11
     - f5187a9 (flow 211d2d6, 6 threads), tree of route-8
     - global route, 23, slew held 30% under the limit
     - +31.9
     - 0
     - +10.0
     - 0
     - -
     - 7,007
     - ``grt_9_scan_tree.rst``
   * - grt-12
     - f5187a9 (flow b0de8fb), tree of route-8
     - global route, 23, register bridge given 15 ps more hold in shift
     - +31.9
     - 0
     - +10.0
     - 0
     - -
     - 7,010
     - ``route_10_11_closing.rst``
   * - route-9
     - f5187a9 (flow b0de8fb), the global route of grt-12
     - detailed route, 23; stopped in its second iteration when the machine was replaced
     - +31.9 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 22,407 after iteration 0
     - 7,010
     - ``route_10_11_closing.rst``
   * - route-10
     - f5187a9 (flow 82d53a2), from an empty build folder
     - make signoff, 23; sign-off failed only on its two stale pending rows
     - +6.4 (sign-off, after 25 SLVT swaps; -25.5 routed)
     - 0
     - +6.6 (sign-off, both modes)
     - 0
     - 0 router, sign-off drc pass
     - 7,010
     - ``route_10_11_closing.rst``
   * - route-11
     - f5187a9 (flow 32a14d1, 7 threads from global route), tree of route-10
     - make signoff, 23, setup repaired to 60 ps at global route; closing run
     - +8.8 (sign-off, after 14 SLVT swaps; +0.8 routed)
     - 0
     - +7.6 (sign-off, both modes)
     - 0
     - 0 router, sign-off drc pass
     - 7,010
     - ``route_10_11_closing.rst``
   * - eco-1 (release 1.1)
     - 638f872 patched (flow d59092f), on the rebuild of 1.0
     - ECO detailed route: attempt 1 stopped on DRT-1231; attempt 2 reached 0 violations after about 2.5 hours,
       then the stage stopped on the missing skew schedule targets and make deleted its database
     - -
     - -
     - -
     - -
     - 1,443 after the first pass, 1,110 after the second, 0 at the end of attempt 2
     - -
     - ``eco_1_1_route.rst``
   * - eco-2 (release 1.1)
     - 638f872 patched (flow of the commit that adds this row), on the second rebuild of 1.0
     - ECO detailed route with the 139 nets over the new cells also taken off; stopped in its first pass
     - -
     - -
     - -
     - -
     - 1,163 at 30% of the first pass, 2,736 at 80%
     - -
     - ``eco_1_1_route.rst``
   * - eco-3 (release 1.1)
     - 638f872 patched (flow of the commit that adds this row), on the second rebuild of 1.0
     - ECO route with the routed nets' non-default rules off, then the setup swaps (78); stopped in the hold ECO
       to change the patch's reset connection
     - -12.5 after the route, +21.3 after 78 swaps (flow's figures at SS)
     - -49.3 after the route, 0 after the swaps
     - +7.6 at FF after the route (flow's figure)
     - -
     - 1,874, 59, 40, 0 in four passes
     - 7,013 after the swaps
     - ``eco_1_1_route.rst``
   * - eco-4 (release 1.1)
     - 638f872 patched (flow 8f3a381), on the second rebuild of 1.0
     - ECO route with the reset taken from a branch of its tree, setup ECO (0 swaps), hold ECO in both modes (0 buffers, each route clean in one pass), fill and GDS; sign-off not run
     - +8.7 (flow's figure at SS, after the route and at the end)
     - 0
     - +7.6 at FF (flow's figure)
     - -
     - 1,979, 90, 37, 1, 1, 0 in six passes; 0 at the end
     - 7,013
     - ``eco_1_1_route.rst``
   * - eco-5 (release 1.1)
     - 638f872 patched (flow 076bd14's route stages, eco-4's patch), on the second rebuild of 1.0
     - As eco-4, with the released nets' wires written back with their rules; sign-off run: nets rerouted 239, and
       equiv and rtl fail on the patch (16 drop counter registers); own checks and views not run
     - +8.8 (sign-off, no swap)
     - 0
     - +7.6 (sign-off, both modes)
     - 0
     - 1,979, 92, 45, 1, 1, 0 in six passes; sign-off routing and drc pass
     - 7,013
     - ``eco_1_1_route.rst``
   * - eco-6 (release 1.1)
     - 638f872 patched (flow 076bd14), on the second rebuild of 1.0
     - The patch with targeted patterns and complement keep points (31 added, 3 removed), route, ECO (0 swaps,
       0 hold buffers), fill and GDS; sign-off passes, own checks and views pass; release 1.1
     - +8.5 (sign-off, no swap)
     - 0
     - +7.1 (sign-off, both modes)
     - 0
     - 2,199, 65, 32, 0 in four passes; sign-off routing and drc pass
     - 7,014
     - ``release_1_1.rst``
   * - eco-7 (release 1.1)
     - 638f872 patched (flow e99dbe8), ``make r11`` from a clean checkout and an empty build folder
     - 1.0 rebuilt (final DEF the same file as route-11's), the same patch as eco-6, route, ECO (0 swaps, 0 hold
       buffers), fill and GDS; final DEF the same file as eco-6's; sign-off passes, own checks and views pass
     - +8.5 (sign-off, no swap)
     - 0
     - +7.1 (sign-off, both modes)
     - 0
     - 2,199, 65, 32, 0 in four passes; sign-off routing and drc pass
     - 7,014
     - ``release_1_1_clean.rst``
   * - g12-1 (release 2.0)
     - 07be29b (flow 1691ba3), 1.1's sources, mclk 833 ps
     - make grade-1200-gds, 23, 1.0's margins; ECO with 0 swaps and 0 hold buffers; mclk skew 85.1 ps and two
       schedule pins miss
     - +8.0 placed, +60.4 at global route (estimate, margin 60), +12.1 routed and final
     - 0
     - +6.6 at FF (flow's figure)
     - 0
     - 22,943, 4,373, 3,881, 135, 4, 1, 1, 0 in eight passes
     - 7,183
     - ``g12_1.rst``
   * - g12-2 (release 2.0)
     - 07be29b (flow 7dcf69e, global route script 40085d8), mclk 833 ps
     - global route, 23, SLVT flip-flops barred, balancing window 28/10 ps, corrected estimate with a 45 ps margin;
       stopped there, mclk insertion 387.5 ps and skew 108.0 ps at SS
     - +3.5 placed, +10.7 after the tree, +45.0 at global route (corrected estimate)
     - 0
     - +5.1 at global route
     - 0
     - -
     - 7,235 at global route
     - ``g12_2.rst``
   * - g12-3 (release 2.0)
     - 07be29b (flow b97a114), on g12-2's clock tree
     - global route, 23, two-pass balancing with at most three moves onto a net, window 28/28 ps, corrected
       estimate with a 45 ps margin; not routed yet
     - +45.3 at global route (corrected estimate)
     - 0
     - +5.1 at global route
     - 0
     - -
     - 7,168 at global route
     - ``g12_3.rst``
   * - g12-4 (release 2.0)
     - 464ea64, ``make grade-1200`` in a clean clone with an empty build folder (a first start at 4483b08 stopped
       after the tree stage)
     - global route, 23, macros planned at 298 ps, 2 far-load buffers on the dclk leaves; stopped 15 minutes into
       detailed routing: the repairs had swapped 7 clock drivers to SLVT, mclk skew 73.3 ps at global route
     - +3.5 placed, +10.7 after the tree, +44.8 at global route (corrected estimate)
     - 0
     - +10.0 at global route
     - 0
     - -
     - 7,158 at global route
     - ``g12_4.rst``
   * - g12-5 (release 2.0)
     - 61eee73 (schedule rows f10e6f0), on g12-4's tree in its clone; route and later stages on 14 threads
     - make grade-1200, 23, clock net drivers held don't-touch after the balancing; routed with 0 violations, hold
       ECO of 3 buffers in shift (third attempt after two DRT-1231 stops), fill and GDS; sign-off passes (with
       --record), own checks and views pass
     - +45.1 at global route (corrected estimate), +34.5 routed, +35.3 sign-off
     - 0
     - +2.8 (sign-off, shift at FF)
     - 0
     - 23,788, 4,770, 3,911, 199, 11, 2, 2, 0 in eight passes
     - 7,176
     - ``g12_5.rst``
   * - g12-6 (release 2.0, clean checkout)
     - f4178b4, fresh clone, empty home; route and later stages on 14 threads
     - make grade-1200; routed with 0 violations (route report equal to g12-5's), setup ECO no swap, shift hold ECO's
       first incremental route stopped on DRT-1231 at g12-5's pin; stopped in its second attempt at session end
     - +34.5 routed
     - 0
     - -0.8 routed, before the hold ECO
     - 0
     - 0 after eight passes
     - 7,175
     - ``g12_6.rst``
   * - r12-1 (release 1.2)
     - ca6b00d (``crossing/rtl.patch`` on 1.1's sources); route on 14 threads
     - make r12-grt, then make r12-gds; global route with 0 overflow; detailed route paused for g12-6 and not
       finished at session end
     - +2.5 placed, +17.0 after the tree, +32.4 at global route (corrected estimate, margin 45)
     - 0
     - +5.0 at global route
     - 0
     - -
     - 7,184
     - ``r12_1.rst``
   * - r12-2 (release 1.2)
     - 1cba84a (the same stage inputs as r12-1), on r12-1's stages up to global route; route on 14 threads
     - make r12; routed with 0 violations, no setup swap, shift hold ECO (5 endpoints) stopped once on DRT-1231
       at a pin it had not touched, second attempt not finished at session end
     - +28.4 routed
     - 0
     - +1.7 routed (function at FF); -5.7 in shift at SS before the hold ECO
     - 0
     - 27,519, 5,876, 4,904, 342, 47, 22, 5, 5, 0 in nine passes
     - 7,184
     - ``r12_2.rst``
   * - r12-3 (release 1.2)
     - 31aa5be (the same stage inputs as r12-2), on r12-2's routed database; late stages on 14 threads
     - make r12; shift hold ECO of 5 buffers routed at its first attempt with the seeded pin, function hold ECO no
       change, GDS; sign-off passes once recorded, views pass, own checks: skew schedule open
     - +28.5 final, +30.6 at sign-off
     - 0
     - +3.7 final, +4.8 at sign-off (FF, both modes)
     - 0
     - ECO: 2,237, 1,195, 1,153, 22, 5, 5, 0 in seven passes
     - 7,185
     - ``r12_3.rst``
   * - r12-4 (release 1.2)
     - f4010fd (FIFO restart mend, 1.2's own skew schedule); early stages on 8 threads
     - make r12 from the floorplan on (synthesis already made); global route stopped in its first repair round
       with EST-0104 (inconsistent parasitics state) after the clock balancing
     - +51.0 placed, +10.3 after the tree, -92.1 in global route's first round
     - 0
     - +5.6 after the tree (FF)
     - -
     - -
     - 6,922 after the tree
     - ``r12_4.rst``
   * - r12-5 (release 1.2)
     - d71f3b1 (r12-4's sources, the estimates ahead of global route's repairs); route on 14 threads
     - make r12 from global route on r12-4's tree; global route with 0 overflow, then detailed route, stopped in
       its first pass by the machine's stop
     - +45.0 at global route (corrected estimate, margin 45)
     - 0
     - +4.9 at global route (+10.0 after the mode repairs, FF)
     - 0
     - -
     - 7,132
     - ``r12_4.rst``
   * - r12-6 (release 1.2)
     - d71f3b1 (r12-5's stage inputs); route and later stages on 14 threads
     - make r12 from detailed route on r12-5's global route; no ECO needed; sign-off fails on one pin's slew
       (``scan_out[1]``'s port buffer, 0.76 ns at SS); own checks: skew schedule missed (109 of 715 pins); stopped
       in the slew ECO that its views step began
     - +18.0 final, +19.8 at sign-off
     - 0
     - +1.6 final, +2.5 at sign-off (FF)
     - 0
     - 23,384, 4,452, 3,976, 209, 0 in five passes
     - 7,132
     - ``r12_6.rst``
   * - r12-7 (release 1.2)
     - 548dd09 (the slew ECO at the end of the ECO stage); late stages on 14 threads
     - make r12 from the ECO stage on r12-6's route; the slew ECO's two buffers placed, its route stopped in the
       third pass with DRT-1231
     - -
     - -
     - -
     - -
     - ECO: 2,146, 1,224, then DRT-1231
     - -
     - ``r12_6.rst``
   * - r12-8 (release 1.2)
     - c8fbc3d (the slew ECO with retries and a seeded pin); late stages on 14 threads
     - make r12 from the ECO stage on r12-6's route; the slew ECO's route in its second pass (2,146 violations
       after the first) at the machine's stop
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r12_6.rst``
   * - r12-9 (release 1.2)
     - ba32dc0 (the slew ECO's database moved in last); late stages on 14 threads
     - make r12 from the ECO stage on r12-6's route; slew ECO of 2 buffers routed at its first attempt; SIGNOFF
       PASS, with ``--release`` at 4ac0a37 (release 1.2); own checks: skew schedule missed (95 of 715 pins),
       open; views pass
     - +14.3 final, +16.0 at sign-off
     - 0
     - +2.0 final, +3.0 at sign-off (FF)
     - 0
     - ECO: 2,146, 1,224, 1,209, 35, 2, 0 in six passes
     - 7,132
     - ``r12_6.rst``
   * - r12-10 (release 1.2)
     - 604effd (the register bridge mend); early stages on 8 threads, late on 14
     - make r12 from the floorplan on (synthesis made by make r12-reset-crossings at the same stamp); global route
       with 0 overflow, then detailed route, which the machine's stop ends
     - +45.5 global route
     - 0
     - +10.0 global route
     - 0
     - -
     - 7,115
     - ``r12_10.rst``
   * - r12-11 (release 1.2)
     - efea49e (604effd's sources and stage inputs); early stages on 8 threads, late on 14
     - make r12 from an empty build folder to sign-off (3 h 6 min); slew ECO of 4 buffers; SIGNOFF FAIL on hold
       in scan shift at two ring inputs (-2.7 ps at SS, -0.2 ps at FF) and the record; views fail on the same
       hold; own checks: skew schedule missed (39 of 715 pins), open
     - +31.5 final, +33.5 at sign-off
     - 0
     - +3.5 final (FF), -2.7 at sign-off (shift, SS)
     - 0
     - route: 21,385, 4,064, 3,231, 102, 1, 0; ECO: 1,818, 1,037, 1,024, 25, 6, 6, 0
     - 7,115
     - ``r12_11.rst``
   * - r12-12 (release 1.2)
     - f9f7130 (hold ECO margin 8 ps, trigger 2 ps); late stages on 14 threads
     - make r12 from the ECO stage on r12-11's route; shift hold ECO of 20 buffers, slew ECO of 4; SIGNOFF PASS
       with ``--release`` at d474667 (release 1.2); own checks: skew schedule missed (39 of 715 pins), open;
       views pass
     - +33.7 final, +35.8 at sign-off
     - 0
     - +7.4 final, +3.6 at sign-off (shift, FF)
     - 0
     - shift ECO: 6,827, 1,331, 1,177, 37, 8, 8, 0; slew ECO: 1,434, 638, 622, 4, 3, 3, 0
     - 7,116
     - ``r12_11.rst``

Other records
-------------

These records judge a build that the table already lists, or are not of one flow run.

.. list-table::
   :header-rows: 1

   * - Record
     - Contents
   * - ``rtl_freeze.rst``
     - the RTL freeze at f5187a9 and the outline that route-4's floorplan gave it
   * - ``release_1_0.rst``
     - release 1.0 (commit 9cc7d22) on route-11's build: the release run, its verdicts and views, the targets
       against measured results, the findings after the release, and what was not run
   * - ``route_11_views.rst``
     - the shift hold at ``ring_in[6]`` in release 1.0's hand-off SDC, its cause in the clock gate Liberty and the
       views' fix
   * - ``rebuild_1_0.rst``
     - the rebuild of release 1.0 from an empty build folder, on which release 1.1 starts
   * - ``own_checks.rst``
     - each of the project's own checks seen to fail on a bad input
   * - ``own_checks_2_0.rst``
     - the SLVT share and hold cell checks counted over logic cells only, and the SLVT share by unit

The data files beside the records are ``signoff.csv`` (the sign-off command's recorded figures, which the release
bars compare), ``shift_hold_route_6.csv`` and ``shift_hold_route_11.csv`` (hold in scan shift at route-6's failing
endpoints), ``skew_schedule_achieved.csv``, ``skew_schedule_achieved_1_1.csv`` and ``skew_schedule_achieved_1_2.csv`` (the
achieved skew schedule of route-11, eco-6 and r12-12), and the layout pictures of runs place-5, route-6, route-11,
eco-4, eco-6, g12-1 (placed and routed), g12-5, r12-3, r12-9 and r12-12.
