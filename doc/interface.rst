Interface of the snoop trace encoder
====================================

This document gives what you see at the ports and registers of ``ste``. It is complete enough to verify the block
from, and the reference model in ``model/`` follows it. Where two requests can meet on one address, entry or cycle,
the outcome is stated, or the order is stated to be free.

Ports
-----

Every input is sampled and every output is launched on the rising edge of the clock in the table. ``FILTER_COUNT``
is a parameter of the top, 8 to 24, and is 23 in the delivered block.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``mclk``
     - in
     - 1
     -
     - north
     - Mesh clock, 943 ps
   * - ``tclk``
     - in
     - 1
     -
     - south
     - Trace funnel clock, 1,250 ps
   * - ``dclk``
     - in
     - 1
     -
     - south
     - Debug register clock, 10 ns, also the scan shift clock
   * - ``mrst_n``, ``trst_n``, ``drst_n``
     - in
     - 1 each
     - asynchronous
     - south
     - Resets of the mclk, tclk and dclk domains, active low
   * - ``ring_in``
     - in
     - 576
     - mclk
     - west
     - Mesh data ring segment in
   * - ``ring_out``
     - out
     - 576
     - mclk
     - east
     - Mesh data ring segment out, ``ring_in`` delayed by exactly one mclk cycle
   * - ``tap_req_valid``, ``tap_req_data``
     - in
     - 1, 64
     - mclk
     - north
     - Snoop request tap
   * - ``tap_rsp_valid``, ``tap_rsp_data``
     - in
     - 1, 24
     - mclk
     - north
     - Snoop response tap
   * - ``tap_dir_valid``, ``tap_dir_data``
     - in
     - 1, 32
     - mclk
     - north
     - Directory state change tap
   * - ``trace_valid``, ``trace_data``
     - out
     - 1, 64
     - tclk
     - south
     - Trace words to the trace funnel
   * - ``trace_ready``
     - in
     - 1
     - tclk
     - south
     - The funnel takes the word
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - dclk
     - south
     - Register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - dclk
     - south
     - Register acknowledge and read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - dclk in shift
     - south
     - Test mode and scan enable, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - dclk in shift
     - south
     - Scan chains; ``scan_out`` is 0 while ``scan_mode`` is 0

Tap channels
------------

Each tap channel presents at most one event per mclk cycle, and an event is taken in every cycle in which its
valid is 1. There is no ready. Every event on every channel is accounted for: it is traced, not traced (filtered
out), or dropped and counted. Events of one cycle are ordered request, then response, then directory.

.. list-table:: Tap fields
   :header-rows: 1

   * - Channel
     - Bits
     - Field
   * - request
     - ``[8:0]``
     - transaction ID
   * -
     - ``[48:9]``
     - line address (40 bits); the set is ``[14:9]`` (address bits 5 to 0)
   * -
     - ``[54:49]``
     - opcode
   * -
     - ``[63:55]``
     - source node
   * - response
     - ``[8:0]``
     - transaction ID
   * -
     - ``[23:9]``
     - response information, traced as given (15 bits)
   * - directory
     - ``[8:0]``
     - transaction ID
   * -
     - ``[31:9]``
     - state change, traced as given (23 bits)

The timestamp of an event is the value of a 32-bit count of mclk cycles in the cycle in which the event is presented
on its tap. The count is 0 in the first cycle after an mclk reset ends and adds one in each later cycle, wrapping
at 2\ :sup:`32`.

Selection
---------

A request is selected when ``CONTROL.TRACE_ENABLE`` is 1 and at least one enabled matcher has

* ``BASE <= address <= LIMIT``, unsigned over the 40-bit line address, and
* ``(opcode ^ VALUE) & MASK == 0``.

Responses and directory events are not filtered. They are traced when their ID has a valid correlation entry, as
described below.

