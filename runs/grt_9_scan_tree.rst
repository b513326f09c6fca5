Global route 9 to 10 and route-8's global route: the scan_en tree and the hold repair order
===========================================================================================

Runs route-7 and route-8 were made on 8 threads with an empty home. Route-7 is ``make route`` from a clean checkout
of a369b79, the flow of run route-6 with the fanout bound of 264c827. Its global route repeated grt-5 to the
tenth of a picosecond (setup +12.6 ps, hold +5.1 ps at FF). Route-8 took route-7's stages up to global placement,
whose stamps matched, and was started again from the placement or the tree stage as each cause below was found.

The first timing round after route-7's global route read -370.6 ps. The path runs from ``packer.fill[0]`` to
``packer.accumulator[117]`` through two BUFx2 drivers that the fanout repair put in, each with 64 loads::

     64   70.8  460.6  180.3  688.1 ^ fanout11061/Y (BUFx2_ASAP7_75t_L)
     64   70.6  458.3  185.6  997.5 ^ fanout11051/Y (BUFx2_ASAP7_75t_L)
                            -370.6   slack (VIOLATED)

The next round's timing repair upsized them. The bound had been set for the ``scan_en`` nets, which now get a tree
at placement, so commit 15b72f1 removed it.

Placement now builds the ``scan_en`` tree by recursive bisection. It gives 512 leaves of up to 24 SE pins (13 on
average) under BUFx4s, with two levels of BUFx8 above them. At global route the worst ``scan_en`` net was read in
``grt_scan_en_slew.rpt``:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Worst scan_en slew at SS (estimate)
     - Cause read at the worst nets
   * - grt-9
     - 15b72f1
     - 306.9 ps, six leaves of 29 to 76 loads
     - the tree stage's clock gate copies take their SE pin from the original gate's leaf (68 ICG pins on one)
   * - grt-10
     - c73f6e0, leaves over 24 loads split at the tree stage
     - 246.9 ps on a leaf of 24 loads spanning x = 25 to 156 um
     - the split gates move to their registers' centres and keep their leaf
   * - route-8
     - 59a33a1, every clock gate takes its nearest leaf (383 moved)
     - 104.3 ps
     - none over 150 ps

Hold in scan shift is now repaired at global route after the clock gate balancing, and function again after that.
In route-8 the shift session found a worst hold of -0.0 ps at the start and left +10.0 ps, and function ended with
setup +31.6 ps (margin 30 ps, raised from 10 for the 56 ps that route-6 lost to extraction) and hold +10.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-7 (a369b79)
     - route-8 (59a33a1)
   * - setup at SS
     - +12.6 ps
     - +31.6 ps
   * - hold at FF, function
     - +5.1 ps
     - +10.0 ps
   * - hold at FF, scan shift
     - not repaired after balancing
     - +10.0 ps
   * - mclk insertion, skew at SS
     - 327.1, 61.6 ps
     - 326.9, 61.3 ps
   * - hold buffers
     - 4.15% of cell area
     - 4.53% of cell area
   * - cells
     - 53,079
     - 53,741
   * - worst scan_en slew at SS
     - not written
     - 104.3 ps

The ring and tap registers are on the skew schedule from this run on. At route-8's global route their groups spread
over 267.7 to 284.6 ps at SS (ring), and the directory and valid tap registers, which have no clock buffer left to
remove, stayed within 5 ps of the mean. The planned arrivals in ``flow/skew_schedule.csv`` are the centres of those
spreads.

Global route 11: slew held under the limit by a margin
------------------------------------------------------

Route-8's extracted parasitics read 81 pins over the 0.32 ns slew limit on 7 nets that its global route's estimate
put at 242 to 306 ps: the packer's select nets of 59 and 71 loads under BUFx10, an SDFHx1 driving 14 loads, and
small gates driving 6 to 10. The repair after global route now holds slew 30% under the limit
(``ROUTE_SLEW_MARGIN``). Run grt-11 took route-8's tree through global route with it, on 6 threads beside route-8's
ECO, so its figures are not an exact repeat at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - route-8
     - grt-11
   * - setup at SS
     - +31.6 ps
     - +31.9 ps
   * - hold at FF, function and shift
     - +10.0, +10.0 ps
     - +10.0, +10.0 ps
   * - cells, area
     - 53,741, 6,996.9 um2
     - 53,795, 7,006.5 um2
   * - hold buffers
     - 4.53% of cell area
     - 4.52% of cell area

Grt-11 has not been routed, so its routed slew is not measured.
