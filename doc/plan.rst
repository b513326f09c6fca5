Snoop trace encoder: specification and implementation plan
==========================================================

The snoop trace encoder ``ste`` watches the three coherence tap channels of one home-agent slice and turns them into
a compressed stream of 64-bit trace words for the trace funnel. It keeps the requests that its address and opcode
matchers select, correlates responses and directory changes with their requests through a table of the 512
outstanding transaction IDs, and shortens line addresses through a 256-line cache of recent lines. The mesh's 576-bit
data ring segment passes through the block with exactly one register stage. One encoder sits beside each of the 64
mesh stops, in the interconnect debug partition.

The block is implemented flat on ASAP7 with nine SRAM macros. The ports, registers, packet formats and the exact
rules for drops and resets are in the interface specification (``doc/interface.rst``). This document gives the
structure that implements them, the clocks, the floorplan and the budgets.

Matcher count
-------------

``FILTER_COUNT`` is 23. The requirements estimate about 49,000 placed instances and accept 8 to 24 matchers. Each
matcher adds about 780 placed cells, and 23 matchers give 49,058 cells after placement, with the filter stage still
100 ps inside its cycle at SS because the match vector is registered before the queue.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - What it clocks
   * - ``mclk``
     - 943 ps (1.06 GHz)
     - 28.3 ps
     - Capture, filter, queue, pipeline, packer, FIFO write side, registers, ring stage
   * - ``tclk``
     - 1,250 ps (800 MHz)
     - 37.5 ps
     - FIFO read side and the trace port
   * - ``dclk``
     - 10 ns (100 MHz)
     - 300 ps
     - dclk side of the register bridge; every register in scan shift

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each period and hold uncertainty is 8 ps. In
the functional mode ``func``, ``scan_mode`` and ``scan_en`` are 0. In the scan shift mode ``shift`` both are 1, and a
clock multiplexer (``clock_mux``) at the root of the mclk and tclk trees replaces both clocks by dclk, so that every
chain shifts at 100 MHz. Both modes are closed at the SS corner (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation on cells and nets and 10% on the SRAM macros, whose Liberty view is typical only.

Clock gates (``clock_gate``, the kit's integrated clock gate with its test enable on ``scan_en``) stand at every
register group: filter configuration, capture, each pipeline stage, the queue, the packer, the counters and the FIFO
sides.

Data flow
---------

.. list-table:: mclk pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - C0 capture
     - Each tap channel is registered at the north edge together with the 32-bit cycle count.
   * - C1 filter
     - A request's 40-bit line address and opcode are compared with the ``FILTER_COUNT`` matchers. The selected bit
       is registered.
   * - C2 queue
     - Up to three events a cycle enter the eight-entry event queue in arrival order. A full queue drops and counts.
   * - S0 issue
     - The queue head is issued. A selected request reads the four address cache ways at its set. Every event reads
       its correlation entry.
   * - S1 lookup
     - Tag compare, hit way or victim, with the same-set bypass. Correlation merge (tally, latency, validity) with
       same-ID forwarding.
   * - S2 update
     - Cache fill, valid and pseudo-LRU update, correlation write. The packet is formed with its length.
   * - S3 pack
     - The packer admits the packet whole into its accumulator or drops it, and writes full words to the trace FIFO.

A write driven from S2 reaches its array at the edge that ends S2. That is the edge at which the event two places
behind samples its own read, so that read returns the old data. The bypass and the forwarding therefore compare
against S2 and against an S3 copy of the last write, for the address cache (set, way, tag) and for the correlation
table (ID, entry). The valid bits and the pseudo-LRU state are flip-flops beside the arrays. A reset or a restart
clears them in one cycle, and S1 reads them directly with only the S2 update to forward.

A drop at S3 must keep the decoder's copy of the cache and of the entries in step with the encoder's. The rules are
in the interface specification under Packer and drops. They mean that S3's drop decision reaches back into S2 and S1
in the same cycle: a hit on a way whose miss packet is being dropped becomes a miss that fills the same way again,
and a response or directory event of a dropped request's ID is cancelled at S2.

The two one-cycle loops
~~~~~~~~~~~~~~~~~~~~~~~

Both loops start at an SRAM read. The fakeregfile Liberty gives 218 ps clock-to-output at a typical corner only.
With the 10% derate that a typical-only view takes, 240 ps is used at SS.

.. list-table:: Loop budgets at SS (ps)
   :header-rows: 1

   * - Path
     - SRAM
     - Logic
     - Wire
     - Setup, uncertainty and OCV
     - Total
   * - Address cache: way data, two-source bypass, 34-bit compare of four ways, hit and victim select, S2 register
     - 240
     - 271
     - 63
     - 93
     - 667
   * - Correlation: entry data, two-source forwarding, tally and latency merge, S2 register
     - 240
     - 180
     - 60
     - 88
     - 568
   * - Filter (C1): capture register, address fanout, 40-bit magnitude compare, range and opcode AND, OR, register
     - 70
     - 485
     - 30
     - 83
     - 668

Each fits in 943 ps under a balanced tree, with scan flip-flops and OCV, so the skew schedule below clocks the eight
table macros at the mean arrival, with no offset.

Packets and bandwidth
~~~~~~~~~~~~~~~~~~~~~

The longest packet is a miss with a 32-bit delta, 104 bits, and a count packet with it takes 124 bits. After a word
is written the accumulator holds at most 62 bits, so it needs at least 62 + 124 = 186 bits to admit any packet with
its count. It is 189 bits, three 63-bit words. The packer writes at most one word a cycle.

The trace port carries 63 stream bits a word at 800 MHz, which is 47.5 bits per mclk cycle. A hit request packet
with a short delta is 41 bits, a response 53 and a directory event 49, so one traced event per mclk cycle with a
mix of untraced events fits. A run of misses (75 bits and more) does not, and is buffered up to the accumulator's
capacity and then dropped and counted. A pad packet completes a partial word after eight cycles without a packet,
so the last events of a burst reach the trace port.

Timestamps are cycle deltas from the last admitted event packet, so a drop leaves the decoder's time reference
intact. Count and pad packets carry no timestamp.

Correlation entries
~~~~~~~~~~~~~~~~~~~

An entry holds the opcode, the cache index, the 32-bit start time and a 4-bit response tally in one 64-bit SRAM word
of its bank (bank = ID bits 1 to 0, row = ID bits 8 to 2). The valid bit is a flip-flop. A selected request
allocates its entry, a response updates it, and the directory event retires it. A request that is not selected, or
whose packet is dropped at S3, invalidates its ID's entry, so that responses to a reused ID are never charged to an
older traced request. A request is never dropped at the queue: it is first among the arrivals of its cycle, and a
full queue issues its head in that cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Instances
     - Macro
     - Clocks
   * - Address cache ways (tags, one way each)
     - 4
     - ``fakeregfile_64x64``
     - mclk on both ports
   * - Correlation banks
     - 4
     - ``fakeregfile_128x64``
     - mclk on both ports
   * - Trace FIFO
     - 1
     - ``fakeregfile_64x64``
     - write on mclk, read on tclk

Every macro stands behind a wrapper (``memory_64x64``, ``memory_128x64``) whose write mask is tied to all ones. The
kit ships no usable model of these macros, so the project's behavioural models in ``tb/macros/`` have the LEF's
ports. A read returns the data before a same-edge write of the same address.

Trace FIFO
~~~~~~~~~~

The trace FIFO keeps its words in the macro, and each side keeps a 7-bit Gray count (six address bits and a wrap
bit). Each side passes its Gray count into the other clock through a two-flop synchronizer for each bit and compares
its own count with the other's as it sees it: full in mclk, empty in tclk. Full is set by the write that fills the
FIFO, in the same cycle, and released two mclk edges after a read; empty is set by the read that empties it and
released two tclk edges after a write. The write side therefore never overruns, the read side never reads an empty
FIFO, only the release of each flag pays the synchronizer's latency, and every path through a flag is a path from one
flip-flop to another of one clock, which the timer checks like any other. While words move, one bit of a count
changes at a time; a count jumps to 0 only in a clear, while both sides hold.

A clear of both pointers is a four-phase handshake that the write side leads. An mclk reset, or a tclk reset as mclk
sees it (``trace_down``), raises the write side's request, which it holds while the reset lasts. The read side clears
its pointer and the word read ahead while it sees the request, and acknowledges one tclk cycle later, but never while
it is in its own reset. The write side clears its pointer while it sees the acknowledge, lowers the request once the
resets have ended, and writes again once the acknowledge has fallen. The read side reads again one cycle after it
sees the request fall, and after a tclk reset only once it has seen a request after that reset and then its fall.
Since the read side acknowledges only at an edge out of its reset at which it sees the request, that request cannot
fall before the read side has seen it, at any ratio of the clocks, and the read side restarts after every reset.
The write pointer is therefore cleared only
after the read side has stopped reading, neither side moves its pointer until both are cleared, a count bit that its
synchronizer resolves one edge late is covered by the read side's extra cycle, and a request begins only after the
acknowledge of the one before it has fallen. A word that the port already offers stays offered until it is taken,
since only the tclk reset clears the port.

Releases 1.0 and 1.1 compared the two counts asynchronously and set each flag through the asynchronous set of its
synchronizer's flops, and cleared the pointers from the raw resets of the other domain. That flag path into the packer
and the read side was timed by nothing, and the raw resets reached registers that they do not clear (interface
specification, Resets). Release 1.2 builds the FIFO as above.

Register bridge
---------------

The register port is a four-phase handshake on dclk. The dclk side registers the request, holds the address and data
while it is pending, and passes a request level into mclk through a synchronizer. When mclk sees the request, it
copies the held write flag, address and data into its own registers, decodes the copy in the next cycle, and
performs the access in the cycle after, so that every crossing is a path from one flip-flop to another. It then
returns an acknowledge level through a synchronizer. Read data waits in an mclk holding register that no
reset clears and is captured in dclk when the synchronized acknowledge rises. The crossings are ``synchronizer`` for
the two levels and ``qualified`` for the held address, data and read data. The dclk side sees an mclk reset through a reset synchronizer of dclk
and a two-flop synchronizer behind it (release 1.2), so that its state and read data gates take that reset only at
dclk edges; it gives no acknowledge from the second or third dclk edge after ``mrst_n`` falls until the fourth after
it rises. Before it sees the reset it can still acknowledge an access that mclk performed before the reset, while
the reset has cleared mclk's record of that access. So in release 1.2 dclk's view of the reset passes back into mclk
through a third two-flop synchronizer, and after its own reset mclk starts no access until it has seen that view
rise and fall again: a request that dclk acknowledged before it saw the reset has fallen by then, and one that it
had not is still raised and is performed once, after the reset. This relies on mclk leaving reset before dclk's
view of the reset ends, which holds at the specified clocks, since mclk leaves it at its second edge after
``mrst_n`` rises and dclk's view lasts to its fourth. ``make r12-bridge-reset`` checks it, and ``make
r12-bridge-reset-bad`` shows that bench failing with release 1.1's bridge, which releases 1.0 and 1.1 hold.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop ``reset_synchronizer``. Every
other flip-flop uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. A domain that must
see another domain's reset (mclk sees ``trst_n`` as ``trace_down``, dclk sees ``mrst_n``) takes it through a reset
synchronizer of its own clock, which holds even a short pulse until its second edge after the release, and a two-flop
``synchronizer`` behind it: it sees the assertion at its second or third rising edge after the reset falls and the
release at its fourth after the reset rises, and no register or clock gate takes the reset as data at any other time.
tclk sees ``mrst_n`` only through the trace FIFO's handshake. The reset synchronizers are the only flip-flops outside
the scan chains (in releases 1.0 and 1.1 also the FIFO flag synchronizers). The ring stage has no reset.
``scripts/reset_crossing_check.py`` fails on any register, latch, clock gate or macro input of the synthesized
netlist whose data or enable cone holds another domain's reset asserted at once, other than the first stage of a
synchronizer, and on any asynchronous set or clear driven from logic.

Scan
----

Full scan with sixteen chains, each in one clock domain: fourteen balanced mclk chains, one tclk chain and one dclk
chain. Flip-flops are swapped to ``SDFH`` cells by script after synthesis and stitched by location after global
placement. No chain ends on the first stage of a synchronizer. ``scan_in`` and ``scan_out`` are gated by
``scan_mode``.

Floorplan
---------

The die is a 2:1 rectangle, long side east-west, sized at 53% utilization (standard cells and macros over the core)
from synthesis. With 23 matchers that gives a die of 178.20 x 89.10 um and a core of 173.88 x 84.78 um. The outline
is fixed at RTL freeze.

::

                         north: tap_*, mclk
      +---------------------------------------------------------------+
      | capture, filter matchers, event queue                         |
    W |                                                               | E
      | ring_in --------> ring stage column at mid-width --------> ring_out
      |     address cache logic      packer      correlation logic    |
      | [A0|  |A1] [A2|  |A3]      [FIFO]      [C0|  |C1] [C2|  |C3]  |
      +---------------------------------------------------------------+
              south: trace_*, reg_*, scan_*, tclk, dclk, resets

The macros stand in one row flush with the south edge of the core. Their pins (M4, on the west edge in the
macro's own orientation) face a logic channel shared by each pair, so the west macro of each pair is mirrored. The address cache ways sit west of centre and the
correlation banks east of centre, so that each loop closes inside its own group. The FIFO sits at the centre beside
the trace port pins, with the packer just north of it. Ring bits enter and leave at the same height on the west and
east edges, and the 576 ring flip-flops form a column at mid-width. Ring bits in the macro band cross the macro row on
M6, which the macros leave free. Signal routing uses M1 to M7. M8 and M9 carry the top's grid.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the block's supply pins. Nothing is drawn on
M8 or M9. The macros draw 9 x 1.5 mW = 13.5 mW in the south band, which is 21 mA at 0.63 V, so the M7 straps over the
macro row are wider and denser than elsewhere: 0.544 um at a 2.16 um pitch, against 0.416 um at 10.8 um over the
logic. Both sets are supply pins. The static drop must stay within 2.5% of 0.63 V, which is 15.8 mV on
each rail. The drop depends on where the top feeds the block, so the integration notes require an M8 pair at most
40 um apart with one pair over the macro row, and the feed points of the drop analysis are set where those straps
cross the M7 pins, at the worst alignment.

Clock tree and skew schedule
----------------------------

The mclk tree starts at the north centre, behind its multiplexer, with its trunk on M5 and above. At unscheduled
flip-flops the insertion delay is at most 350 ps at SS and the skew at most 80 ps. The schedule file
(``flow/skew_schedule.csv``) gives each scheduled clock pin its offset from the mean arrival at SS and its planned
arrival at SS and at FF. No offset may exceed 150 ps, and achieved arrivals must lie within 20 ps of the plan at each
corner. The clock report (``scripts/clock_report.tcl``) checks both and leaves every scheduled pin out of the
insertion delay and skew.

The eight table macros' clock pins are scheduled at offset 0. The placed timing showed that neither loop needs an
early macro clock, while an early clock costs the macros' write side its setup margin.

The registers at the ring and tap ports are scheduled by port group, in rows of the form ``ports:PATTERN`` that
stand for every register which the named input ports reach through logic alone. Their budgets count from the mean
arrival, so a port register that is clocked after the mean needs hold buffers on every input bit. The tree stage
therefore takes buffers out of each group's clock path until the group is within half a buffer of 25 ps ahead of
the mean, which is the offset column. The directory and valid tap registers have no buffer left to remove and stay
at the mean. The planned arrivals are the centres of each group's spread at global route in run route-8, because a
group's arrival at SS moves in whole buffers and its FF arrival follows from the buffers removed. The flow's stages
read only the pins, the offsets and the macros' SS arrival (``build/ste/schedule_targets.csv``), so the planned
arrivals of the groups are checked and never fed back.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Target offset at SS (ps)
     - Planned arrival SS, FF (ps)
   * - table macros (``wclk``, ``rclk``)
     - 8 macros
     - 0
     - 289, 167
   * - ``ring_in``
     - 576
     - -25
     - 276, 165
   * - ``tap_req_data``
     - 64
     - -25
     - 274, 160
   * - ``tap_rsp_data``
     - 24
     - -25
     - 271, 157
   * - ``tap_dir_data``
     - 32
     - -25
     - 301, 175
   * - ``tap_*_valid``
     - 3
     - -25
     - 296, 172

Hold is repaired after the last change to any clock tree. Global route repairs function first, then hold in scan
shift at SS and FF with a 10 ps margin, and then function again, each mode in a session of its own because OpenSTA
holds one mode's constraints at a time. In scan shift dclk clocks both sides of the register bridge, so its held
address and data paths into the mclk-side access registers are timed there although they are a qualified crossing
in function. The ECO stage then reads the routed parasitics, swaps threshold voltages on failing setup paths, and
repairs any hold path left under 3 ps in shift and then in function with hold buffers, routing only the changed
nets again.

Scan enable tree
----------------

``scan_en`` reaches about 6,560 SE pins of scan flip-flops and clock gates. A single repaired net of up to 135 loads
was estimated at 0.28 ns of slew at global route and extracted at 0.51 ns once routed, against the 0.32 ns limit.
Placement therefore builds the tree before repair. Recursive bisection along the longer side splits the loads into
compact clusters of at most 24 pins (512 clusters, 13 pins on average), each driven by a BUFx4 at its centre, and
the leaf buffers are clustered again in groups of at most 12 under BUFx8 buffers until the port buffer drives at
most 12. On the estimate a leaf net is then near a fifth of the limit, which leaves room for the 1.8 times that
routing added in the single nets. The flow writes the slew of every ``scan_en`` net at global route and after
routing.

Verification
------------

A reference model (``model/``) written from the interface specification predicts every trace word and register read
of the exact testbench runs, and its decoder rebuilds the address cache and the per-ID records from the words alone.
The self-checking testbench (``tb/``) drives the taps from generated cases (``tests/cases/``), compares with the
model, and decodes every word itself. Its sustained workload offers one event in every mclk cycle and prints
``FIGURE events_per_cycle``, which counts only traced and untraced events and requires zero drops.

Two mutants of the sign-off command's mutant check survive, and no test can catch them, because neither changes a
port in any input sequence that the interface allows.

* With the register file's read gate held open, the read-select registers decode the access address in every
  cycle. Only the read-data register samples them, in the cycle after a read, and the address cannot change
  between the two cycles, so they hold the same value when used. The difference reaches ``reg_rdata`` only
  when ``scan_en`` rises in function, which the interface forbids.
* With the address cache's read enable held at the selected-request condition alone, the way memories also read
  on cycles without a request. Their read data feeds only the hit-update register, which loads when stage S1 holds
  a selected request, and then the memories read the same set at the edge before.

For each, a one-off equivalence proof of the original against the mutant (a Yosys miter with ABC's ``dprove``,
``scan_en`` held at 0, and for the cache with mclk running in every step) ended equal, and the port traces of
all twelve bench runs were identical to the original's. These proofs are not kept in the repository and do not
run in CI.

Release 1.1: per-channel switches
---------------------------------

Release 1.1 adds ``REQUEST_OFF``, ``RESPONSE_OFF`` and ``DIRECTORY_OFF`` to ``CONTROL`` (interface specification,
Selection) and reads ``0x02`` in the release field of ``ID``. It is made as a functional ECO on release 1.0's routed
database, so the change is placed where it adds the fewest gates and reaches no path near the setup limit. Every
change sits at the end of a cone, next to the register that it feeds, so that the rest of the 1.0 netlist carries
over unchanged.

The switches are three flip-flops beside ``TRACE_ENABLE``, on the same clock gate and with the same reset. They are
applied when an event is issued, from the registered switch values and never from the write data, so that an event
issued in the cycle of the write takes the old value.

* A request issued with ``REQUEST_OFF`` at 1 enters S1 with its selected bit (``lookup_selected``) cleared, and from
  there it is an unselected request in every stage. The address cache's way memories still read its set at S0 as
  in 1.0, since that read is enabled before the switch is applied, but the hit and fill logic of S1 and S2 take
  only selected requests, so the read data is never used.
* A response or directory event issued with its switch at 1 enters S1 with event kind 3 (``lookup_kind``), which
  1.0 never issues. This is the pipeline's two-bit event kind, not packet kind 3. The correlation table's S2
  register that marks an entry as dropped (``update_dropped``) is set for kind 3, so the event sees an invalid entry
  and forms no packet. Every table write decodes kind 1 or kind 2 exactly, so kind 3 writes no tally, retires no
  entry and forwards nothing to S1.
* The cancel behind a dropped request at S3 leaves kind 3 out, so the event is counted in ``UNTRACED`` and never in
  ``PACKER_DROPS`` or in a count packet. In 1.0, ``update_correlated`` is true for any kind but 0, and the cancel
  condition ``drop_cancels`` built on it has two groups of loads. The packer adds it to its count of dropped events
  (``drops_dropped``), and ``cancel`` (``drop_cancels`` with the packet dropped) feeds ``update_traced``,
  ``update_untraced`` and the ``PACKER_DROPS`` increment. The gate is therefore placed on ``drop_cancels`` itself,
  which becomes the 1.0 condition with ``update_kind`` other than 3. A gate on one group alone would put the event
  in a count packet as well as in ``UNTRACED``, or count it nowhere.

Two ``CONTROL`` writes take effect at least five dclk cycles (more than 50 mclk cycles) apart, even across a dclk
reset, because the register port takes a request only after the mclk side of the previous one is idle. The address
cache's bypass and the correlation table's forwarding reach three events back, so they see at most one switch
change at a time.

The changed registers and their setup slack at SS in run route-11 are: the three switches and the read data
register's bits 1, 2, 3, 8 and 9 (at least 84.7 ps), S1's kind and selected bits (at least 375.8 ps), the table's
S2 drop register (251.7 ps), and through the cancel, S3's untraced bit (244.1 ps), the packer drop count
(137.8 ps) and the packer's count of dropped events. The last one's slack was not read for this plan and must be
read from route-11 before the patch is made. None of the others is on the worst paths, whose slack is 8.8 ps.

The ECO synthesizes the patched RTL with the flow's own synthesis, finds the registers whose next state has
changed by simulating both netlists from shared random states, and copies each changed register's fan-in cone from
the new netlist into the database, reusing every net of the 1.0 database that computes the same function. The
cancel changes its registers only when the ID at S2 equals the ID at S3, so in half of the random states the two IDs
are made equal. The ECO stops unless the registers that it finds are exactly those listed above. The cancel is the
one change in the middle of a cone: the patched RTL keeps 1.0's ``drop_cancels`` as a named net, and the ECO moves
the loads of its counterpart in the database to the gated net. It stops unless exactly one net of the database
computes that function. Gates left without loads are removed. The plan for the patch is about 30 new cells and 20
removed ones, with the hold buffers that the scan chain needs on top. No cell of the 1.0 database moves, the new
cells are placed into free sites with every other cell held, and the switches' clock is the 1.0 ``CONTROL`` clock
gate's output net.

The three switches are scan flip-flops, stitched into the chain of ``TRACE_ENABLE`` right after it, as the change
asks, so that every other chain of the frozen design stays as it was. That chain grows from 451 or 452 flip-flops
to 454 or 455, and its parity changes, and with it whether it inverts its data in shift. The chain check of release
1.1 therefore allows a spread of 5 between the mclk chains, 1.0's 2 and the three new flip-flops, and the scan
shift simulation reads the ECO's chain report. The integration notes give release 1.1's chain lengths.

The 1.1 case of the ``registers`` run writes ``0xFFFFFFFF`` to ``CONTROL``, reads back ``0x0000000F`` and then
writes ``0x00000001`` before its probes. The 1.0 case can't be kept, because under 1.1 its write of ``0xFFFFFFFF``
switches every channel off and none of its probes would be traced. The design review (section Release 1.1
review) lists the bench runs of release 1.1 with the findings that they cover.

Release 1.2: the crossings mended
---------------------------------

Release 1.2 is release 1.1's function with the trace FIFO and the reset crossings built as in the sections Trace
FIFO, Register bridge and Resets above. Its RTL is release 1.1's sources with ``crossing/rtl.patch`` applied after
1.1's patches. It changes no register, port or packet, and ``ID`` reads as in release 1.1. Only the edges at which a
domain sees another domain's reset move (interface specification, Resets).

It is built anew at 943 ps in release 1.0's outline and pins, in ``build/r12`` with ``make r12``
(``crossing/release_1_2.mk``), by the same flow with the grade's settings: global route's corrected estimate and its
clock balancing, and no SLVT flip-flops or latches. Its skew schedule (``crossing/skew_schedule.csv``) has the
grade's rows for the stages: the table macros at 298 ps at SS, the port groups 20 ps ahead of the mean arrival. The
port groups' planned arrivals, which only the clock report checks, are the group means that run r12-3's tree
reached, a build of 1.2 with the same flow and settings: ring inputs 280 and 169 ps at SS and FF, tap request data
288 and 171, tap response data 288 and 168, tap directory data 289 and 169, tap valids 281 and 164. r12-3 itself
was checked against the grade's planned arrivals, from the grade's own tree, and missed them at the tap directory
data and valid registers by up to 41.4 ps. In run r12-12, release 1.2's build, the flip-flops' mean arrival is
302.7 ps at SS, and 39 of the 576 ring registers arrive 22.0 to 23.8 ps after these figures at SS (11.9 to 13.1
ps at FF), a miss that stays open: the stages aim the tree only at the macros' rows, so the
port groups follow the tree. Its functional constraints (``constraints/ste_1_2_func.sdc``) are
1.0's with the reasons of the FIFO's crossings stated for the new FIFO; its sign-off configuration is
``signoff/ste_1_2.toml``. Its ECO stage ends with a slew ECO (``crossing/eco_slew.tcl``), which repairs slew and
capacitance with ``scan_mode`` and ``scan_en`` free and adds buffers only: the scan-out nets are constant in
function, so no earlier repair of the flow sees them. Its hold ECO repairs to an 8 ps margin and runs where an
endpoint lies under 2 ps (the flow's figures are 3 and 0 ps): in scan shift the sign-off command counts the input
budgets from a reference register's early, derated clock arrival, about 5 ps before the figure that the flow's
timer counts from, and at the ring inputs that gap made two endpoints a corner miss in run r12-11. Releases 1.0, 1.1 and 2.0 keep their files and stamps; 2.0 builds 1.1's sources and takes
the patch when its work resumes.

Besides the block's bench, three checks cover the mend. ``make r12-reset-crossings`` runs
``scripts/reset_crossing_check.py`` on the synthesized netlist; on release 1.1's netlist (``make
r12-reset-crossings-1-1``) it fails on 1,291 inputs, among them ``offered``, the output gate of ``trace_data``, the
packer's drop count and accumulator controls and the bridge's state and read data gates, and on the four flag flops
set from logic. ``make r12-fifo-stress`` runs the FIFO with its reset synchronizers (``tests/fifo/``) under random
clock periods, traffic, ``trace_ready`` and 300 reset pulses a seed, once with the block's synchronizer and once with
a model whose first stage resolves an input that changed within 100 ps of the edge one edge late at random; and for
each seed a restart run with tclk from 500 to 9,000 ps and 100 pulses, which fails unless a word written after each
pulse leaves before the next (``make r12-fifo-restart-bad`` shows it failing on a copy whose read side acknowledges
during its own reset). ``make r12-reset-edges`` pulses ``trst_n`` and ``mrst_n`` 40 times each on the block's RTL, off the clocks' edges, and
counts the edges at which mclk, tclk and dclk see each reset, cycle *R* begins, the clear request falls and mclk
stops seeing the FIFO full, against the interface specification's figures for synchronizers that resolve on time;
``make r12-reset-edges-bad`` shows it failing on a copy whose mclk copy of ``trst_n`` passes three flops. The
figures where a synchronizer resolves late are from the RTL's structure, not simulated. The full-flag paths are
timed by the sign-off timer like any other register path.

Release 2.0: 1.2 GHz speed grade
--------------------------------

Release 2.0 is release 1.1's function built anew with mclk at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C. It is a new
implementation, not an ECO. Synthesis, floorplan, placement, clock tree, routing and sign-off are all redone, from
release 1.1's sources (1.0's RTL with ``eco/rtl.patch``) and, where placed timing calls for it, an RTL patch of the
grade's own (``grade/rtl.patch``) applied after 1.1's in the same copy. The grade builds in ``build/g12`` with the
make targets ``grade-1200-*`` (``grade/grade_1200.mk``), its own functional constraints
(``constraints/ste_1200_func.sdc``), its own skew schedule (``grade/skew_schedule.csv``) and its own sign-off
configuration (``signoff/ste_1200.toml``). Releases 1.0 and 1.1 keep their files and stamps.

What stays fixed
~~~~~~~~~~~~~~~~

The grade must drop into the place of release 1.0 in the top, so the following are 1.0's: the outline (178.20 x
89.10 um, given to the floorplan as a fixed die instead of being sized from the netlist), the pins and their order,
the macro row and the power grid. The modes, clocks and port names are 1.0's, as are the tclk and dclk periods, the
scan shift at 100 MHz, and the port budgets of the ring (470 ps in and out), the taps (380 ps) and the trace and
register ports. The neighbours have given no new figures, so the ring and tap budgets are not scaled with the
period. The testbench, its cases and 1.1's bench and model patches are taken as they are, and every bench run
must pass on the grade's RTL and netlists.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (943 ps)
     - Grade (833 ps)
   * - Setup uncertainty (3%), hold uncertainty
     - 28.3 ps, 8 ps
     - 25 ps, 8 ps
   * - Register to register, after uncertainty
     - 914.7 ps
     - 808 ps
   * - Ring input and output, inside the block
     - 444.7 ps
     - 338 ps
   * - Tap inputs, inside the block
     - 534.7 ps
     - 428 ps
   * - Port registers around the mean arrival (5% of the period)
     - 47.2 ps
     - 41.6 ps
   * - Crossings bound
     - 943 ps
     - 833 ps
   * - Macro power for the static drop
     - 1.5 mW
     - 1.7 mW

Release 1.0's worst routed path met 943 ps by +0.8 ps before its ECO. At 833 ps it loses 110 ps of period and gains
3.3 ps of uncertainty, so a netlist that stayed as 1.0's would be about 106 ps short once routed. Nine of 1.0's ten
worst routed paths start at the packer's fill count, and 50 to 54 ps of 1.0's gap between global route's estimate
(+60.1 ps) and extraction (+0.8 ps) was the wire resistance of the packer's select nets.

The grade's first run, g12-1 (``runs/g12_1.rst``), shows where that time is found. Synthesis at 833 ps and the
repairs closed every path class at placement (+8.0 ps, ideal clocks, LVT apart from one cell), after the tree
(+10.8 ps) and at global route (+60.4 ps on the estimate, repaired to 1.0's 60 ps margin), with 740 SLVT cells, 1.3% of
logic cells. If extraction falls below the estimate by as much as in route-11, the routed worst is about +1 ps, and
the 30 worst endpoints at global route lie within 8.5 ps of the worst. The worst path already has 15 SLVT cells of
23, so the ECO's swaps have little left to give.

How the time is found
~~~~~~~~~~~~~~~~~~~~~

* Synthesis maps for delay at 833 ps (ABC's target) and to LVT cells alone, as in 1.0.
* The repairs after placement, after the tree and after global route use SLVT where they need it. Synthesis maps
  no SLVT and no blanket SLVT mapping is used, so SLVT lands only on the critical cones. The share is limited to
  28% of logic cells (tap, fill and decap cells left out) and is reported per unit with ``make vt-by-unit``.
  Flip-flops and clock gates are barred from SLVT in the grade, see Hold, power and drop.
* Global route's parasitic estimate is corrected against extraction, fitted on route-11's database and checked on
  eco-6's (``runs/estimate_correlation.rst``). The correction adds no slack, since sign-off times the extracted
  wires, but it lets the repair after global route see the paths as they will be routed. The repair's setup margin
  stays at 1.0's 60 ps until a grade run has been extracted and its gap is known for each class, and then shrinks
  to the estimate's residual error.
* Clock skew is a budget item. At g12-1's global route the worst path of every register class lost 30 to 92 ps
  between launch and capture clocks, less about 18 ps of reconvergence pessimism. The packer's ``fill`` registers
  arrive 22 to 32 ps after ``word_ready``, although both hang behind parts of the accumulator's clock gate, because
  the balancing at global route brings each gate into a window of 28 ps either side of the mean. The class report
  gives each class's skew after the tree and at global route.
* The RTL changes only where placed or global-route timing shows a path that sizing, Vt and the clock can't
  close. The request selection (+42.3 ps placed, +73.4 ps at global route) and the filter stage (+158.3 and
  +107.8 ps) don't need it. If the packer does, the target is its admission and word-write decisions, which fill
  and ``word_ready`` both reach and which drive buffer trees of 33 to 42 loads ten cells into the path, not the
  fill register's own nets. Such a decision would be duplicated for each part of the word, with nothing changed at
  the ports. Each change is kept in ``grade/rtl.patch`` and gets its reason from a timing report, and sign-off's
  equivalence and bench checks judge the patched RTL.

The worst paths are reported by class (``make grade-1200-worst-paths G12_STAGE=STAGE``): the packer's fill select
and word write, the request selection, the filter stage, the macro inputs and outputs, the two SRAM loops, the
address cache's and the correlation table's updates, the mclk reset release, register writes and reads, the ring,
the taps and the crossings. Each row gives the slack, the data path's cell and wire delay and the skew. The 30 worst
mclk endpoints follow, so that a path outside every class shows. A class that matches no path stops the report.

Skew schedule
~~~~~~~~~~~~~

The schedule is planned anew from the grade's tree-stage timing at 833 ps. Its planned arrivals at SS and FF are
taken from the grade's own tree for each group, and the clock report holds every scheduled pin within 20 ps of
them. The grade's tree (run g12-4's tree stage, built up to the macros with the same inputs as every later grade
run) puts the flip-flops' mean arrival at 297.9 ps at SS and 174.5 ps at FF, where 1.0's schedule had 289 and 167.
``grade/skew_schedule.csv`` therefore hangs the table macros at 298 ps at SS, with 178 ps planned at FF (the tree
stage gave the macros 0.6 ps at FF for each ps at SS), since 1.0's 289 ps would have launched them 9 ps ahead of
the flip-flops. The port groups' planned arrivals, which the clock report only checks and no stage reads, are the group means
that the clock report's own script read at global route on the corrected estimate, before detailed routing (run
g12-5): ring inputs 293 and 177 ps, tap request data 283 and 166, tap response data 305 and 178, tap directory data
312 and 181, tap valids 322 and 187. A first plan from the tree stage's placement estimate (292, 277, 295, 300 and
302 ps at SS) read the trees early: at global route the flip-flops' mean was 310.2 ps against 297.9 at the tree
stage, and the tap valids arrived 19.7 ps after that plan. The macros stay planned at 298 ps, the arrival that the
tree stage hangs them at, and arrived at 304.3 to 308.3 ps at global route. The tree advances a group only by the
buffers that it can take out ahead of it, so the ring inputs sit 17.6 ps ahead of the mean and the tap groups
between 27 ps ahead and 11.5 ps after it, all inside sign-off's window of 41.6 ps.