Release 1.1 adds a switch for each tap channel in ``CONTROL``: ``REQUEST_OFF`` (bit 1), ``RESPONSE_OFF`` (bit 2)
and ``DIRECTORY_OFF`` (bit 3). Each resets to 0. A switch is applied when the event is issued (see Event queue), and
a switch set to 1 changes only what happens to the events of its own channel:

* A request issued while ``REQUEST_OFF`` is 1 is not selected, whatever ``TRACE_ENABLE`` and the matchers give. It
  is handled exactly as a request that no matcher selects: it is not traced, its ID's correlation entry becomes
  invalid, it never touches the address cache or its replacement state, and it is counted in ``UNTRACED``.
* A response issued while ``RESPONSE_OFF`` is 1, or a directory event issued while ``DIRECTORY_OFF`` is 1, is not
  traced and is counted in ``UNTRACED``, whether or not its ID has a valid entry. It leaves its entry (valid bit,
  tally and index), the address cache and the replacement state as they were. It is never cancelled behind a
  dropped request (see Packer and drops), so it is counted in ``UNTRACED`` and is not added to ``PACKER_DROPS`` or
  to a count packet.
* Every event is still taken from its tap, counted in its ``*_SEEN`` counter and queued as before, so the
  counters obey the same identity in every setting. A switch never stalls a tap and never touches the ring.

The switches act only on issued events, so they don't change what the queue takes. A switched-off response or
directory event still takes room in the queue, and one that finds the queue full is dropped there and counted in
its queue drop counter, not in ``UNTRACED``. Switching a channel off therefore makes no room for the others.

Release 1.0 has no switches. It ignores bits 1 to 3 of a ``CONTROL`` write and reads them as 0. Software written for
release 1.0 sees release 1.0's behaviour on release 1.1 only if it writes 0 to bits 1 to 3. Release 1.0 did not
reserve those bits, so if such software writes ones there (0xFFFFFFFF, for example), release 1.1 switches every
channel off and traces nothing, and ``CONTROL`` reads back ``0x0000000F`` where release 1.0 reads ``0x00000001``.
In release 1.1, bits 31 to 4 of ``CONTROL`` are reserved and must be written as 0.

Register writes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access is performed in one mclk cycle, cycle *W*. The register port takes a request at the first rising
edge of dclk at which ``reg_req`` is 1 while the port is idle, and passes it into mclk through a two-flip-flop
synchronizer. Cycle *W* is the mclk cycle that begins at the third rising edge of mclk after that dclk edge. In
silicon the synchronizer can resolve one mclk edge later, which makes *W* one cycle later. The written values hold
from cycle *W* + 1 on. ``reg_ack`` rises only after cycle *W*, at the specified clock periods at the third rising
edge of dclk after the edge that took the request. At the specified clock periods the port is idle from the third
rising edge of dclk after the one that raised ``reg_ack``, once ``reg_ack`` has fallen, and after a dclk reset from
the third rising edge after dclk leaves reset, once mclk has finished any access that it had seen.

* Release 1.1, the switches. A switch's new value applies to every event issued in cycle *W* + 1 or later, and its
  old value to every event issued in cycle *W* or earlier. An event is issued 3 to 10 mclk cycles after it is
  presented on its tap, depending on the queue. An event presented in cycle *W* - 10 or earlier therefore takes the
  old value, and one presented in cycle *W* - 2 or later the new value. For an event presented in between, the
  queue's occupancy decides, by the rules under Event queue. An event that is still in the queue at cycle *W* takes
  the new value.
* Both releases, ``TRACE_ENABLE`` and the matchers. They are applied at the filter, one cycle after a request is
  presented on its tap. A request presented in cycle *W* or later sees the new value, and one presented in cycle
  *W* - 1 or earlier the old one, even if it is issued after the write.

Every event presented on its tap after you see ``reg_ack`` at 1 takes the new values. Note that one ``CONTROL``
write can apply ``TRACE_ENABLE`` and ``REQUEST_OFF`` to different requests. A request presented in cycle *W* - 2
or *W* - 1, for example, sees the old ``TRACE_ENABLE`` and the new ``REQUEST_OFF``.

