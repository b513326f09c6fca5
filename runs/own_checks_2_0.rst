Own checks: SLVT share and hold cells over logic cells
======================================================

The specification limits SLVT cells to 28% of cells and hold buffers and delay cells to under 8% of standard-cell
area. Both figures are judged by ``scripts/check_targets.py`` on the final database, and the flow's stage report
prints them again in ``final_report.rpt`` and ``eco_report.rpt``. Until this change the two gave different figures
for the same database, because they counted different cells.

Cause and fix
-------------

The own check counted every instance except macros and fill, so the 2,644 tap cells (77.1 um2) stood in the SLVT
share's denominator and in the standard-cell area. The stage report counts 53,873 cells on eco-6's final database,
where the own check counted 56,517. The hold figure also used a narrower set of hold cells than the stage report
(``hold*`` buffers only, and ``HB*`` delay cells), although on both builds the two sets held the same 4,393 cells.

Both rows now count logic cells only: macros, fill, taps and decap are left out, by the same master-name rule as the
stage report (``FILLER``, ``TAPCELL``, ``DECAP``). The check stops with an error when a physical-only master (well
tap, spacer, end cap, antenna) is not caught by that rule, so that the two can never part silently. Hold cells are
the instances named ``hold*``, which the flow's hold repair adds, and the kit's ``HB*`` and ``DLY*`` delay cells,
over the area of the logic cells. This is the stage report's definition, so there is one hold figure. The limits are
unchanged (28% and 8%). Utilization still counts taps with the cells and macros and gives the same figure as before.

Figures
-------

Each row was read with the check as committed at 9637f6d and with the new one, on the final database of each
build. The stage report's line is from ``final_report.rpt`` in the same build folder.

.. list-table::
   :header-rows: 1

   * - Database
     - Figure
     - Check before
     - Check now
     - Stage report
   * - route-11 (release 1.0)
     - SLVT share
     - 0.3% (184 of 56,489)
     - 0.34% (184 of 53,845)
     - 0.3% (184 of 53,845 cells)
   * - route-11 (release 1.0)
     - hold cells
     - 4.52% (4,393 cells)
     - 4.57% (4,393 cells)
     - 4.57% (4,393, 320.2 of 7,010.4 um2)
   * - eco-6 (release 1.1)
     - SLVT share
     - 0.3% (184 of 56,517)
     - 0.34% (184 of 53,873)
     - 0.3% (184 of 53,873 cells)
   * - eco-6 (release 1.1)
     - hold cells
     - 4.52% (4,393 cells)
     - 4.57% (4,393 cells)
     - 4.57% (4,393, 320.2 of 7,013.5 um2)

The new check also gave the stage report's figures on each build's ``eco.odb`` (against ``eco_report.rpt``), and on
route-11's ``cts_func.odb``, whose ``cts_report.rpt`` has a different figure (3.42%, 3,242 cells, 117 SLVT of
52,591). The check's line on eco-6::

   target slvt_share         | SLVT share of logic cells      | 0.34% (184 of 53873)                 | <= 28%           | pass
   target hold_cells         | hold buffers and delay cells   | 4.57% of area (4393 cells)           | < 8%             | pass

SLVT share by unit
------------------

``scripts/vt_by_unit.py`` splits the same logic cells by unit of the design. Registers, clock gates and macros belong
to the unit that their instance name gives. Synthesis is flat, so a register of a module output carries the name of the
net that it drives (``capture_request_data`` belongs to tap capture, ``fifo_word`` to the packer, ``access_address``
and ``reg_rdata`` to the register bridge, ``directory_off`` to the register file). The trace pipeline's own stage
registers (``lookup_*``, ``update_*``, ``pack_*`` and its counters) form the unit "pipeline stages". A register or
macro that matches no unit stops the script.

A combinational cell is walked forward through combinational cells to the first register, clock gate, macro or output
port. It goes to the unit that owns most of the registers and macros reached at their data pins, with a tie going to
the unit listed first. A cell that reaches none of them goes to the clock tree if it reaches a clock pin, to the scan
tree if it reaches only scan enable and scan in pins or the ``scan_out`` ports, and otherwise to "ports". A cell whose
outputs drive nothing is judged by the nets at its inputs. On both databases these are the clock tree's 504 dummy loads
(``clkload*``) and one delay buffer, ``delaybuf_80_mclk``, whose output net ``delaynet_80_mclk`` has no load.
The script ends with an error if its total differs from the check's count of logic cells.

You can run it on any database with::

   openroad -no_init -no_splash -exit -threads 4 -python scripts/vt_by_unit.py build/r11/ste/final.odb

It took 9 s on route-11 and 11 s on eco-6 (53,845 and 53,873 logic cells).