* The table macros stay at offset 0. No worst path starts at a macro, the loops keep about 200 ps at 833 ps, and an
  early macro clock takes time from the macros' write side one for one. If the macros' input side fails at the
  tree stage, the macros may instead be clocked late, within 150 ps and the hold budget.
* Sign-off holds the port registers within 5% of the period of the mean arrival, which is 41.6 ps at 833 ps. With
  1.0's offset of -25 ps, the 20 ps tolerance would allow -45 ps, which passes the schedule check and fails
  sign-off. The port groups are therefore planned at -20 ps, so that the tolerance band (-40 to 0 ps) lies inside
  sign-off's window. At FF the offset scales to about -12 ps, so the FF window is the easier one.
* mclk insertion and skew at the unscheduled flip-flops were 348.7 and 78.8 ps at g12-1's global route, against
  limits of 350 and 80 ps. Both came from one late gated branch (``register_file.read_gate_part2``) that the
  balancing had left at 327.2 ps and that the repairs after it pushed later. A window of 28 ps early and 10 ps
  late, tried in run g12-2, moved 144 gates upstream onto shared nets and gave 387.5 and 108.0 ps, so the window
  stays 1.0's 28 ps either side. The cause in both runs was load: each gate moved upstream adds its load to the
  upstream net and slows every branch behind it, which arrivals read before the moves don't show. The grade's
  global route therefore balances in two passes, moving at most three gates onto one net in each and reading the
  arrivals afresh for the second. Run g12-3 then had 336.8 ps of insertion and 56.7 ps of skew at global route.