Event queue
-----------

Events enter an eight-entry queue in arrival order and leave it one per cycle, so the queue absorbs bursts of up
to three events a cycle. Let *n* be the number of events in the queue at the start of a cycle. If *n* > 0, the
oldest event leaves the queue in that cycle (it is issued). The free room for arrivals in that cycle is
8 - *n*, plus one if an event is issued. The arrivals of the cycle take the room in order (request, response,
directory), and an arrival that finds no room is dropped and counted in its channel's queue drop counter. Every
request enters the queue, selected or not.

A request is never dropped at the queue. It comes first among the arrivals of its cycle, and a full queue issues
its head in the same cycle, so there is always room for it. Only responses and directory events are dropped there.

Issue order and the pipeline
----------------------------

Issued events pass four stages, one cycle each: S0 (issue), S1 (lookup), S2 (update) and S3 (pack). The outcome
of an event depends on the state left by every earlier event, so the pipeline behaves as if events were handled
one at a time in issue order, with the single exception of drops at S3, which are described under Packer and
drops. The pipeline never stalls. A request issued in cycle *k* reaches S3 in cycle *k* + 3.

Address cache
~~~~~~~~~~~~~

The address cache holds 256 recent line addresses, four ways by 64 sets. The set is address bits 5 to 0 and the tag
is address bits 39 to 6. Only a selected request reads or changes the cache, its valid bits or its replacement
state. Unselected requests, responses and directory events never touch it.

* A hit is a valid way of the request's set whose tag equals the request's tag. The request's packet names the line
  by its index, ``{set, way}``.
* On a miss, the victim is the lowest-numbered invalid way of the set. If all four are valid, the victim is the way
  that the pseudo-LRU state names. The line is written into the victim, which becomes valid, and the packet carries
  the whole address and the way.
* The pseudo-LRU state is three bits a set. Bit 0 chooses the pair (0: ways 0 and 1, 1: ways 2 and 3), bit 1
  chooses within ways 0 and 1, and bit 2 within ways 2 and 3 (0: the lower way). A hit on or a fill of way *w*
  points the bits away from *w*: way 0 sets bits 0 and 1 to 1, way 1 sets bit 0 to 1 and bit 1 to 0, way 2 sets
  bit 0 to 0 and bit 2 to 1, and way 3 sets bits 0 and 2 to 0.

Back-to-back requests to one set at any distance see each other's fills and replacement updates in issue order.

Correlation table
~~~~~~~~~~~~~~~~~

The correlation table holds one entry for each of the 512 IDs: a valid bit, the opcode, the index named by the
request's packet, the request's timestamp (start) and a response tally. Events of one ID at any distance see each
other's updates in issue order.

.. list-table::
   :header-rows: 1

   * - Issued event
     - Entry before
     - Outcome
   * - selected request
     - any
     - The request is traced. The entry becomes valid with its opcode, index and start, and a tally of 0.
   * - request that is not selected
     - any
     - The request is not traced. The entry becomes invalid.
   * - response
     - valid
     - The tally becomes the old tally plus one, held at 15. The response is traced with its latency, which is its
       timestamp minus the start, modulo 2\ :sup:`32`, held at 65,535, and with the new tally. The entry stays
       valid.
   * - response
     - invalid
     - Not traced.
   * - directory event
     - valid
     - Traced with the stored index. The entry becomes invalid (retired).
   * - directory event
     - invalid
     - Not traced.
   * - request issued while ``REQUEST_OFF`` is 1 (release 1.1)
     - any
     - As a request that is not selected: not traced, and the entry becomes invalid.
   * - response or directory event issued while its channel's switch is 1 (release 1.1)
     - any
     - Not traced. The entry stays as it was.

