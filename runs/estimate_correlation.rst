Global route's parasitic estimate against extraction
====================================================

The repairs after global route (``flow/global_route.tcl`` and ``flow/grt_mode.tcl``) time the design on
``estimate_parasitics -global_routing``, with the layer and via values that the platform's ``setRC.tcl`` sets through
``set_wire_models``. In release 1.0's run route-11 that estimate gave +60.1 ps of setup at SS, and the routed wires
gave +0.8 ps once extracted with the platform's ``rcx_patterns.rules``. The flow therefore keeps
``ROUTE_SETUP_MARGIN`` at 60 ps. For the 1.2 GHz grade the estimate is corrected against extraction, so that the
margin can shrink to what is left of the error.

Note that the correction adds no slack by itself, because sign-off times the extracted wires.

Method
------

``grade/estimate_fit.py`` runs inside OpenROAD (``openroad -python``) with the flow's environment, and opens its
session as global route does: ``flow/setup.tcl``, the functional constraints with propagated clocks, ``scan_en``
left free, ``set_wire_models`` and the clock layers M5 to M7. It then compares the estimate with the extracted
SPEF net by net (total capacitance with coupling grounded, total resistance, and the Elmore delay from the driver to
each load with the loads' pin capacitance at SS) and endpoint by endpoint (setup slack at SS of every endpoint,
with each set of parasitics in turn).

