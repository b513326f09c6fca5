Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and seen to fail. The bad inputs were made in scratch
copies outside the repository and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make four-state`` (Icarus, ``tests/four_state``)
     - the trace port's valid flip-flop kept its value in reset
     - ``FOUR-STATE FAIL: 110 unknown control samples``
   * - ``make ci-place``, constraints
     - an SDC naming a port that does not exist, and one without the ``ring_out`` output delays
     - the STA warnings that stop the flow, and 576 unconstrained ports
   * - ``make ci-place``, macros and supplies
     - a macro moved onto another, and a macro with VDD disconnected
     - the overlap and the unconnected supply pin, exit 1
   * - ``scripts/check_floorplan.py``
     - ``ring_in`` expected on the east edge, and a macro halo raised to 2 um
     - 576 pin-side failures, and the halo failure, exit 1
   * - ``scripts/scan_shift_sim.py``
     - one flip-flop of chain 7 rewired to skip its predecessor, and a wrong expected chain length
     - 46 of 98 bits wrong, exit 1
   * - ``scripts/check_targets.py``
     - the same broken chain
     - ``chain 7 forks after 199 flip-flops``, exit 1
   * - ``model/gen_cases.py --check``
     - a committed case file changed by one bit
     - the file that differs, exit 1
   * - ``tests/test_model.py``
     - the model broken in eight places (pseudo-LRU update, S2 cancel, pad boundary, hit-to-miss conversion, queue
       room rule, way refill, S1 untracing, way invalidation) and the decoder's retire rule
     - failing tests in each case
   * - ``tb/ste_tb.sv``
     - one bit flipped in an expected word, in an expected register value, and in a received word
     - ``BENCH FAIL`` with the word or register that differs
   * - ``scripts/clock_report.tcl`` (``make clock-report``)
     - a schedule with one macro clock pin planned at 240 ps at SS instead of 289 ps, on the final database of
       route-3
     - that pin ``+51.8`` and ``MISS``, ``skew_schedule`` missed, ``clock report: 1 misses``, exit 2
   * - ``scripts/own_checks.py`` (``make own-checks``)
     - a pending list with a ``slvt_share`` row while the SLVT share passes, on route-3
     - ``slvt_share`` judged ``STALE``, ``own checks: 1 failed``, exit 1
   * - ``scripts/clock_report.tcl``, insertion and skew
     - the final database of route-2, whose unsplit tree has 83.4 ps of skew at SS; and the final database of
       route-3 read with every resistance of its SPEF multiplied by 20
     - ``mclk_skew`` ``MISS`` (83.4 ps); ``mclk_insertion`` ``MISS`` (911.3 ps), ``mclk_skew`` and
       ``skew_schedule`` ``MISS``, exit 2
   * - ``scripts/check_targets.py``, SLVT, hold cells and utilization
     - a copy of route-3's final database with every second LVT cell swapped to SLVT, every buffer renamed as a hold
       buffer and the core halved
     - ``slvt_share`` 47.7%, ``hold_cells`` 14.94% and ``utilization`` 124.8% each ``MISS``, exit 1
   * - ``scripts/check_views.py`` (``make check-views``)
     - copies of the views of route-6's final database with ``PIN tap_req_valid`` taken out of ``ste.lef`` and the
       setup constraint of ``ring_in[5]`` in ``ste_func_ss.lib`` scaled by 1.25
     - ``FAIL abstract pins`` (1463 signal pins against 1464 ports), ``FAIL abstract obstructions``, ``FAIL gds
       pins`` and ``FAIL liberty SS port arcs`` (34.9 ps at ``ring_in[5]``, limit 10 ps), ``VIEWS FAIL: 4 of 23
       checks failed``, exit 1
   * - ``scripts/hold_endpoints.tcl`` (``make shift-hold-endpoints``)
     - a list of endpoints with one pin that the database does not have, on route-11's final database
     - ``Error: no pin no_such_register$_DFF_P_/D``, exit 1; the rows read so far stay in a ``.partial`` file, and
       no CSV is written
   * - ``scripts/check_views.py`` (``make check-views``), flat timing of the hand-off SDC
     - on a copy of route-11's build, the rebuilt views with release 1.0's ``ste_shift.sdc`` put back; and the
       rebuilt views read with the kit's SEQ Liberty unmended
     - ``FAIL sdc shift SS slack`` (hold -7.4 ps at ``ring_out[6]$_DFF_P_/D`` from ``ring_in[6]``), ``FAIL sdc
       shift SS`` and ``FAIL sdc shift FF`` (reference registers 26.15 and 9.73 ps apart, limit 5 ps), ``VIEWS
       FAIL: 3 of 27 checks failed``, exit 1; with the kit's Liberty ``FAIL sdc shift SS slack`` and ``FAIL sdc
       shift FF slack`` (704 flip-flops clocked, 5808 that their clock edge does not reach) and both ``sdc
       shift`` comparisons not judged, because their sessions found no arrival at the view's reference register,
       ``VIEWS FAIL: 4 of 27 checks failed``, exit 1