In release 1.1 the last two rows take precedence over the rows above them. A response issued while
``RESPONSE_OFF`` is 1 to a valid entry, for example, is not traced and leaves the tally as it was. The tally
therefore counts only the responses issued while ``RESPONSE_OFF`` was 0. A directory event issued while
``DIRECTORY_OFF`` is 1 leaves a valid entry valid, so later responses of its ID are still traced, until a directory
event issued while the switch is 0 retires the entry or a request of the ID replaces it.

The index in a directory packet is the one that the request's own packet named. Resolve it through that request,
not through the cache as it stands when the directory packet arrives, because the line may have been replaced
since.

Packer and drops
~~~~~~~~~~~~~~~~

The packer appends whole packets to an accumulator of 189 bits and writes each complete 63-bit group to the trace
FIFO as one trace word, at most one word a cycle. A packet is admitted whole or not at all, so a packet is never
split by a drop, and the FIFO never refuses a word.

In each cycle, let *o* be the accumulator's fill at the start of the cycle. A word is written when *o* >= 63 and
the FIFO is not full, and the room for packets in that cycle is 189 - *o*, plus 63 if a word is written. Let *p*
be the number of events dropped and not yet reported at the start of the cycle, and *P* the event packet at S3 in
that cycle, if any. The packer then does the first of these that applies.

#. If *p* > 0 and there is a packet *P*, and a count packet followed by *P* fits, both are admitted in that order
   and *p* becomes 0.
#. If *p* > 0 and the count packet fits, it is admitted. *P*, if any, is dropped, and *p* becomes 1 if there was
   a *P* and 0 if not.
#. If *p* > 0, *P*, if any, is dropped and *p* grows by one. Without a *P*, nothing happens.
#. If there is a packet *P* and it fits, it is admitted.
#. If there is a packet *P*, it is dropped and *p* becomes 1.
#. If none of the eight cycles before this one admitted a packet and 0 < *o* < 63, a pad packet of 63 - *o* bits is
   admitted, which completes the word. A pad therefore comes nine cycles after the last admission at the
   earliest.

Events dropped at the queue and events cancelled at S2 in a cycle are added to *p* at the end of that cycle. *p*
is held at 65,535.

A drop at S3 keeps the decoder in step with the encoder:

* A dropped request's correlation entry becomes invalid, unless the event at S2 in the same cycle is a newer
  request with the same ID. The newer request's own outcome then stands: the entry is allocated again if that
  request is selected, and stays invalid if not.
* A response or directory event with the same ID at S2 in the drop cycle is cancelled, whether or not it would
  have been traced, unless (release 1.1) it was issued while its channel's switch was 1. A cancelled event is
  counted as dropped and changes no entry. Events of that ID at S1 or earlier find the entry invalid, unless a
  newer request of that ID is ahead of them.
* If the dropped request was a miss, the way it filled becomes invalid. A request at S2 or S1 in that cycle that hit
  this way, through the bypass, becomes a miss that fills the same way again. Its packet is then a miss packet for
  that way, and the way stays valid. If no such request exists, requests issued in the drop cycle or later see
  the way invalid, and a request at S2 or S1 in that cycle that misses in the set chooses its victim with the way
  still valid.

A drop of a response or directory packet changes no state.

Trace words and packets
-----------------------

``trace_data[62:0]`` carries 63 bits of the packet stream, bit 0 first. ``trace_data[63]`` is the restart flag. It
is 1 only in the first word after an mclk reset or a trace port restart, and tells the decoder to discard any
partial packet and all its state (cache, entries and time reference).

Every packet but the pad starts with a 1 bit and a 3-bit kind. Event packets then carry a timestamp delta in a
variable-length field, a 2-bit length code followed by 3, 8, 16 or 32 bits, with the shortest code that holds the
value. The delta is the event's timestamp minus that of the last event packet admitted, modulo 2\ :sup:`32`. After a
reset or a restart the reference is 0, so the first delta is the absolute timestamp. Fields are listed from the
first bit on.