.. list-table::
   :header-rows: 1

   * - Unit
     - route-11 cells
     - SLVT
     - Share
     - eco-6 cells
     - SLVT
     - Share
   * - ring
     - 1,597
     - 0
     - 0.00%
     - 1,597
     - 0
     - 0.00%
   * - tap capture
     - 920
     - 5
     - 0.54%
     - 920
     - 5
     - 0.54%
   * - filter bank
     - 9,186
     - 0
     - 0.00%
     - 9,186
     - 0
     - 0.00%
   * - event queue
     - 9,232
     - 31
     - 0.34%
     - 9,232
     - 31
     - 0.34%
   * - address cache
     - 4,379
     - 9
     - 0.21%
     - 4,380
     - 9
     - 0.21%
   * - correlation table
     - 6,249
     - 2
     - 0.03%
     - 6,249
     - 2
     - 0.03%
   * - packet encoder
     - 291
     - 0
     - 0.00%
     - 291
     - 0
     - 0.00%
   * - packer
     - 8,008
     - 22
     - 0.27%
     - 8,013
     - 22
     - 0.27%
   * - pipeline stages
     - 1,293
     - 0
     - 0.00%
     - 1,298
     - 0
     - 0.00%
   * - trace FIFO
     - 575
     - 0
     - 0.00%
     - 575
     - 0
     - 0.00%
   * - register bridge
     - 2,715
     - 0
     - 0.00%
     - 2,726
     - 0
     - 0.00%
   * - register file
     - 1,984
     - 3
     - 0.15%
     - 1,990
     - 3
     - 0.15%
   * - reset synchronizers
     - 40
     - 1
     - 2.50%
     - 40
     - 1
     - 2.50%
   * - clock tree
     - 2,171
     - 111
     - 5.11%
     - 2,171
     - 111
     - 5.11%
   * - scan tree
     - 3,275
     - 0
     - 0.00%
     - 3,275
     - 0
     - 0.00%
   * - ports
     - 1,930
     - 0
     - 0.00%
     - 1,930
     - 0
     - 0.00%
   * - total
     - 53,845
     - 184
     - 0.34%
     - 53,873
     - 184
     - 0.34%

Of the 184 SLVT cells, 111 are dummy loads that clock tree synthesis placed on leaf nets. They drive nothing and only
balance the load of their net. The remaining 73 are spread over the units. Eco-6 has 28 cells more than route-11 (31
added by the ECO, 3 removed), in the address cache, packer, pipeline stages, register bridge and register file, and
no unit's SLVT count changed.

Seen to fail
------------

The bad inputs were made from route-11's final database in scratch sessions and written outside the repository:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``slvt_share``
     - every third logic cell swapped to its SLVT master where one exists (17,887 swaps), written with
       ``writeDb``
     - ``33.56% (18071 of 53845)`` ``MISS``, exit 1; ``vt_by_unit.py`` on the same database gave 31.8% to 36.7% per
       unit and 33.56% in total
   * - ``hold_cells``
     - 6,500 unconnected ``HB1xp67_ASAP7_75t_L`` cells added (379.1 um2)
     - ``9.46% of area (10893 cells)`` ``MISS``, exit 1
   * - physical-only rule
     - a scratch copy of the check with ``TAPCELL`` taken out of the name rule
     - ``RuntimeError: physical-only cell PHY_EDGE_ROW_1_1_Right_0 (TAPCELL_ASAP7_75t_L, CORE_WELLTAP) is not
       matched by ^(FILLER|DECAP)``, exit 1
   * - ``vt_by_unit.py``
     - the database with added delay cells, with ``ring_out[5]`` renamed ``stray_register``
     - ``no unit for register or macro stray_register$_DFF_P_``, exit 1

What was not run: ``make own-checks`` on either build (the rows were read from ``make check-targets``'s script run
directly), and the script on release 2.0's build folder.

Outline and pins against release 1.0
------------------------------------

The grade must keep 1.0's outline, pins, pin order and power grid. ``scripts/pin_list.py`` writes the die area and
every pin shape of a database, signal and supply (the M7 supply pins are the grid's top straps), and
``make pin-check CHECK_DB=...`` compares a database with the list written from route-11's final database
(``grade/pins_1_0.txt``). The own checks run it on the final database as ``pins_as_1_0``. Route-11's list has 1,568
shapes. eco-6's final database and g12-1's global route database both equal it. With one edge of the ``dclk`` pin
moved by 2 database units in a scratch copy of the list, the check printed the missing and the moved shape and
``FAIL``, with exit status 1.

Release 1.0 and 1.1 stamps
--------------------------

The grade changes files that releases 1.0 and 1.1 also read: the Makefile (the schedule file as a setting), the
release 1.1 make file (the copy of the patched sources as a shared recipe) and the own checks. ``make
stamps-unchanged`` writes every stage stamp of ``make gds`` and ``make r11-gds`` afresh from the current tree in a
scratch folder and compares each with the build's (``scripts/stamps_unchanged.py``). On route-11's and eco-6's
builds (final DEFs with MD5 3883f52f... and 1e439bbd..., the released files) at commit 54bc13e's tree plus this
script, all 12 stamps of 1.0 and all 17 of 1.1 were unchanged. With ``FLOORPLAN_CHANNEL=11`` on the command line it
reported the floorplan stamp as changed and exited with status 1.
