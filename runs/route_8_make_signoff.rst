Route 8: the scan_en tree, hold repaired after the last tree change, and the hold ECO
=====================================================================================

Run route-8 is ``make signoff`` on 8 threads with an empty home, in a clone whose stages came from the trials of
``runs/grt_9_scan_tree.rst``: synthesis to global placement from route-7 (a369b79), placement from 7bf2797, and the
tree and global route from 59a33a1. The clone was brought to later commits before the stages that read the changed
files, so every stage's stamp equals that of a clean checkout of c082702, whose ECO it runs. Its first detailed route was
stopped after 50 minutes by a mistaken kill and started again from the same global route; the second took 2 h 55 min
beside other work.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF, func (ps)
     - Hold at FF, shift (ps)
     - mclk insertion, skew at SS (ps)
     - Cells
   * - global route
     - +31.6
     - +10.0
     - +10.0
     - 326.9, 61.3
     - 53,741
   * - detailed route
     - -11.1
     - +6.1
     - -1.8
     - 320.9, 62.1
     - 53,741
   * - ECO, 125 SLVT swaps
     - +7.9
     - +6.1
     - -1.8 before the hold ECO
     - 320.9, 62.1
     - 53,741

Routing left 0 violations and 0 antenna violations. Setup lost 42.7 ps from global route's estimate to extraction,
against 55.7 ps in route-6, and the ECO's threshold-voltage swaps brought it to +7.9 ps. In scan shift, routing took
the register bridge's capture paths from +10.0 ps to -1.8 ps at FF, on 11 endpoints under the ECO's 3 ps margin
(``access_address[12]`` to ``access_write_data[7]``), so the hold ECO added 11 hold buffers and routed 22 nets again.

Setup correlation
-----------------

The routed database of route-6 was read both ways: with global route's estimate and with its extracted parasitics.
Over its 40 worst routed setup endpoints the estimate was 36.5 ps optimistic on average (-0.6 to +63.1 ps). On the
worst, ``capture_request_data[39]`` to ``event_queue.request_selected``, the data path took 54.6 ps more once
routed. Of that, 23 ps lay on one BUFx2 driving 11 loads whose capacitance barely changed (14.0 against 14.1 fF), so
the routed wire's resistance was the cause. Another 15 ps came from the last net, which was routed longer (16.3
against 12.9 fF and 172 ps of slew), and the rest was 1 to 4 ps a stage. The clock tree's extracted arrivals moved
the capture register 12.9 ps and the launch register 8.3 ps earlier::

     11   14.0   73.5  166.1  627.7 v place4708/Y (BUFx2_ASAP7_75t_L)      (routed)
     11   14.1   72.6  143.2  605.7 v place4708/Y (BUFx2_ASAP7_75t_L)      (estimate)
      1   16.3  172.5   72.3 1162.9 ^ _82375_/Y (AOI21x1_ASAP7_75t_SL)   (routed)
      1   12.9  136.5   61.0 1120.7 ^ _82375_/Y (AOI21x1_ASAP7_75t_SL)   (estimate)

The packer's accumulator paths lost 50 to 54 ps on the select nets of ``packer.fill``, BUFx10 nets of 65 to 70
loads (75 fF), whose far loads the estimate reaches sooner. Global route's estimate itself was not corrected. Route-8
repaired at global route to a 30 ps margin instead, which was not enough to meet setup before the ECO.

Hold ECO trial
--------------

The hold ECO was first tried on route-6's routed database in scan shift, on 4 threads. It read -5.9 ps at FF, as
sign-off did, and added 36 hold buffers on the 36 endpoints under 3 ps. Its detailed route of the 72 changed nets
took 36 minutes for the first pass, which ended with 1,108 violations, and the second pass still had 1,105 at its
half when the trial reached its one-hour limit. The trial found one fault in the ECO, since fixed in 70ae005: a
hold buffer at a load leaves the old net's pin count unchanged, so those nets kept their wires.

Hold ECO in route-8
-------------------

Route-8's hold ECO in scan shift stopped three times before it was fixed, each time with DRT-1231 on the SE pins
of ``register_file.counter[113]`` and ``correlation_table.valid_bits[139]``, two flip-flops whose nets the ECO had
not changed. Taking off the wires of the 331 signal nets within 1.5 um of the new buffers (0907538) did not help.
The Makefile now runs the ECO of a mode again, up to three times, with the wires of every pin that the router
named taken off as well (63292e5). The first such retry found no wire to take off, because the session's log held
only the first of the two lines when it stopped and the names, read as a Tcl list, lost the escapes of the
database's names; c082702 reads the session's output instead and keeps the names as they are.

The retry of c082702 took the wires off both SE nets (``scan_en_tree_0_292`` and ``scan_en_tree_0_435``) and got
past the pin access this time. Its first routing pass over the 22 changed nets and the 331 neighbouring nets took
33 minutes on 8 threads and ended with 1,387 violations, as in the trial on route-6. The second pass was running
when the session ended, so route-8 has no final database, GDS or sign-off report. The ECO's incremental route is
therefore the open step of the flow. A future ECO should take far fewer wires off, because the neighbours' wires
did not cure DRT-1231 and they add work to every pass.