.. list-table:: Packets
   :header-rows: 1

   * - Kind
     - Code
     - Fields after the kind
     - Length (bits)
   * - request hit
     - 0
     - delta, ID (9), opcode (6), source (9), set (6), way (2)
     - 38 + *D*
   * - request miss
     - 1
     - delta, ID (9), opcode (6), source (9), way (2), line address (40)
     - 72 + *D*
   * - response
     - 2
     - delta, ID (9), response information (15), latency (16), tally (4)
     - 50 + *D*
   * - directory
     - 3
     - delta, ID (9), state change (23), set (6), way (2)
     - 46 + *D*
   * - count
     - 4
     - number of events dropped since the last count packet (16)
     - 20
   * - pad
     - a single 0 bit
     - zeros to the end of the word
     - 63 - *o*

*D* is 3, 8, 16 or 32, the width of the delta value for length codes 0 to 3. The lengths include the 2-bit length
code. The longest packet is a miss with a 32-bit delta, 104 bits, and a count packet with it takes 124 bits. Every
field, the kind and the length code included, is sent least significant bit first. Kinds 5 to 7 are not used. A 0 bit where a
packet would start is a pad. The decoder then skips to the next word.

Trace port
----------

A word is transferred at a rising edge of tclk at which ``trace_valid`` and ``trace_ready`` are both 1. Once
``trace_valid`` is 1, it and ``trace_data`` hold until the transfer. ``trace_ready`` may change at any time. Words
leave in the order in which they were written. The FIFO holds 64 words, and the read side two more, one read ahead
and the one that the port offers, so up to 66 words can be written and not yet transferred. The FIFO's full and
empty flags are set at once and released through two flip-flops of the other clock, so that the port can send one
word in every tclk cycle while the FIFO is not empty. A word written to an empty FIFO is offered from the fourth
rising edge of tclk after the mclk edge that writes it, or the fifth where the synchronizer resolves late.

Register port
-------------

The register port is a four-phase handshake on dclk.

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and hold them until
   ``reg_ack`` is 1.
#. The block performs the access once in mclk and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is 1.
#. You lower ``reg_req``. The block then lowers ``reg_ack``.
#. You may raise ``reg_req`` again once ``reg_ack`` is 0.

An access to an address that the map doesn't list is acknowledged, reads 0 and writes nothing.

