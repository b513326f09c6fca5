Integration notes
=================

``ste`` is a flat ASAP7 block of 178.20 x 89.10 um that you place beside a mesh stop, with the mesh stop abutting
its north edge. The mesh's 576-bit data ring passes through it from west to east with one mclk register stage. The
three tap channels enter from the north, and the trace port, the register port and the test port sit on the south
edge. These notes give what the top must provide to each instance and what you get back. The ports and their
behaviour are specified in "Interface of the snoop trace encoder" (the interface specification), and the structure
and budgets in "Snoop trace encoder: specification and implementation plan" (the plan).

Release 1.2 (commit d474667, run r12-12's build) is the release for integration. The sections below describe the
block as release 1.0 built it; the section Release 1.2 gives what differs in release 1.2 and its figures, and
those figures stand where the two differ. The figures in the other sections come from run route-11, release 1.0's
closing run, unless another run is named. Its sign-off
closed both modes at SS, TT and FF: setup +8.8 ps at SS, hold +7.6 ps at FF in function and in scan shift
(``runs/route_10_11_closing.rst``). The release record (``runs/release_1_0.rst``) gives the verdict of the release
build.

Outline and pins
----------------

The die is 178.20 x 89.10 um with its origin at the south-west corner, and the core sits 2.16 um inside it on every
side (173.88 x 84.78 um). The floorplan sizes the die from the synthesized area at 53% starting utilization and a
2:1 aspect ratio, and the specification holds its area to at most 15,878 um2. This outline is the one of run route-4
at RTL freeze, and run route-11 has the same. The nine macros stand in one row along the south edge of the core, and
the south pins sit in the mouths of the channels between them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - west
     - ``ring_in[575:0]``
     - M4 for even bits, M6 for odd bits
     - Bit *i* on the track nearest 2.16 + (*i* + 0.5) x 0.1472 um from the south edge
   * - east
     - ``ring_out[575:0]``
     - M4 for even bits, M6 for odd bits
     - Bit *i* at the height of ``ring_in[i]``, so that abutted encoders line up
   * - north
     - ``mclk``
     - M5
     - At the centre, x = 89.10 um
   * - north
     - ``tap_req_valid``, ``tap_req_data[63:0]``
     - M5
     - West of ``mclk`` from about x = 62.6 um at a 0.384 um pitch, in that order and from bit 0 up
   * - north
     - ``tap_rsp_valid``, ``tap_rsp_data[23:0]``, ``tap_dir_valid``, ``tap_dir_data[31:0]``
     - M5
     - East of ``mclk`` from about x = 90.6 um at a 0.384 um pitch, in that order
   * - south
     - ``trace_valid``, ``trace_ready``, ``trace_data[63:0]``, ``tclk``, ``trst_n``
     - M5
     - In the mouth of the channel west of the trace FIFO, at the centre of the macro row
   * - south
     - ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
       ``dclk``, ``drst_n``, ``mrst_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - Spread evenly over the other channel mouths from west to east, in that order

The exact pin shapes are in the abstract (``ste.lef``, below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Input
     - Pin
     - What you provide
   * - ``mclk``
     - north centre
     - The mesh stop's clock, 943 ps (1.06 GHz). Balance the mesh stop's registers to the block's mclk arrival
       below, because the tap and ring budgets count from it.
   * - ``tclk``
     - south, with the trace port
     - The trace funnel's clock, 1,250 ps (800 MHz), asynchronous to mclk.
   * - ``dclk``
     - south, with the register port
     - The debug register network's clock, 10 ns (100 MHz), asynchronous to both. It is also the scan shift clock.

In function, hold ``scan_mode`` and ``scan_en`` at 0. ``scan_mode`` drives the clock multiplexers at the roots of the
mclk and tclk trees, and at 0 they pass mclk and tclk.

The mesh stop must match the block's mclk insertion delay at both corners. The specification limits it to 350 ps at
SS at every flip-flop that is not on the skew schedule, with at most 80 ps of skew among them.

.. list-table:: Clock arrival at the registers, from the clock pin
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mclk insertion delay (latest arrival at an unscheduled flip-flop)
     - 321.1 ps
     - 186.0 ps
   * - mclk skew among unscheduled flip-flops
     - 61.6 ps
     - 35.0 ps
   * - mclk mean arrival, from which the mclk budgets count
     - 290.1 ps
     - 169.1 ps
   * - tclk insertion delay (latest arrival; earliest, mean)
     - 280.6 ps (264.1, 276.3)
     - 164.0 ps (151.8, 159.5)
   * - dclk insertion delay (latest arrival; earliest, mean)
     - 343.7 ps (323.9, 329.4)
     - 198.9 ps (184.5, 188.8)

These are route-11's figures in function, from ``make clock-report`` on its final database with its extracted
parasitics. The mclk figures leave out the 715 scheduled clock pins (the macros, and the registers at the ring and
tap ports, which the schedule clocks 25 ps before the mean). In scan shift, dclk reaches the mclk and tclk trees through their multiplexers, and
the flow delays the dclk and tclk trees to the mclk tree's mean arrival in shift. The dclk tree keeps that delay in
function.

Resets
------

``mrst_n``, ``trst_n`` and ``drst_n`` are active low and asserted asynchronously. Each is released through a two-flop
synchronizer in every domain that it reaches, and you may drive them from any clock or from none. In release 1.2 a
domain that sees another domain's reset takes it through a reset synchronizer and a two-flop synchronizer of its own
clock, so that it sees both the assertion and the release at its own edges, and tclk sees ``mrst_n`` only through the
trace FIFO's clear handshake (interface specification, Resets, for the edges). A domain leaves
reset at the second rising edge of its clock after the reset input rises. Every other flip-flop with a reset takes it
synchronously. Keep each clock that a reset reaches running while the reset is asserted and through its release.

The resets need no order. At power-on, assert all three with the clocks running and release them in any order. The
testbench holds them for 50 ns at power-on and releases ``mrst_n``, ``trst_n`` and ``drst_n`` in that order, each at
a falling edge of its clock. Its runs of each reset alone in mid-traffic hold ``mrst_n`` for 60 ns, ``trst_n`` for
1,000 ns and ``drst_n`` for 35 ns. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Synchronized in
     - What it does
   * - ``mrst_n``
     - mclk, tclk, dclk
     - Clears the capture, queue, pipeline, packer, registers and counters, and invalidates the address cache and
       the correlation table. The taps are ignored until the first cycle after the reset. The words in the trace
       FIFO are lost, but a word that the trace port already offers stays offered until it is taken. The first word
       after the reset carries the restart flag. The register port does not acknowledge while mclk is in reset and
       performs a pending request once afterwards. The ring stage has no reset and keeps forwarding.
   * - ``trst_n``
     - tclk, mclk
     - Empties the trace FIFO and lowers ``trace_valid`` at once, without waiting for a tclk edge. mclk drops and
       counts packets while the reset lasts. The stream then restarts on a word boundary with the restart flag, a
       count packet if anything was dropped, and an absolute timestamp.
   * - ``drst_n``
     - dclk
     - Lowers ``reg_ack`` at once and abandons the dclk side of a register transfer. An access that mclk has
       already seen finishes without a second one. The port takes a new request once the mclk side is idle.

The exact outcomes are in the interface specification, section Resets.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers. The minimum delay of every
port is 0 ps. An input may therefore change from the mean arrival on, and an output changes no earlier than the
mean arrival. Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF, because no other figures
were given.

.. list-table:: Budgets in function
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Registers at the ports
   * - ``ring_in``
     - mclk
     - input delay 470 ps
     - ``ring_stage.ring_out``, the 576 ring registers
   * - ``ring_out``
     - mclk
     - output delay 470 ps
     - the same ring registers
   * - ``tap_*_valid``
     - mclk
     - input delay 380 ps
     - ``tap_capture.request_valid``, ``response_valid`` and ``directory_valid``, and the enables of the capture
       clock gates
   * - ``tap_req_data``, ``tap_rsp_data``, ``tap_dir_data``
     - mclk
     - input delay 380 ps
     - ``tap_capture.request_data``, ``response_data`` and ``directory_data``
   * - ``trace_ready``
     - tclk
     - input delay 560 ps
     - ``trace_fifo.offered`` and ``buffer_valid``, the read side's clock gates and the FIFO macro's read enable
   * - ``trace_valid``, ``trace_data``
     - tclk
     - output delay 560 ps
     - ``trace_fifo.offered`` (gated by the tclk reset) and ``trace_fifo.trace_data``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - dclk
     - input delay 5 ns
     - ``register_bridge.request_level``, ``acknowledge``, ``held_write``, ``held_address`` and
       ``held_write_data``
   * - ``reg_ack``, ``reg_rdata``
     - dclk
     - output delay 5 ns
     - ``register_bridge.acknowledge`` (gated by the dclk reset) and ``register_bridge.reg_rdata``
   * - ``scan_in``, ``scan_out``
     - dclk
     - input and output delay 5 ns
     - the first and last flip-flop of each chain, through the ``scan_mode`` gates

In scan shift every port, the resets included, has an input and output delay of 5 ns against dclk.

The mclk registers at ports are on the skew schedule, one row for each port group, with their offset from the mean
mclk arrival at SS and their planned arrival at SS and FF. A register ahead of the mean gives its input that much
more hold margin and takes as much from its setup, and at an output it works the other way. The tclk and dclk
registers at ports are not scheduled.

.. list-table:: Registers at ports on the skew schedule
   :header-rows: 1

   * - Schedule row
     - Registers
     - Offset at SS (ps)
     - Planned arrival at SS (ps)
     - Planned arrival at FF (ps)
   * - ``ports:ring_in*``
     - ``ring_stage.ring_out``
     - -17
     - 278
     - 174
   * - ``ports:tap_req_data*``
     - ``tap_capture.request_data``
     - -23
     - 272
     - 164
   * - ``ports:tap_rsp_data*``
     - ``tap_capture.response_data``
     - -25
     - 270
     - 162
   * - ``ports:tap_dir_data*``
     - ``tap_capture.directory_data``
     - +2
     - 297
     - 178
   * - ``ports:tap_*_valid``
     - ``tap_capture.request_valid``, ``response_valid``, ``directory_valid``
     - -3
     - 292
     - 174

The ring
~~~~~~~~

The ring has exactly one mclk register stage between ``ring_in`` and ``ring_out``, because the ring counts hops.
``ring_out[i]`` carries ``ring_in[i]`` one mclk cycle later. The ring registers have no reset, and the ring keeps
forwarding through ``mrst_n``. They stand in a column at mid-width, and the ring bits in the macro band cross the
macro row on M6. Because they sit mid-block, they cannot absorb skew, and the neighbours' budgets above are the whole
of the ring's timing. The budgets count from each block's mean mclk arrival, so any skew that the top leaves between
abutted encoders, or between an encoder and the mesh stop, comes out of them.

In scan shift the ring registers are on mclk chains, and ``ring_out`` carries scan data while you shift.

Power
-----

The block's supply pins are its VDD and VSS straps on M7, which run north-south. Both sets below are pins. Nothing of
the block is drawn on M8 or M9, and its signal routing stays on M1 to M7.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - Width
     - Pitch of each net
     - VDD to VSS
   * - over the logic
     - 0.416 um
     - 10.8 um
     - 5.4 um
   * - over each macro and its 1.08 um halo
     - 0.544 um
     - 2.16 um
     - 1.08 um

The top must drop a VDD and VSS pair of M8 straps onto these pins with the pairs at most 40 um apart, and with one
pair over the macro row along the south edge. The block's static drop was analysed with feed points wherever such
straps cross an M7 pin of their net, at the worst alignment that this allows. That alignment puts the pair over the
macro row just under the top of the shortest macros (y = 30.16 um), with VDD at y = 27.16 um and VSS at 29.16 um,
and the next pair 40 um north, which gives 59 feed points on each net. With this feed, run route-11 (commit 32a14d1)
gave 1.93% on VDD and 1.98% on VSS (13.9 mV) against the specification's 2.5% (15.8 mV at 0.63 V).

The drop analysis takes each macro at the specification's 1.5 mW at full rate. Run route-11 reported 82.3 mW for the
block in function with the sustained workload's activity, 65 mW of it the macros' Liberty power. Drops add across the
levels of a hierarchy, so count the block's figure together with your grid's drop from the bumps to the M8 straps
against the chip's limit.

Scan
----

To shift, drive ``scan_mode`` and ``scan_en`` to 1, hold the three resets at 1, and clock dclk at up to 100 MHz. The
multiplexers at the roots of the mclk and tclk trees (``main_clock_mux``, ``trace_clock_mux``) then pass dclk, so
every chain shifts on dclk. ``scan_en`` also holds every clock gate open. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Clock in shift
     - Flip-flops a chain
   * - 0 to 13
     - mclk
     - dclk through ``main_clock_mux``
     - 451 or 452
   * - 14
     - tclk
     - dclk through ``trace_clock_mux``
     - 84
   * - 15
     - dclk
     - dclk
     - 85

The mclk flip-flops are cut into fourteen strips of equal count from west to east, with chain 0 westmost. Each chain
runs up the west half of its strip and back down the east half, which brings both ends near the south pins. The
chains are stitched by location after global placement, and their lengths depend on the build. The flow writes them to
``build/ste/scan_chains.rpt`` with each chain's domain, length, wire length and first and last flip-flop. The shift
simulation of the final netlist passed through all 16 chains and 6,487 flip-flops in run route-11, whose chain
lengths the table gives.

SDFH passes each bit inverted, so a chain of odd length inverts its data. The reset synchronizers are on no chain,
nor, in releases 1.0 and 1.1, the FIFO flag synchronizers. In release 1.2 the two-flop synchronizers (the FIFO's
Gray pointer bits and clear handshake, and the copies of ``trst_n`` in mclk and ``mrst_n`` in dclk) have no
asynchronous reset and are scan flip-flops on the chains of their clock, each stage followed by the next, and no
chain ends on a first stage (``flow/scan_stitch.tcl`` stops the build otherwise). ``scan_in`` and ``scan_out`` pass through AND gates with ``scan_mode``. In function
``scan_in`` is therefore ignored and ``scan_out`` is 0. In shift, ``ring_out``, ``trace_valid``, ``trace_data``,
``reg_ack`` and ``reg_rdata`` follow the scan data in their registers.

The specification's modes are function and scan shift. A capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1)
is timed by neither set of constraints.

Registers
---------

The register port is a four-phase request and acknowledge on dclk with a 16-bit word address and 32-bit data. The
handshake, the register map and the outcome of an access that meets a reset are in the interface specification,
section Register port. A read of ``ID`` at address 0 needs no configuration and makes a good first check of the
connection.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/ste/views/``. ``make check-views``
reads every view back and fails if one is missing or does not read. It also times the SDC of each mode flat in
OpenSTA on ``ste.v`` and the SPEF, at SS and at FF in separate sessions, and fails on a negative setup or hold slack
or on a flip-flop that its clock edge does not reach.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Use
     - Limits
   * - ``ste.gds``
     - The sign-off layout, streamed by the flow with the kit's standard-cell layout merged in
     - Top-level DRC, LVS and the final merge
     - The kit has no layout for the fakeregfile macros, and their cells are empty.
   * - ``ste.lef``
     - Abstract with the size, the signal pins on their layers and edges, the M7 supply pins and obstructions on
       M1 to M7
     - Floorplan, placement and routing of the top
     - Nothing is drawn on M8 or M9, which are left free for your grid.
   * - ``ste_func_ss.lib``, ``ste_func_ff.lib``
     - Timing model in function at SS and FF, with arcs from ports to registers and from registers to ports, and
       the clock insertion. Each corner's model is written in an OpenROAD session of its own with only that
       corner's Liberty loaded, since with both loaded the FF model takes SS's clock-to-output, and from the
       functional SDC without its ``set_driving_cell`` lines, so that your own drivers come on top of the arcs
       (``flow/views.tcl``). ``make check-views`` compares each model with the flat block at its own corner.
     - Top-level timing with the block as one cell
     - There is no model of scan shift, and the model carries no derates. An arc that ends at a macro pin
       (``trace_ready`` into the FIFO's read enable) rests on the macros' typical-only Liberty and is an estimate.
       Each clock-to-output arc is the latest path only, while the earliest output of the flat block came up
       to 102.6 ps sooner at SS (``reg_ack``, route-6), so time hold at the block's outputs flat, with
       ``ste.v`` and the SPEF.
   * - ``ste.v``, ``ste_pg.v``
     - Final netlist, and the same with VDD and VSS pins
     - ``ste.v`` for timing and simulation, ``ste_pg.v`` for the top's LVS
     - Simulation needs models of the macros. The project's behavioural models are in ``tb/macros/``.
   * - SPEF, one file for each corner
     - Parasitics extracted from the routed wires
     - Flat timing of the top with ``ste.v``
     - The kit has one set of extraction rules, so the SS and FF files hold the same parasitics.
   * - ``ste_func.sdc``, ``ste_shift.sdc``
     - The constraints of both modes as signed off, resolved to plain SDC
     - The block's clocks, budgets and exceptions, and flat timing of the top
     - The budgets are resolved against the clock arrivals of the build. Use them with the netlist of the same
       build. Time ``ste_shift.sdc`` with the clock gates' Liberty mended as described below.

The skew schedule with its achieved arrivals is ``runs/skew_schedule_achieved.csv``. ``scripts/clock_report.tcl``
(``make clock-report``) writes it from the final database and its parasitics to ``build/ste/``, and the hand-off copy is
kept in ``runs/``. It has one row for every scheduled clock pin, which covers the sixteen clock pins of the table macros
and the clock pin of every register in a ``ports:`` row. Each row gives the schedule row, the offset and, at SS and at
FF, the planned arrival, the achieved arrival and their difference. The specification allows at most 20 ps between plan
and achieved arrival at each corner, and at most 150 ps of offset. The copy in ``runs/`` comes from run route-11: every one of
its 715 rows is within 20 ps of its plan, the macro clock pins within 12.7 ps at SS and 6.5 ps at FF, and the registers
at ports within 17.2 ps at SS and 10.6 ps at FF.

Scan shift and the kit's clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's 393 clock gates are the kit's ``ICGx1_ASAP7_75t_L``. Its Liberty gives the path from CLK to GCLK as an
unconditional arc and a falling-only arc under the condition ``(ENA) + (!ENA * SE)``. ``ste_shift.sdc`` holds
``scan_en``, and with it the SE pin of every gate, at 1. The condition is then true, and OpenSTA disables the
unconditional arc, which alone passes the rising edge. Read with the kit's Liberty as it stands, the shift
constraints clock only 704 of the 6,512 flip-flops, and the port budgets count from a register behind a gate that
no clock reaches. You must time ``ste_shift.sdc`` with copies of the kit's SEQ Liberty in which that condition is
removed from every ICG cell. The sign-off command times the block in this way. ``make views`` writes such copies to
``build/ste/views_lib/`` (``flow/views_liberty.py``), and both SDC files are resolved and checked on them. Function
mode is not affected, because ``scan_en`` is held at 0 there.

Release 1.0's ``ste_shift.sdc`` was resolved on the kit's Liberty unmended. Its mean dclk arrival then covered only
695 register clock pins, 576 of them the ring registers, which the skew schedule clocks ahead of the mean. The
mean came out at 325.3 ps at SS instead of 346.1 ps, and the budgets counted from ``ring_out[218]``, whose early
arrival is 18.3 ps before that of sign-off's reference register at SS. Hold at ``ring_in[6]`` lost exactly that.
The rebuilt view counts from ``fifo_word[1]``, whose arrival is within 0.2 ps of sign-off's reference register at
both corners.

.. list-table:: Hold in scan shift, route-11's final database
   :header-rows: 1

   * - Timing
     - ``ring_in[6]`` at SS
     - ``ring_in[6]`` at FF
     - Worst at FF
   * - Release 1.0's ``ste_shift.sdc``, flat in OpenSTA
     - -7.4 ps
     - +1.7 ps
     - +1.7 ps (``ring_in[6]``)
   * - Rebuilt ``ste_shift.sdc``, flat in OpenSTA
     - +10.7 ps
     - +8.4 ps
     - +7.6 ps (``filter_bank.filter_limit[193]`` scan input)
   * - Sign-off command, release build
     - +10.9 ps
     - +8.5 ps
     - +7.6 ps (``filter_bank.filter_limit[193]`` scan input)

The OpenSTA figures come from ``make views`` and ``make check-views`` on a copy of route-11's build. At SS the
rebuilt file's worst hold is the one at ``ring_in[6]``. The release build is route-11's, and the sign-off figures
are from its timing reports.

Release 1.1
-----------

Release 1.1 adds a switch for each tap channel to ``CONTROL`` (bit 1 ``REQUEST_OFF``, bit 2 ``RESPONSE_OFF``, bit 3
``DIRECTORY_OFF``, each reset to 0) and reads ``0x02`` in the release field of ``ID`` (bits 15 to 8), so that ``ID``
reads ``0x53540217`` where release 1.0 reads ``0x53540117``. The behaviour, the write timing relative to
``reg_ack`` and the differences between the releases are in the interface specification, sections Selection,
Register writes in mid-traffic and the register map. Software that writes only bit 0 of ``CONTROL`` sees release
1.0's behaviour; software that writes ones to bits 1 to 3 switches channels off.

Release 1.1 was made as a functional ECO on release 1.0's routed database (``eco/``), and the sign-off command's
frozen check compares it with that database. For the top, this means:

- Outline, pins, pin order and layers, supply pins and straps, macros and their clock pins are those of release 1.0.
  Its abstract (``ste.lef``) can be used in place of 1.0's.
- No cell of release 1.0 moved or changed size. The ECO added 31 cells (the three switch flip-flops and their
  logic) and removed 3, on sites that were free, and rerouted 240 nets; the mclk tree gained the three
  flip-flops as sinks of the ``CONTROL`` register's clock gate, and no tree cell changed.
- The views must be those of release 1.1, not mixed with 1.0's: ``make r11-views`` builds them into
  ``build/r11/ste/views/`` and reads them back (``VIEWS PASS: 0 of 27 checks failed`` on run eco-6's build). The
  abstract is identical to release 1.0's. The netlist and SPEF change with the new cells and nets. The resolved SDC
  files hold the same budgets, but count the mclk budgets in function from
  ``trace_pipeline.packer.accumulator[66]`` (1.0: ``filter_bank.filter_limit[88]``) and the shift budgets from
  ``fifo_word[62]`` (1.0: ``fifo_word[1]``), the registers nearest the mean arrival of release 1.1's tree. The timing models are written
  from release 1.1's database. The skew schedule with its achieved arrivals is ``runs/skew_schedule_achieved_1_1.csv``.
- Scan: chain 3 is three flip-flops longer (454 flip-flops in all). The switch flip-flops follow
  ``filter_bank.trace_enable`` in the order ``request_off``, ``response_off``, ``directory_off``, ahead of the
  chain's next flip-flop, ``filter_bank.matcher[0].match.enable``. The chain's first and last flip-flops are
  unchanged, and so is the chain of every other domain and strip. Test patterns for chain 3 must be generated again.
  The shift simulation of release 1.1's final netlist passed through all 16 chains and 6,490 flip-flops.

.. list-table:: Release 1.1 against release 1.0, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (route-11)
     - Release 1.1 (eco-6)
   * - setup at SS in function
     - +8.8 ps
     - +8.5 ps (the same path; no new cell on it)
   * - hold at FF, function and shift
     - +7.6 ps, +7.6 ps
     - +7.1 ps, +7.1 ps (``filter_bank.trace_enable``)
   * - hold at SS, function and shift
     - +17.8 ps, +10.9 ps
     - +18.5 ps, +11.9 ps
   * - mclk insertion and skew at SS (unscheduled flip-flops)
     - 321.1 ps, 61.6 ps
     - 321.4 ps, 61.8 ps
   * - mclk insertion and skew at FF
     - 186.0 ps, 35.0 ps
     - 186.2 ps, 35.2 ps
   * - mclk mean arrival at SS and FF
     - 290.1 ps, 169.1 ps
     - 290.2 ps, 169.2 ps
   * - tclk and dclk insertion at SS
     - 280.6 ps, 343.7 ps
     - 280.7 ps, 343.7 ps
   * - skew schedule: worst macro pin and port register against plan, SS
     - 12.7 ps, 17.2 ps
     - 13.0 ps, 17.1 ps
   * - flip-flops on scan chains
     - 6,487
     - 6,490
   * - placed cells, cell area
     - 53,845, 7,010.4 um2
     - 53,873, 7,013.5 um2
   * - power at TT with the workload's activity
     - 82.3 mW
     - 82.3 mW
   * - static IR drop at the feed points
     - 1.98%
     - 1.98%

The release 1.1 figures come from the sign-off command, the own checks and ``make clock-report`` on run eco-6's
build, and the release 1.0 figures from route-11's, as in the sections above (``runs/release_1_1.rst``).

Release 1.2
-----------

Release 1.2 is the release for integration: commit d474667, signed off on the build of run r12-12
(``runs/r12_11.rst``). It is release 1.1's function with the trace FIFO and the reset crossings mended (the plan,
sections Trace FIFO, Register bridge, Resets and Release 1.2). Registers, ports, packets and ``ID`` (``0x53540217``)
are release 1.1's. Only the edges at which a domain sees another domain's reset move (interface specification,
Resets, and the section Resets above). It is built anew, not as an ECO, and its release run printed ``SIGNOFF PASS
ste-1.2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its own checks passed with the skew
schedule open (below), and its views were built and read back (``make r12-views``: ``VIEWS PASS: 0 of 27 checks
failed``). For the top:

- Outline, pins, pin order and layers, supply pins and straps, and the macro row are release 1.0's. The own check
  ``pins_as_1_0`` compares every pin shape with route-11's, and r12-12's final database equals it. The abstract can
  stand in 1.0's place. The netlist, the placement and every clock tree are new, so views, SPEF and netlist must
  all be release 1.2's (``make r12-views`` into ``build/r12/ste/views/``), written one corner to a session.
- Constraints: the functional SDC is ``constraints/ste_1_2_func.sdc``, 1.0's with the reasons of the FIFO's
  crossings stated for the new FIFO; every port budget is 1.0's. Scan shift is ``constraints/ste_shift.sdc``,
  unchanged.
- Clocks: mclk's insertion is 331.6 ps at SS with a mean of 302.7 ps (1.1: 321.4 and 290.2 ps), tclk's 304.6 ps
  with a mean of 298.3 ps (1.1: 280.7 ps), and dclk's 451.5 ps with a mean of 381.8 ps (1.1: 343.7 ps). The top's
  trees must allow for 1.2's figures, which the views give. Sign-off's mclk port skew is 22.9 ps at SS,
  against its 47.15 ps window.
- Skew schedule: 1.2's plan (``crossing/skew_schedule.csv``) aims the table macros at 298 ps at SS and the port
  groups at run r12-3's achieved group means. The macros lie within 11.1 ps of plan and the tap groups within 17.2
  ps, but 39 of the 576 ring registers arrive 22.0 to 23.8 ps after their plan at SS (11.9 to 13.1 ps at FF). This
  target is missed and open. The achieved arrivals are ``runs/skew_schedule_achieved_1_2.csv``; the port registers'
  launch and capture times that the top sees are in 1.2's timing models.
- Scan: the chains are stitched anew, 16 chains and 6,528 flip-flops (1.1: 6,490), with the two-flop synchronizers
  on the chains of their clock and the reset synchronizers on none (section Scan above). The mclk chains hold 453
  flip-flops each, the tclk chain 99 and the dclk chain 87. Every test pattern must be generated again. The shift
  simulation of the final netlist passed through all 16 chains. The scan-out ports' nets are constant in function,
  and the slew ECO buffered the two that were over the slew limit after routing.
- Power: 81.88 mW at TT with the workload's activity, 1.239 mW of it leakage, and a static drop of 2.11% at the
  feed points of 1.0's grid.

.. list-table:: Release 1.2 against release 1.1, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco-6)
     - Release 1.2 (r12-12)
   * - setup at SS in function
     - +8.5 ps
     - +35.8 ps
   * - hold at FF, function and shift
     - +7.1 ps, +7.1 ps
     - +7.8 ps, +3.6 ps (``ring_in[185]``)
   * - hold at SS, function and shift
     - +18.5 ps, +11.9 ps
     - +19.4 ps, +4.4 ps (``scan_in[14]``)
   * - mclk insertion and skew at SS (unscheduled flip-flops)
     - 321.4 ps, 61.8 ps
     - 331.6 ps, 59.0 ps
   * - mclk insertion and skew at FF
     - 186.2 ps, 35.2 ps
     - 200.3 ps, 39.7 ps
   * - mclk mean arrival at SS and FF
     - 290.2 ps, 169.2 ps
     - 302.7 ps, 178.3 ps
   * - tclk and dclk insertion at SS
     - 280.7 ps, 343.7 ps
     - 304.6 ps, 451.5 ps
   * - skew schedule: worst macro pin and port register against plan, SS
     - 13.0 ps, 17.1 ps
     - 11.1 ps, 23.8 ps (missed, open)
   * - flip-flops on scan chains
     - 6,490
     - 6,528
   * - placed cells, cell area
     - 53,873, 7,013.5 um2
     - 54,838, 7,116.2 um2
   * - hold buffers and delay cells
     - 4.57% of cell area
     - 5.04% of cell area
   * - power at TT with the workload's activity
     - 82.3 mW
     - 81.88 mW
   * - static IR drop at the feed points
     - 1.98%
     - 2.11%

The release 1.2 figures come from the sign-off command, the own checks and the clock report inside ``make r12`` on
run r12-12's build (``runs/r12_11.rst``), and the release 1.1 figures from the section above.

Release 2.0: the 1.2 GHz speed grade
------------------------------------

Release 2.0 is release 1.1's function built anew for mclk at 833 ps at SS, 0.63 V, 100 C. It is not released yet.
This section gives what changes for the top, with the figures of run g12-5 (``runs/g12_5.rst``), the grade's best
routed build, whose sign-off passed and whose views were built and read back (``make grade-1200-views``).

- Outline, pins, pin order and layers, supply pins and straps, and the macro row are release 1.0's. The own check
  ``pins_as_1_0`` compares every pin shape with route-11's, and g12-5's final database equals it. The abstract can stand
  in 1.0's place. The netlist, the placement and every clock tree are new.
- Constraints: the functional SDC is ``constraints/ste_1200_func.sdc``, 1.0's with mclk at 833 ps, its setup
  uncertainty at 25 ps and the crossings bounded by 833 ps. The ring (470 ps in and out), tap (380 ps), trace and
  register port budgets are unchanged, because the neighbours have given no new figures. Scan shift is unchanged.
- The port registers are planned 20 ps ahead of the mean mclk arrival (1.0: 25 ps), so that their tolerance stays
  inside 5% of the period. In g12-5 the tree advanced them by what it could take out: the ring inputs arrived at
  276.5 to 294.6 ps at SS, and sign-off's port skew was 41.5 ps against its 41.65 ps window.
- mclk insertion at SS was 327.1 ps in g12-5, the flip-flops' mean arrival 297.5 ps at SS and 174.3 ps at FF, and
  the table macros' clocks 291.6 to 296.5 ps at SS, against 1.0's 321.1 ps and 290.1 and 169.1 ps. Sign-off read
  mean clock arrivals of 294.6 ps (mclk), 293.2 ps (tclk) and 380.4 ps (dclk) at SS in function. The top's tree
  must allow for the grade's own figures, which the views give.
- Timing models must be written from the grade's final database with its own constraints, one corner to a session,
  and read back, as for 1.0 (``make grade-1200-views``). 1.0's or 1.1's models don't serve the grade.
- Power: the grade's sign-off counts 1.7 mW for each macro (1.5 mW at 1.06 GHz, scaled with the rate). g12-5 drew
  83.84 mW at TT, with 1.246 mW of leakage (1.1: 82.27 and 1.237 mW), from the workload's activity at 943 ps, since
  the locked bench runs mclk at that period. Scaled to 833 ps the total is about 93 mW, an estimate. Its static
  drop at the feed points of 1.0's grid was 2.05%, within 2.5%.
