Run g12-4: the grade from a clean checkout, to global route
==========================================================

Run g12-4 ran ``make grade-1200`` in a fresh clone of commit 464ea64 with an empty build folder, on the flow's 8
threads up to global route. A first start of the same target at commit 4483b08 (macros still planned at 289 ps)
was stopped after its tree stage, whose figures are the same as g12-4's up to the point where the macros are hung;
it gave the tree-stage readings below that made the two changes of commits d2758fb and 464ea64. g12-4 itself was
stopped 15 minutes into detailed routing, once its global route report showed the cause given below.

Placement
---------

Placement gives +3.5 ps of setup at SS on the placement estimate, with 50,059 cells (one SLVT) at 58.1%
utilization. The worst path by class at SS (``make grade-1200-worst-paths G12_STAGE=place``; report
``place_classes.rpt``, cell and wire delay of the data path):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Cell, wire (ps)
   * - packer fill select
     - +38.7
     - 711.7, 19.8
   * - packer word write
     - +25.5
     - 701.1, 43.7
   * - request selection
     - +54.0
     - 673.7, 44.3
   * - filter stage
     - +156.2
     - 586.1, 29.7
   * - macro inputs
     - +83.9
     - 580.2, 93.9
   * - macro outputs, address cache loop
     - +233.1
     - 536.6, 10.1
   * - correlation loop
     - +296.4
     - 478.3, 5.3
   * - cache valid update
     - +33.0
     - 706.9, 39.1
   * - correlation update
     - +92.2
     - 661.8, 18.3
   * - reset release (worst mclk path)
     - +3.5
     - 724.0, 42.7
   * - register writes, reads
     - +96.9, +115.5
     - 658.7, 29.9; 615.4, 50.0
   * - ring in, ring out
     - +203.8, +65.1
     - 47.6, 40.4; 250.8, 22.1
   * - taps
     - +239.7
     - 138.1, 11.1
   * - crossings from and into mclk
     - +368.5, +646.2
     - 409.3, 21.0; 185.4, 1.2

Tree stage
----------

The tree stage report: setup +10.7 ps at SS, hold +15.9 ps at SS and +4.7 ps at FF, 53,209 cells, hold buffers
3.59% of cell area, 143 SLVT cells (0.3%), mclk insertion 329.6 ps and skew 74.5 ps at SS with the flip-flops' mean
at 297.9 ps (191.3, 41.4 and 174.5 ps at FF).

Two readings on the first start's tree database decided changes before global route:

* The skew schedule still planned the table macros at 1.0's 289 ps, 9 ps ahead of the flip-flops' mean: an early
  macro launch, which G2 rules out. Commit 464ea64 plans them at 298 ps, where the tree stage hangs them.
* The debug reset synchronizer, whose clock pins read 80.6 ps of clock slew at TT in g12-1's sign-off (limit 60),
  hangs with the second stage of ``main_reset_debug_sync`` on one dclk leaf (``clknet_1_1__leaf_dclk_regs``) whose
  loads lie 41 and 61 um from its BUFx12f driver, at the die's lower edge. Over all 1,963 clock nets only four
  reach farther than 50 um. Commit d2758fb gives each group of dclk or tclk leaf loads more than 30 um from their
  driver a buffer of its own before global route; in g12-4 that made 2 buffers, and the three pins read 14 ps at
  SS on the placement estimate.

Global route
------------

.. list-table:: Global route, flow's stage report
   :header-rows: 1

   * - Figure
     - g12-3
     - g12-4
   * - setup at SS after repair (corrected estimate, margin 45)
     - +45.3 ps
     - +44.8 ps
   * - hold at FF
     - +5.1 ps
     - +10.0 ps
   * - mclk insertion, skew and mean at SS
     - 336.8, 56.7 ps
     - 322.4, 73.3, 293.5 ps
   * - SLVT cells
     - 817 (1.48%)
     - 967 (1.8%)
   * - hold buffers and delay cells
     - 5.22%
     - 5.09%

The balancing moved 3 gates in its first pass and none in its second, and read the packer's packet gate at 280.0
to 284.6 ps, inside its window. The stage report put the same gate's 70 registers at 249.1 to 253.7 ps, the
earliest of the tree, which made the 73.3 ps of skew. The database after the balancing and its repairs
(``grt_balanced.odb``) already read 249.1 ps, so the repair rounds that follow the balancing moved it. Their
setup repair, which started from -107.3 ps, had swapped 7 of the 1,967 cells that drive clock nets to SLVT: the
clock multiplexer (an AO21x2), the trunk buffers ``clkbuf_0_event_queue.clk`` and ``clkbuf_1_1_0_event_queue.clk``,
``clkbuf_3_5_0_event_queue.clk``, one leaf and two delay buffers. The tree stage's database has no SLVT clock
driver. The packet gate's branch runs through the two swapped trunk buffers and gained about 30 ps on the rest.
g12-1's routed clock tree was 4.68% SLVT for the same reason.

Commit 61eee73 holds every clock net's driver don't-touch once the balancing is done. Run g12-5 took this run's
tree and ran global route again with it (``runs/g12_5.rst``).