.. list-table:: Register map (``reg_addr`` is a word address)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x0000``
     - ``ID``
     - read
     - ``0x5354RRxx``
     - Block identifier: ``0x5354`` in bits 31 to 16, the release ``RELEASE`` in bits 15 to 8 (``0x01`` for
       release 1.0, ``0x02`` for release 1.1), and ``FILTER_COUNT`` in bits 7 to 0
   * - ``0x0001``
     - ``CONTROL``
     - read, write
     - 0
     - Bit 0 ``TRACE_ENABLE``. Release 1.1 adds bit 1 ``REQUEST_OFF``, bit 2 ``RESPONSE_OFF`` and bit 3
       ``DIRECTORY_OFF`` (see Selection), which release 1.0 ignores and reads as 0. The other bits read 0, and in
       release 1.1 they are reserved and must be written as 0.
   * - ``0x0002``
     - ``COMMAND``
     - write
     - 
     - Writing 1 to bit 0 clears the nine event counters. Reads 0.
   * - ``0x0010``
     - ``REQ_SEEN``
     - read
     - 0
     - Requests taken from the tap
   * - ``0x0011``
     - ``RSP_SEEN``
     - read
     - 0
     - Responses taken from the tap
   * - ``0x0012``
     - ``DIR_SEEN``
     - read
     - 0
     - Directory events taken from the tap
   * - ``0x0013``
     -
     - read
     - 0
     - Reserved, reads 0, because requests are never dropped at the queue
   * - ``0x0014``
     - ``RSP_QUEUE_DROPS``
     - read
     - 0
     - Responses dropped at a full queue
   * - ``0x0015``
     - ``DIR_QUEUE_DROPS``
     - read
     - 0
     - Directory events dropped at a full queue
   * - ``0x0016``
     - ``PACKER_DROPS``
     - read
     - 0
     - Events dropped after issue: packets that didn't fit, events cancelled behind a dropped request, and events
       dropped during a trace port restart
   * - ``0x0017``
     - ``UNTRACED``
     - read
     - 0
     - Events not traced: requests not selected, responses and directory events without a valid entry, and (release
       1.1) events issued while their channel's switch is 1
   * - ``0x0018``
     - ``TRACED``
     - read
     - 0
     - Event packets admitted to the packer
   * - ``0x0019``
     - ``WORDS``
     - read
     - 0
     - Trace words written to the FIFO
   * - ``0x0100 + 8n``
     - ``FILTER[n].BASE_LOW``
     - read, write
     - 0
     - Address bits 31 to 0 of the range base
   * - ``0x0101 + 8n``
     - ``FILTER[n].BASE_HIGH``
     - read, write
     - 0
     - Address bits 39 to 32 of the base in bits 7 to 0
   * - ``0x0102 + 8n``
     - ``FILTER[n].LIMIT_LOW``
     - read, write
     - 0
     - Address bits 31 to 0 of the range limit
   * - ``0x0103 + 8n``
     - ``FILTER[n].LIMIT_HIGH``
     - read, write
     - 0
     - Address bits 39 to 32 of the limit in bits 7 to 0
   * - ``0x0104 + 8n``
     - ``FILTER[n].MATCH``
     - read, write
     - 0
     - Opcode ``VALUE`` in bits 5 to 0, ``MASK`` in bits 13 to 8, enable in bit 31

*n* runs from 0 to ``FILTER_COUNT`` - 1. Offsets 5 to 7 of each matcher and the unused bits of every register read
0. The counters are 32 bits wide and wrap. Once the taps are quiet and the pipeline has drained, the counters obey

   ``REQ_SEEN + RSP_SEEN + DIR_SEEN = RSP_QUEUE_DROPS + DIR_QUEUE_DROPS + PACKER_DROPS + UNTRACED + TRACED``

A read of a counter in mid-traffic returns its value at some cycle during the access. A counter clear and an
increment in the same cycle leave the counter at 0. An event adds to its ``*_SEEN`` counter, or to its queue drop
counter, in the second cycle after it is presented, and to ``TRACED``, ``UNTRACED`` or ``PACKER_DROPS`` in the cycle
after its S3 cycle (a cancelled event with the request whose drop cancels it). A word adds to ``WORDS`` in the cycle
after it is written.

Resets
------

