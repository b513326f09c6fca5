Sign-off 1: the first full sign-off run, on route-2
====================================================

Run route-2 took the flow of commit d8f5541 (``FILTER_COUNT`` 23, clock gates not yet split) through detailed
routing to no router violations (1 h 36 min on 8 threads), then through the setup ECO of commit 82f1db0 (131
LVT cells of failing paths swapped to SLVT, setup at SS from -30.5 ps to +8.8 ps on the flow's own extraction),
fill, GDS, and ``signoff run signoff/ste.toml`` in full. This database was written before the finishing stage
kept the router's patches, so the run measured that fault too.

The run's verdict was ``SIGNOFF FAIL`` with 20 checks passed. Its failures, each with the change that it called
for:

.. list-table::
   :header-rows: 1

   * - Check
     - What it reported
     - Cause and change
   * - routing, drc, lvs
     - 14,323 M2 minimum-area and 6,887 corner-spacing markers, 11,139 V1 enclosure markers in the deck, five
       database shapes missing from the GDS, and the note that no wire had a patch
     - the ECO wrote its database after ``extract_parasitics``, which drops the router's patches; the ECO now
       writes its swaps and the finishing stage applies them to the routed database (1963dbf)
   * - electrical
     - slew over the limit on 6,652 pins, all on ``scan_en`` (329 ns at SE pins), and no buffer at the 16
       ``scan_out`` ports
     - ``buffer_ports`` and ``repair_design`` skipped both nets while ``scan_mode`` and ``scan_en`` were held
       constant; they now run with the scan controls free (f420ef3)
   * - slack, shift only
     - removal from ``drst_n`` at the debug reset synchronizer (-74 ps at SS), and hold on 30 D inputs (-16 to
       -21 ps)
     - the resets are held released in shift, and the flow repairs hold under the shift constraints after the
       tree (f420ef3, dcffa2d)
   * - rtl
     - 516 of 6,494 registers' next states differ from the RTL
     - Yosys merged 17 flip-flops and folded four constant ones, which left RTL registers without a partner;
       flip-flops are now kept and the packer no longer stores a constant bit (f5187a9)
   * - ir
     - 2.61% on VDD and 2.65% on VSS against 2.5%, worst at the address cache macros
     - the macros draw 65 of the 79 mW; the M7 straps over the macro row are doubled (c4481ed)
   * - clocks
     - clock slew 157 ps against 60 ps at TT on 20 address cache pins
     - the long leaf nets under unsplit clock gates; commit 36c0e87 splits the gates
   * - record
     - ``runs/signoff.csv`` has no row
     - a run with ``--record`` is needed once the block passes

Setup at SS on sign-off's own extraction was +9.0 ps in function, and hold +16.8 ps at SS and +1.9 ps at FF. Power
was 79.5 mW, of which 65.4 mW is the macros' Liberty power. The drc check ran on 36 of the die's 162 windows.
