Run g12-5: g12-4's tree, clock drivers held, routed
===================================================

Run g12-5 continued ``make grade-1200`` in g12-4's clone, updated to commit 61eee73 (and f10e6f0's schedule rows,
which no stage reads), so that the stages up to the tree stayed g12-4's and global route ran again with every clock
net's driver held don't-touch after the balancing. Detailed route and the stages after it ran on 14 threads
(``G12_ROUTE_THREADS``). It is not a clean-checkout run, since its tree database came from g12-4's commit.

Global route
------------

The balancing made the same 3 moves as g12-4's. The repair rounds started from the same -107.3 ps and ended at
+36.2 ps before the mode repairs, and the stage report gave:

.. list-table:: Global route, flow's stage report
   :header-rows: 1

   * - Figure
     - g12-4
     - g12-5
   * - setup at SS after repair (corrected estimate, margin 45)
     - +44.8 ps
     - +45.1 ps
   * - hold at SS, at FF
     - +22.9, +10.0 ps
     - +23.1, +10.0 ps
   * - mclk insertion, skew and mean at SS
     - 322.4, 73.3, 293.5 ps
     - 335.8, 55.7, 310.2 ps
   * - mclk insertion, skew and mean at FF
     - 194.7, 41.6, 176.2 ps
     - 199.1, 35.9, 181.8 ps
   * - SLVT cells
     - 967 (1.8%)
     - 652 (1.2%)
   * - hold buffers and delay cells
     - 5.09%
     - 5.38%
   * - cells, overflow
     - 55,147, 0
     - 55,411, 0

The clock report's own script on this database, on the corrected estimate, put every one of the 715 scheduled pins
within 20 ps of the plan that g12-4's tree stage had given, the tap valids at +19.7 ps the farthest. Commit f10e6f0
took the port groups' planned arrivals from these global route readings before detailed routing.

Detailed route
--------------

Detailed route took 78 minutes on 14 threads, with 23,788, 4,770, 3,911, 199, 11, 2, 2 and 0 violations in eight
passes. The route stage's report, on extraction:

::

   route: setup at SS: worst 34.5 ps, total 0.0 ps
   route: hold: worst 21.0 ps at SS, -0.8 ps at FF
   route: cells: 55411, 7175.3 um2, utilization 64.2% with macros
   route: hold buffers: 5292, 385.8 um2, 5.38% of cell area
   route: SLVT: 652 cells, 1.2% of cells
   route: mclk at SS: insertion 327.0 ps, skew 62.3 ps, mean 297.6 ps over 5628 flip-flops
   route: mclk at FF: insertion 193.0 ps, skew 37.0 ps, mean 174.3 ps over 5628 flip-flops

Setup came out 10.6 ps under global route's figure on the corrected estimate, inside its 45 ps margin. The routed
mclk mean at SS (297.6 ps) is the tree stage's (297.9 ps), 12.6 ps earlier than global route's estimate read it:
the estimate's correction was fitted on signal paths' slack, and it reads the clock trees late.

ECO
---

The setup ECO swapped no cell (setup above its 5 ps margin). The hold ECO in scan shift started from -0.8 ps at FF
(``trace_fifo.memory.macro/wdata_in[12]``) and inserted 3 hold buffers; its first incremental route stopped on
DRT-1231 at ``event_queue.entry[4].data[61]$_SDFF_PN0_/SI`` and the make rule ran it again with that pin's wires
taken off too.