Each reset is asserted asynchronously and released through two flip-flops of its own clock. A domain leaves reset
at the second rising edge of its clock after its reset input rises, and the first cycle after reset is the one that
follows that edge. No port accepts a transfer while the logic behind it is in reset. In release 1.2 mclk sees
``trst_n``, and dclk sees ``mrst_n``, from the second rising edge of its own clock after the reset falls (the third
where a synchronizer resolves late) to the fourth after it rises; in releases 1.0 and 1.1 from the moment the reset
falls to the second edge after it rises. tclk sees ``mrst_n`` only through the trace FIFO's clear. The figures below
are release 1.2's where the releases differ.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``mrst_n``
     - Clears the capture, queue, pipeline, packer, registers and counters, and invalidates the whole address cache
       and correlation table. ``CONTROL`` returns to 0, which sets the switches of release 1.1 to 0. Taps are
       ignored until the first cycle after reset, whose events are taken with timestamp 0. Words still in the FIFO,
       the one read ahead included, are lost; words that tclk reads before it sees the FIFO's clear request, from
       the second rising edge of tclk after the first rising edge of mclk after ``mrst_n`` falls (the third where the
       synchronizer resolves late), still leave (1.0 and 1.1: none but the word already offered). The read side
       clears its pointer, and writes wait until it has done so: the clear request falls at the first rising edge
       of mclk after mclk leaves reset at which mclk sees the read side's acknowledge (the third after ``mrst_n``
       rises once the reset has lasted a few cycles of both clocks), and mclk sees the FIFO full until the third
       rising edge of mclk after the third rising edge of tclk after that edge (1.0 and 1.1: until the second rising
       edge of mclk
       after the later of the edge at which mclk leaves reset and the second rising edge of tclk after ``mrst_n``
       rises). A word that the trace port already offers stays offered until it is taken. The first word after the
       reset has the restart flag. While the register port sees mclk in reset it never acknowledges; an acknowledge
       that it gives at an earlier dclk edge answers an access that mclk performed before the reset. A request
       pending across the reset is performed once, after the reset ends, and its read data never comes from a
       register in reset. In release 1.2 mclk performs such a request only after the register port's view of the
       reset has ended, at the fourth rising edge of dclk after ``mrst_n`` rises, and not as soon as mclk leaves
       reset; every access is performed once, whatever the length of the reset. The ring stage has no reset and keeps
       forwarding.
   * - ``trst_n``
     - Empties the FIFO and lowers ``trace_valid``. The words in the FIFO and in the packer are lost. The FIFO's
       clear request falls at the later of the fifth rising edge of mclk after ``trst_n`` rises and the third rising
       edge of mclk after the third rising edge of tclk after ``trst_n`` rises (tclk's first edge out of reset, at
       which it acknowledges the request), and mclk sees the FIFO full from the cycle in which it sees the reset until
       the third rising edge of mclk after the third rising edge of tclk after the edge at which the request falls,
       once the reset has lasted a few cycles of both clocks (1.0 and 1.1: from the reset until the second rising
       edge of mclk after the later of the start of cycle *R* and the second rising edge of tclk after ``trst_n``
       rises), so every packet at S3 is dropped and counted. In cycle *R*, the mclk cycle that begins at
       the fourth rising edge of mclk after ``trst_n`` rises (1.0 and 1.1: the second), the whole cache and
       table are invalidated and the packer is emptied. This takes effect between the events issued in cycles
       *R* - 1 and *R*, and wipes every update of earlier events, whose later drops change no state. Packets at S3 from
       the cycle in which mclk sees the reset up to *R* + 2 are dropped, no count or pad packet is admitted and no
       word is written, since their lookups may predate the invalidation. The stream then restarts on a word
       boundary with the restart flag, a count packet if anything was dropped, and an absolute timestamp. The
       registers and the counters keep their values, the switches of release 1.1 included, so the switches apply to
       the restarted stream as before. An entry that a switched-off event left valid is invalidated at *R* like
       every other. A trace port reset that falls in cycle *R* of the previous one can act before or after that cycle's
       invalidation, so the events issued between the two cycles *R* are either dropped and counted or find no
       entry.
   * - ``drst_n``
     - Abandons the dclk side of a register transfer and lowers ``reg_ack``. If mclk has already seen the request, it
       finishes the access without a second one. The port takes a new request only after the mclk side is idle.

Scan
----

In shift mode (``scan_mode`` and ``scan_en`` at 1) dclk clocks every register, and the sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13 hold the mclk registers, chain 14 the tclk registers and chain 15
the dclk registers. The reset synchronizers are not on a chain, nor, in releases 1.0 and 1.1, the FIFO flag
synchronizers. In release 1.2 the two-flop synchronizers of the FIFO's pointers and clear handshake and of the
foreign resets are on the chains of their clock, each stage followed by the next. The chains pass each
bit inverted through a scan flip-flop, so a chain of odd length inverts its data. In functional mode ``scan_in`` is
ignored and ``scan_out`` is 0.