In ``fit`` mode it reads a database with global route guides and the routed database that was extracted. It
compares the two netlists and keeps only nets that the route stage left unchanged. It then finds each layer's and
via's share of every resistor and capacitance in the estimate, from one estimate with that layer's or via's value
changed, and checks that the shares rebuild the platform's estimate. The capacitance of each layer is fitted to the
extracted total of every signal net, and the resistance of each layer and via to the extracted Elmore delay of every
signal load, both by nonnegative least squares. A layer or via that carries less than 1% of the fit keeps the
platform's value. The script writes ``grade/estimate_rc.tcl``, which sources the platform's ``setRC.tcl`` (so that
``set_wire_rc`` and placement's estimate stay as they are) and then sets the fitted values.

In ``check`` mode it reads a routed database, takes its wires and guides off in the session only, routes it again
with the flow's global route settings (``-congestion_iterations 100 -allow_congestion``, layer adjustment 0.25),
and compares the platform's estimate and the corrected one with the SPEF.

.. list-table:: Databases
   :header-rows: 1

   * - Name
     - Files read
     - Estimate
   * - route-11 (release 1.0)
     - ``build/ste``: ``grt.odb``, ``route.odb``, ``route.spef``
     - from ``grt.odb``'s guides, as the flow made it (fit)
   * - eco-6 (release 1.1)
     - ``build/r11/ste``: ``final.odb``, ``final.spef``
     - global route run again on its placement, 0 overflow, 555,399 um (check)
   * - route-11, routed again
     - ``build/ste``: ``route.odb``, ``route.spef``
     - global route run again on route-11's placement, 0 overflow, 551,273 um (check)

The route stage changed nothing in route-11's netlist: 54,693 nets in ``grt.odb`` and ``route.odb``, all unchanged,
and no instance moved or added. All 54,514 estimated nets are in the SPEF on both databases.

What differs
------------

Per unit length the platform's values are close to extraction, except M2's resistance, which extraction puts 36%
lower, and the capacitance of M3 to M6, which it puts 7 to 19% higher. The larger difference is in the lengths.
Global route connects each pin to its gcell's centre by a V1 via and an M2 stub, which almost doubles M2 and
overcounts the length of short nets. The routed signal nets carry about 1.8 V2 vias a pin, where the estimate's pin
stub has a V1 only.

.. list-table:: Route-11, signal nets. Extraction's values per routed um and per via are fitted on the routed lengths.
   :header-rows: 1

   * - Layer
     - Global route length (um)
     - Routed length (um)
     - Platform R, C per um
     - Extraction R, C per um
   * - M2
     - 137,812
     - 73,613
     - 46.2 ohm, 0.185 fF
     - 29.7 ohm, 0.177 fF
   * - M3
     - 166,152
     - 126,184
     - 36.3 ohm, 0.154 fF
     - 31.3 ohm, 0.184 fF
   * - M4
     - 103,410
     - 120,348
     - 20.3 ohm, 0.189 fF
     - 18.0 ohm, 0.206 fF
   * - M5
     - 38,682
     - 39,890
     - 19.3 ohm, 0.172 fF
     - 19.0 ohm, 0.183 fF
   * - M6
     - 62,113
     - 63,478
     - 11.9 ohm, 0.176 fF
     - 11.9 ohm, 0.197 fF
   * - M7
     - 949
     - 1,065
     - 12.5 ohm, 0.147 fF
     - 12.5 ohm, 0.126 fF

The routed signal nets of route-11 have 152,077 V1, 306,290 V2 and 93,746 V3 vias. Extraction gives 17.5 to 17.8 ohm
for each of V1 to V3 and 12.2 ohm for V4 and V5, against the platform's 17.2 and 11.8 ohm.

Short nets come out too large: the median signal net is estimated 17% above its extracted capacitance and 44% above
its resistance. Long and high-fanout nets come out too fast. Their totals are close (nets of 32 loads or more: -10%
capacitance, +3% resistance), but the routed tree chains the loads where the estimate's tree reaches each load
directly, so the Elmore delay to their far loads is up to 42 ps short. The packer's fill select is the largest case.
In a scratch timing report on route-11, the BUFx24 net ``net11441`` (``wire11443``, 50 loads) had 21.1 fF and
7,965 ohm estimated against 23.2 fF and 8,257 ohm extracted, and 61.7 ps of wire delay to ``_66414_/A2`` against
91.4 ps.

Clock nets are estimated 16% above their extracted capacitance (median) and 30% above their resistance, so the
estimate puts every clock late, by different amounts on different branches.

Fitted values
-------------

``grade/estimate_fit.py fit`` on route-11 wrote these values into ``grade/estimate_rc.tcl``. It fitted 52,456 signal
nets and 121,973 loads. M1, M7 and V4 to V6 carry less than 1% of the fit and keep the platform's values.

.. list-table:: Route-11 fit
   :header-rows: 1

   * - Layer or via
     - Platform R
     - Fitted R
     - Platform C
     - Fitted C
   * - M2
     - 46.2 ohm/um
     - 56.2 ohm/um
     - 0.1845 fF/um
     - 0.1867 fF/um
   * - M3
     - 36.3 ohm/um
     - 46.0 ohm/um
     - 0.1540 fF/um
     - 0.1875 fF/um
   * - M4
     - 20.3 ohm/um
     - 24.0 ohm/um
     - 0.1894 fF/um
     - 0.2071 fF/um
   * - M5
     - 19.3 ohm/um
     - 20.0 ohm/um
     - 0.1716 fF/um
     - 0.1811 fF/um
   * - M6
     - 11.9 ohm/um
     - 12.7 ohm/um
     - 0.1761 fF/um
     - 0.1972 fF/um
   * - V1
     - 17.2 ohm
     - 32.7 ohm
     -
     -
   * - V2
     - 17.2 ohm
     - 16.9 ohm
     -
     -
   * - V3
     - 17.2 ohm
     - 17.5 ohm
     -
     -

The fitted V1 stands for the V1 and V2 that every routed pin access has. The higher M2 and M3 resistance makes the
estimate's short trunk to a far load as slow as the routed chain.

Nets before and after
---------------------

Errors are estimate against extraction: capacitance and resistance per net in percent, Elmore delay per load in ps.
"Under" is the largest amount by which the estimate is faster than extraction.

.. list-table:: Per-net errors
   :header-rows: 1

   * - Database, nets
     - C median, p95
     - R median, p95
     - Delay median, p95
     - Delay under
   * - route-11, signal, before
     - +17.2%, 239%
     - +44.0%, 184%
     - -0.01, 9.5 ps
     - 41.7 ps
   * - route-11, signal, after
     - +28.1%, 266%
     - +107%, 332%
     - +0.07, 5.2 ps
     - 28.1 ps
   * - route-11, 32 loads or more, before
     - -10.0%, 20.2%
     - +3.3%, 12.5%
     - -5.03, 21.4 ps
     - 41.7 ps
   * - route-11, 32 loads or more, after
     - -1.2%, 16.9%
     - +42.2%, 58.7%
     - +0.21, 13.0 ps
     - 28.1 ps
   * - route-11, clock, before
     - +16.3%, 129%
     - +29.7%, 135%
     - +0.18, 0.8 ps
     - 2.6 ps
   * - route-11, clock, after
     - +27.2%, 149%
     - +75.9%, 206%
     - +0.45, 1.4 ps
     - 1.7 ps
   * - eco-6, signal, before
     - +17.9%, 245%
     - +39.3%, 137%
     - -0.00, 11.4 ps
     - 73.8 ps
   * - eco-6, signal, after
     - +28.7%, 273%
     - +101%, 248%
     - +0.08, 8.4 ps
     - 66.8 ps
   * - eco-6, 32 loads or more, before
     - -9.6%, 20.2%
     - +3.1%, 13.6%
     - -4.88, 25.2 ps
     - 71.5 ps
   * - eco-6, 32 loads or more, after
     - -0.4%, 17.2%
     - +42.0%, 59.4%
     - +0.02, 19.6 ps
     - 64.9 ps
   * - eco-6, clock, before
     - +16.2%, 133%
     - +32.1%, 136%
     - +0.20, 1.1 ps
     - 5.0 ps
   * - eco-6, clock, after
     - +26.5%, 152%
     - +79.4%, 208%
     - +0.48, 1.7 ps
     - 3.8 ps

The correction centres the delay of high-fanout loads and narrows its 95th percentile by 22 to 39%, at the price
of larger totals on short nets and clock nets.

Endpoints before and after
--------------------------

The error is the estimate's setup slack at SS less the extracted one, over the worst endpoints by extracted slack. A
positive error is optimistic. The spread is the 95th percentile less the median.

.. list-table:: Endpoint errors (ps)
   :header-rows: 1

   * - Database, endpoints
     - Mean
     - Median
     - Spread
     - Max optimistic
     - Where
   * - route-11, 100, before
     - +21.4
     - +13.1
     - 41.7
     - +59.9
     - ``event_queue.request_selected``
   * - route-11, 100, after
     - -27.3
     - -38.5
     - 45.2
     - +11.0
     - ``event_queue.request_selected``
   * - route-11, 500, before
     - +13.1
     - +9.8
     - 34.0
     - +76.4
     - ``register_bridge.hold_read_data[9]``
   * - route-11, 500, after
     - -28.8
     - -37.2
     - 39.9
     - +43.1
     - ``register_bridge.hold_read_data[9]``
   * - eco-6, 100, before
     - -54.7
     - -67.6
     - 76.2
     - +66.2
     - ``register_bridge.hold_read_data[9]``
   * - eco-6, 100, after
     - -128.0
     - -149.3
     - 97.4
     - +34.4
     - ``register_bridge.hold_read_data[9]``
   * - eco-6, 500, before
     - -77.6
     - -74.1
     - 74.4
     - +73.0
     - ``register_bridge.hold_read_data[11]``
   * - eco-6, 500, after
     - -147.3
     - -151.9
     - 98.8
     - +35.6
     - ``register_bridge.hold_read_data[11]``
   * - route-11 routed again, 500, before
     - +3.5
     - +14.7
     - 34.4
     - +79.1
     - ``fifo_word[44]``
   * - route-11 routed again, 500, after
     - -37.3
     - -18.6
     - 30.3
     - +39.5
     - ``fifo_word[44]``

On route-11 the worst setup slack at SS is +60.1 ps estimated before, +7.6 ps after and +0.8 ps extracted. The fill
select paths that made 1.0's gap (``fifo_word[23]``, ``packer.accumulator[104]`` to ``[106]``) go from 51 to 57 ps
optimistic to 3 to 7 ps. After the correction the largest optimistic errors on every database are at the register
bridge's ``hold_read_data`` registers. On route-11's ``hold_read_data[9]`` the corrected estimate puts the capture
clock 26 ps late and the launch clock 17 ps late, and the data path is 31 ps faster than extracted, through several
medium nets whose capacitance is a little short.

A fresh global route is not the flow's. On eco-6's placement it routed 85 nets of over 20 um at more than twice
their length in route-11's guides (``_11829_``: 79 um in the guides, 209 um routed again, 29.9 fF estimated against
11.1 fF extracted), and about 400 endpoints in the trace pipeline, led by ``address_cache.valid_bits``, came out 60
to 140 ps pessimistic, which sets eco-6's median. Detours only make the estimate slower, so the optimistic side, which sets the margin, is still
measured.

