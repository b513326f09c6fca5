Release 1.1 ECO: patch and incremental route
============================================

Release 1.1 is made on release 1.0's final database, rebuilt from an empty build folder (``runs/rebuild_1_0.rst``).
This record covers the ECO up to its detailed route, which had not converged when this record was written. Release
1.1 is not signed off.

Patch
-----

``eco/patch_netlist.py`` compared release 1.0's final netlist (53,854 cells with the kit's fill left out) with the
patched RTL synthesized by the flow's own synthesis (45,524 cells, 6,506 flip-flops), on 16,384 random states with
``scan_en`` and ``scan_mode`` at 0::

   compared 8589 endpoints: 16 changed, 3 registers only in new
   keep point trace_pipeline.drop_cancels_1_0 -> trace_pipeline.drop_cancels: old net(s) _29605_, 2 loads moved to r11_net_2
   ...
   compared 8589 endpoints: 7 changed, 0 registers only in new
   7 endpoint pins rewired (0 at the head of a buffer chain), 26 cells copied
   3 cells removed
   the 19 changed endpoints are those of eco/changed_endpoints.txt
   compared 8589 endpoints: 0 changed, 0 registers only in new
   PASS patch written to build/r11/ste/patch.json: 29 cells added, 3 removed, 11 pins reconnected

The six keep points (the cancel and read data bits 1, 2, 3, 8 and 9) each found exactly one net of the 1.0
database and added one gate on it. Without them, a first version of the patch copied the read data's whole
multiplexer for each changed bit: 236 cells added and 208 removed. The 29 cells are 26 gates and the three switch
flip-flops (``SDFHx1``), and the three removed cells are the two inverters and the AND gate that fed S1's kind
register and the table's S2 drop register alone.

The stage then stitched the switches into chain 3, between ``TRACE_ENABLE``'s flip-flop and
``filter_bank.matcher[0].match.enable``, so that chain grows from 451 or 452 to 454 or 455 flip-flops, and legalized
the new cells with every other cell locked: no old cell moved. 57 nets changed their pins and lost their wires.

Incremental route
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1 (4 threads)
     - Wires taken off the 57 nets and every signal net of the new cells' neighbours (2,326 nets), fill taken
       off within 3 um of the new cells
     - The router's first pass worked over the whole block, 6 minutes for each tenth. Stopped.
   * - 2 (4 threads)
     - Wires taken off the 57 nets only
     - 1,443 violations after the first pass (M2 spacing 825, M1 spacing 212, shorts 211), 1,374 at 30% of the
       second. Stopped, to take all fill off.
   * - eco-1 (8 threads, d59092f)
     - Every fill cell taken off before the route
     - The same 1,443 violations after the first pass (22 minutes), so the fill was not their cause. Attempt 1
       stopped on ``[ERROR DRT-1231] Pin trace_pipeline.lookup_data\[63\]$_DFF_P_/SI does not have access point``
       in the second pass. Attempt 2, with that pin's net also ripped up: 1,443 after the first pass and 1,110 after
       the second, which took 22 minutes each.

Wire length after the first pass was 447,477 um against 1.0's 446,455 um, and vias 624,630 against 623,206. Only
57 nets were ripped up, so the incremental global route and the router changed far more wiring than the patch
needs. The likely cause is that the loaded database carries no global route guides, so ``global_route
-start_incremental`` routes every net again and the detailed router then rechecks and reroutes nets across the
block. This was not confirmed. The 1.0 closing runs met the same behaviour, which is why their setup ECO swaps
threshold voltages only, and route-8's hold ECO stopped inside its incremental route.

Not run yet: the ECO's setup swaps and hold ECO of both modes, fill, the GDS, the sign-off command on the ECO's
configuration, the project's own checks and the views of release 1.1.
