Route-11 views: shift hold at ring_in[6]
========================================

Read flat in OpenSTA on route-11's final netlist and SPEF, release 1.0's ``ste_shift.sdc`` gave -7.4 ps of hold at SS
and +1.7 ps at FF from ``ring_in[6]`` to ``ring_out[6]``. The sign-off command gave +10.9 ps and +8.5 ps on the same
path. The views check passed the file, because it compared it only with the project's SDC read in the same way.

Both sessions time the same path with the same capture clock (364.2 ps at SS), data path, corner, driving cell, load
and parasitics. The SPEF that sign-off extracted and ``final.spef`` differ only in their headers. They differ in the
register from which the input budget counts. OpenSTA on the view, at SS::

     297.25 ^ clkbuf_leaf_5_event_queue.clk_regs/Y (BUFx8_ASAP7_75t_L)
      2.48  299.73 ^ ring_out[218]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.00  299.73 v input external delay
            365.49   data arrival time
            372.94   data required time
             -7.44   slack (VIOLATED)

The sign-off command's hold report in shift at SS::

      0.0172    0.3173 ^ clkbuf_1_0__f_event_queue.entry[5].entry_gate_part2_clock/Y (BUFx12f_ASAP7_75t_L)
      0.0008    0.3180 ^ event_queue.entry[5].data[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0000    0.3180 v input external delay
                0.3838   data arrival time
                0.3729   data required time
                0.0109   slack (MET)

Cause
-----

Sign-off's reference register sits behind a clock gate, and in the project's sessions no rising edge passed a clock
gate in shift. The kit's ``ICGx1_ASAP7_75t_L`` has a falling-only CLK to GCLK arc under the condition
``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1 the condition is true, and OpenSTA disables the unconditional arc
that carries the rising edge. At ``event_queue.entry[5].entry_gate_part2/GCLK`` a one-corner session at SS found
only a late fall arrival (340.6 ps) with the kit's Liberty, and a late rise at 328.9 ps as well with the condition
removed. The sign-off command reads its own copy of the SEQ Liberty without that condition.

The mean dclk arrival, from which ``at_mean_arrival`` picks its register, therefore covered different registers:

.. list-table::
   :header-rows: 1

   * - Liberty of the session
     - Register clock pins in the mean
     - Mean at SS
     - Mean at FF
     - Register chosen (SS; FF)
   * - kit's, unmended
     - 695, 576 of them the ring registers
     - 325.3 ps
     - 189.2 ps
     - ``ring_out[218]``; ``ring_out[218]``
   * - condition removed
     - 6,503
     - 346.1 ps
     - 197.5 ps
     - ``event_queue.entry[5].data[26]``; ``register_file.counter[278]``

The second row is sign-off's choice at each corner. The ring registers are scheduled ahead of the mean, so the view's
budgets counted from a register 18.3 ps earlier than sign-off's at SS, and hold at ``ring_in[6]`` lost the same
18.3 ps. The constraint file is right as written, and the fault lies in the Liberty that the view was resolved on.

Fix
---

``make views`` now writes copies of the SEQ Liberty without the condition (``flow/views_liberty.py``, into
``build/ste/views_lib/``), and resolves and checks both SDC files on them. The rebuilt ``ste_shift.sdc`` counts every
budget from ``fifo_word[1]$_SDFF_PP0_/CLK``, the register nearest the mean at both corners. ``ste_func.sdc``, the
timing models, the abstract, the netlists, the SPEF and the GDS came out byte for byte the same as release 1.0's.

The views check now also fails when either mode's SDC, read flat on ``ste.v`` and the SPEF of each corner in its own
session, gives a negative setup or hold slack, or leaves a flip-flop without its clock edge. It also fails when the
view's reference register and sign-off's differ by more than 5 ps.

Figures
-------

``make views`` and ``make check-views`` ran on 3 threads on a copy of route-11's final database, SPEF, GDS and Liberty
(``VIEWS PASS: 0 of 27 checks failed``). The sign-off figures are from the release run's timing reports.

.. list-table::
   :header-rows: 1

   * - Shift, hold
     - Release 1.0 view
     - Rebuilt view
     - Sign-off command
   * - ``ring_in[6]`` at SS
     - -7.4 ps
     - +10.7 ps
     - +10.9 ps
   * - ``ring_in[6]`` at FF
     - +1.7 ps
     - +8.4 ps
     - +8.5 ps
   * - worst at SS
     - -7.4 ps
     - +10.7 ps
     - +10.9 ps
   * - worst at FF
     - +1.7 ps
     - +7.6 ps
     - +7.6 ps

The rebuilt view's worst setup in shift is 4,316.8 ps at SS and 4,488.9 ps at FF, against sign-off's 4,316.9 ps and
4,489.1 ps. The function mode's figures did not change (setup +8.8 ps at SS, hold +7.6 ps at FF).

Not settled
-----------

The flow's shift stages (the tree, global route and the hold ECO) read the shift constraints with ``scan_en`` held at
1 on the kit's Liberty and free it only afterwards, so their budgets are resolved on the unmended gates too. A session
that reads route-11's final database and SPEF, then the shift constraints, and then frees ``scan_en`` picks
``ring_out[218]`` and gives -7.4 ps at ``ring_in[6]`` at SS. The stages themselves read the constraints before their
parasitics, and the register that each of them picked was not read back. Their shift repairs are likely to have seen
hold at the inputs too tight and at the outputs too loose, by about 18 ps at SS. The release flow was left as it is,
because its stages' stamps hash those files, and sign-off passed on the routed design. A rebuild of the flow should
read the same mended Liberty.