Residual and margin
-------------------

The worst optimistic error after correction over the worst 500 endpoints is 35.6 ps on eco-6, the check database.
It is 43.1 ps on route-11, the fit database, and 39.5 ps on route-11 routed again. The grade's repair after global
route should therefore run with ``ROUTE_SETUP_MARGIN`` at 45 ps and the corrected file, that is
``RC_FILE=grade/estimate_rc.tcl ROUTE_SETUP_MARGIN=45`` on the grade's sub-make. Without the correction the same
check needs 80 ps (79.1 ps on route-11 routed again), so 1.0's 60 ps does not cover the register bridge, whose paths
had slack to spare at 943 ps but will not at 833 ps.

Note that the correction moves the bias and does not narrow the spread. After it the median endpoint of route-11 is
37 ps pessimistic, so a repair to a 45 ps margin works about 82 ps above the extracted need there, against about
70 ps with the platform's values and an 80 ps margin. A scratch run on route-11 tried seven blends of the resistance
and capacitance between the platform's and the fitted values. None lowered both the 500 endpoints' max-minus-median
(61 ps at best against 67 ps) and their p95-minus-median (27 ps at best against 34 ps). The rest of the error comes
from the shape of the routed trees and the clock branches, which a value per layer cannot follow. What the
correction does give is that the fill select and other high-fanout paths are no longer the estimate's blind spot.