* The dclk and tclk trees clock few registers spread over the die, so their leaves reach farther than mclk's, whose
  clock gates bound their registers to 40 um. In g12-1 sign-off read 80.6 ps of clock slew at TT (limit 60) at
  three dclk clock pins at the debug reset synchronizer. On the grade's tree that synchronizer and the second
  stage of ``main_reset_debug_sync`` hang on one dclk leaf whose loads lie 41 and 61 um from its buffer, at the
  die's lower edge. The grade's global route gives each group of dclk or tclk leaf loads more than 30 um from the
  leaf's driver a buffer of its own at the group's centre, before routing (2 buffers on that leaf).
* The tap valid inputs end at ``tap_capture.valid_gate``, whose clock pin is about 80 ps ahead of the flip-flops'
  mean. Their 428 ps budget is therefore less that lead at the gate, and the taps are judged after the tree and at
  global route, not at placement.

Hold, power and drop
~~~~~~~~~~~~~~~~~~~~

Faster data paths leave hold as it was, but SLVT flip-flops are a hazard in scan shift. The kit's FF Liberty gives an
SLVT scan flip-flop 4.2 to 5.9 ps less clock-to-output and 1.2 to 1.8 ps more scan-input hold than the LVT one, and
at global route the shift-mode hold repair runs before the last functional setup repair, whose swaps are checked in
shift only by the ECO. In g12-1 the repairs put 40 scan flip-flops on SLVT, and the worst scan hop at FF fell from
+10.1 ps to 0.0 ps with both ends swapped. The grade therefore bars SLVT flip-flops, latches and clock gates in its
don't-use list. Hold is repaired in both modes as in 1.0, and hold buffers and delay cells must stay under 8% of
standard-cell area (``hold*`` instances and the kit's delay cells, over logic-cell area, the one figure that the
stage report and the own check both give).

