Global route 4: clock gates balanced on the routed estimate
=============================================================

Run route-4 missed the mclk skew limit at sign-off, 83.3 ps at SS against 80 ps. The arrival of every mclk
flip-flop was read at three points of that run: after the tree (placement's estimate), at global route (the router's
estimate) and on the final parasitics. The tails were whole gated groups.

.. list-table:: Route-4, arrivals at SS against the mean of each point
   :header-rows: 1

   * - Registers behind
     - After the tree
     - Global route
     - Final
   * - ``register_bridge.hold_gate``
     - -38.3 ps
     - -40.9 ps
     - -40.6 ps
   * - ``register_bridge.capture_gate_part1``
     - -31.3 ps
     - -40.3 ps
     - -38.1 ps
   * - ungated registers at ports
     - -22.7 ps
     - -29.0 ps
     - -30.5 ps
   * - ``register_file.filter[18].filter_gate_part3``
     - +28.9 ps
     - +37.1 ps
     - +42.7 ps
   * - ``register_file.filter[4].filter_gate_part6``
     - +29.6 ps
     - +36.3 ps
     - +42.4 ps

The late gates sit behind chains of the tree builder's delay buffers, and the early ones on leaf nets with no
padding. Against the final arrivals, placement's estimate was off by up to 14 ps a register (6.1 ps standard
deviation), and global route's by up to 8 ps (2.4 ps).

A first trial (commit 85d7869) balanced the gates right after the tree was built, into -25/+22 ps of placement's
mean, from route-4's placed database. It changed 47 gates, but the tree stage's report gave 79.3 ps of skew at SS,
against 76.8 ps without it in run route-5 from the same placement: single-register gate copies behind delay chains
had moved by 10 ps and more between the balancing and the end of the stage. Commit dd65b6a took it out.

Commit 2d452af balances the gates after the first global route instead. A gate whose registers arrive more than
28 ps after the mean takes its clock from ahead of one or two of its driving buffers, where the estimate shows that
this brings it nearer the window, and a gate more than 28 ps before the mean gets BUFx2 stages ahead of its clock
pin, at 22 ps each. The changed nets are routed again before the timing rounds.

.. list-table:: Global route from the tree of run route-5 (commit 4b1c8c6)
   :header-rows: 1

   * - Figure
     - Without balancing (route-5)
     - With balancing (2d452af)
   * - Gates changed
     - 0
     - 13 (4 given a buffer, 9 moved upstream)
   * - mclk skew at SS, at FF
     - 77.9 ps, 44.8 ps
     - 61.6 ps, 36.8 ps
   * - mclk insertion at SS
     - 332.9 ps
     - 327.1 ps
   * - Setup WNS at SS
     - +17.0 ps
     - +17.0 ps
   * - Hold at FF
     - +6.0 ps
     - +5.1 ps
   * - Overflow
     - 0
     - 0

Run route-6 took this global route to sign-off.

Fanout bound after global route
-------------------------------

Routes 5 and 6 failed the slew limit on the ``scan_en`` nets that reach the split clock gates' SE pins, with up to
135 loads on one BUFx24. Global route's estimate put the worst of them at 0.28 ns, and the routed wires at 0.51 ns,
so the repair after global route saw nothing to do. Two trials from route-5's tree added a fanout bound to that
repair.

.. list-table:: Global route with the balancing of 2d452af
   :header-rows: 1

   * - ``ROUTE_MAX_FANOUT``
     - none (grt-4)
     - 32
     - 64 (grt-5)
   * - Nets over the bound, buffers added
     - -
     - 372, 636
     - 67, 227
   * - Setup WNS at SS after the timing rounds
     - +17.0 ps
     - +6.0 ps
     - +12.6 ps
   * - Cells
     - 52,891
     - 53,482
     - 53,079

The bound of 64 splits the ``scan_en`` nets at the cost of 4.4 ps of setup at global route, and 32 cost 11 ps on
data nets. Neither has been routed, so its effect on the routed slew is not yet measured.

Early gates at the tree
-----------------------

Route-6 missed hold in scan shift at the register bridge's capture registers, which the balancing delayed at global
route, after the shift hold repair of the tree stage. Two trials from route-5's placement therefore delayed early
gates at the tree, before both hold repairs, and kept only the move of late gates upstream at global route. With
a limit of 28 ps before the mean the tree stage delayed one gate (skew 74.3 ps in its report); with 20 ps, and the
gates of registers at ports left out, it delayed seven, and the tree stage's skew was 62.7 ps at SS (route-5: 76.8
ps). Both trials then stopped at global route in the first timing repair with ``EST-0104`` (inconsistent parasitics
state), also after ``detailed_placement`` and ``global_connect`` were restored around the incremental route. A third
trial made the moves inside the incremental route of the repair after global route; it had not left that step 10
minutes after the repair's last message and was stopped. The cause was not found, and none of these changes is in
the flow.