Bad inputs
----------

The script was run twice on bad inputs, and both runs stopped with exit status 1:

- ``fit`` with ``--db build/ste/place.odb``, which has no guides:
  ``Error: build/ste/place.odb holds no global route guides, so global route's estimate cannot be made``
- ``fit`` on route-11 with a SPEF that holds only route-11's header:
  ``Error: .../no_nets.spef annotates 0 of the 54514 estimated nets, under 95%``

A Tcl error in any step, a SPEF without units, no endpoint in a timing report, no global route length for the
layers, an overflow or a missing summary in ``check`` mode's global route, and shares that do not rebuild the
estimate stop the script the same way.

Not checked
-----------

- Hold and the FF corner. The file sets the same values at both corners, and the hold repair after global route
  (``ROUTE_HOLD_MARGIN``, the register bridge's extra hold in scan shift) was not compared with extraction.
- Scan shift, and the clock gate balancing in ``flow/global_route.tcl``, whose window was set from the platform's
  estimate and will see later clocks with the corrected one.
- Eco-6 is route-11 with 31 cells added, 3 removed and 240 nets rerouted, so it checks the fit on the same
  placement, not an independent one. The grade's own routed build is checked in the section below.
- Which nets make the trace pipeline's pessimism on eco-6. Only one fresh-route detour was traced to a path.
- Placement's estimate, which the file leaves as the platform sets it.

The runs took about 12 minutes (fit) and 9 minutes (check) on 4 threads, with the estimates' SPEF and reports in a
scratch folder outside the repository. The commands were:

.. code-block:: sh

   openroad -python -no_splash -exit grade/estimate_fit.py fit --name route-11 --db build/ste/grt.odb \
     --routed build/ste/route.odb --spef build/ste/route.spef --rc grade/estimate_rc.tcl \
     --work WORK/route-11 --report WORK/route-11/report.txt
   openroad -python -no_splash -exit grade/estimate_fit.py check --name eco-6 --db build/r11/ste/final.odb \
     --spef build/r11/ste/final.spef --rc grade/estimate_rc.tcl --work WORK/eco-6 --report WORK/eco-6/report.txt

Check on the grade's own build (g12-5)
--------------------------------------

``make grade-1200-estimate-grade G12_RUN=g12-5`` ran the check mode on run g12-5's final database and extraction,
an independent placement and netlist at 833 ps, with the grade's constraints (4 threads). Over the worst 500
endpoints by extracted slack at SS:

::

   endpoints           mean  median  spread  max optimistic  max pessimistic  at
         500 before     0.9    -0.4    40.2            62.5             49.6  register_bridge.hold_read_data[31]$_SDFF_PP0_/D
         500 after    -27.1   -23.8    38.5            39.0             87.1  register_bridge.hold_read_data[31]$_SDFF_PP0_/D

The corrected estimate's worst optimistic error, 39.0 ps, lies within the grade's 45 ps margin, as it did on
route-11 (43.1) and eco-6 (35.6). Without the file it would have been 62.5 ps. The correction reads these paths
23.8 ps pessimistic in the median. Clock nets' Elmore delay is read 0.32 ps longer per load in the median after
the correction (0.06 before); over the trees' depth the corrected estimate put the flip-flops' mean arrival at
310.2 ps at global route, against 297.5 ps once routed (``runs/g12_5.rst``), so clock arrivals at global route are
read late and the fit does not serve them.
