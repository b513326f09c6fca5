Global route 3: clock gates split by location
==============================================

Run grt-2 missed the mclk limits at global route (360.9 ps of insertion and 91.8 ps of skew at SS). The arrival of
every mclk flip-flop in the grt-2 database was read with its clock path. The 21 flip-flops after 330 ps were the
address cache's lookup and update registers, west of x = 60 um, while their clock gates stood at x = 91 to 97 um
among the enable logic. The tree builder had given those gates leaf nets of 94 to 108 um (half-perimeter) with
7 to 13 loads each, and the long leaves made up 60 ps. The placed database showed the same pattern for most gates.
Twenty-three filter gates, the queue entry gates and the pipeline's lookup and update gates each had registers
over 50 to 140 um.

The tree stage now splits each clock gate before the tree is built. Its registers are halved along the longer
side until each part spans at most ``CTS_GATE_SPAN`` (40 um, width plus height), and each part gets a copy of the
gate at its centre, on the same clock, enable and test enable. Run grt-3 made 284 copies of the 78 gates.

.. list-table:: FILTER_COUNT 23, commit 36c0e87
   :header-rows: 1

   * - Figure
     - grt-2 (flow d8f5541)
     - After the tree (grt-3)
     - Global route (grt-3)
   * - Setup WNS at SS
     - +10.6 ps
     - +26.0 ps
     - +10.3 ps
   * - Hold at SS, at FF
     - +9.8 ps, +2.7 ps
     - +20.1 ps, +5.5 ps
     - +9.9 ps, +5.1 ps
   * - Hold buffers
     - 4.7% of cell area
     - 3,119, 3.35% of cell area
     - 3,551, 3.79% of cell area
   * - mclk insertion and skew at SS
     - 360.9 ps, 91.8 ps
     - 310.8 ps, 70.3 ps
     - 324.9 ps, 71.1 ps
   * - mclk insertion and skew at FF
     - 233.4 ps, 79.3 ps
     - 181.0 ps, 40.8 ps
     - 192.0 ps, 45.7 ps
   * - Cells
     - 52,080
     - 51,803
     - 52,234
   * - Overflow
     - 0
     - -
     - 0

At global route the earliest 15 flip-flops (253.8 to 260 ps at SS) are the register bridge's captured write data
under one gate copy, and the latest (324.9 ps) are filter registers. Without that early group the skew would be
about 63 ps. The margin to the skew limit is 9 ps, which detailed routing can take up.