SLVT leaks about ten times as much as LVT at TT, which is small beside the macros' power. Leakage and total power
at TT are reported for 1.1 and 2.0 side by side.

Release 1.1's sign-off gave 82.27 mW and a static drop of 1.98%, with 65.37 mW in the macros (51.87 mW from their
Liberty at the workload's activity and 13.5 mW added at 1.5 mW each). Raising only the added power to 1.7 mW a
macro gives 84.07 mW and about 2.02%. The rate adds the rest: with internal and switching power (67.54 mW) scaled
by 943/833 as well, the total is about 93.0 mW and the drop about 2.24%, 0.26 points under the 2.5% limit. Since the
macros' Liberty is typical only, this is an estimate.

The locked testbench runs mclk at 1.0's period of 943 ps, because its cases plan register accesses and switch
changes at given mclk cycles from that period, and three of its twelve runs miss their plan at 833 ps on 1.1's
unchanged RTL. The bench judges function cycle by cycle, so the grade's RTL and netlists are held to every run at
943 ps, but the ratios of mclk to tclk and dclk at 833 ps are not simulated, and the workload's activity for power
is taken at 943 ps.

Hand-off
~~~~~~~~

The grade goes to the top with its own views, written from its final database with its constraints at 833 ps, one
corner to a session, and read back by the views check. The integration notes give what changes for the chip team:
the timing models, the constraints and the power.
