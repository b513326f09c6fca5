Run g12-3: two-pass clock gate balancing, to global route
=========================================================

Run g12-3 took g12-2's clock tree database (``build/g12-2``, the same settings up to the tree) and ran the global
route stage again with commit b97a114's grade script (``make grade-1200-grt G12_DIR=build/g12-2``), on 8 threads.
The balancing window is back at 1.0's 28 ps either side of the mean, and the balancing runs in two passes, each
moving at most three gates onto one upstream net, with the arrivals read afresh for the second pass. The estimate is
the corrected one, with the 45 ps margin.

The first pass balanced 5 gates and the second none. After the repairs the clock figures are well inside their
limits, where g12-1 (one pass, 23 gates) and g12-2 (window 28/10, 146 gates) were not.

.. list-table:: Global route, flow's stage report
   :header-rows: 1

   * - Figure
     - g12-1
     - g12-2
     - g12-3
   * - setup at SS after repair (estimate, margin)
     - +60.4 ps (platform's, 60)
     - +45.0 ps (corrected, 45)
     - +45.3 ps (corrected, 45)
   * - hold at FF
     - +10.1 ps
     - +5.1 ps
     - +5.1 ps
   * - mclk insertion and skew at SS
     - 348.7, 78.8 ps
     - 387.5, 108.0 ps
     - 336.8, 56.7 ps
   * - mclk insertion and skew at FF
     - 200.3, 43.5 ps
     - 235.4, 72.6 ps
     - 200.2, 36.8 ps
   * - SLVT cells
     - 740 (1.33%)
     - 678 (1.21%)
     - 817 (1.48%)
   * - hold buffers and delay cells
     - 5.71%
     - 6.10%
     - 5.22%

On the corrected estimate the worst classes were ring out (+58.1 ps), the packer's fill select (+66.4 ps), the
correlation update (+67.9 ps), register writes (+74.4 ps) and the address cache update (+74.5 ps). The request
selection, g12-1's worst routed class, was at +93.3 ps. The corrected estimate reads these paths about 37 ps
pessimistic in the median, so they are expected to route with more slack than their global route figures less
the 45 ps margin suggest.

g12-3 has no overflow and its timing meets the margin, so it is ready for detailed routing, which was not started
in this session because it takes about four hours.
