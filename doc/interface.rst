.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering of the cache
.. ----------------------------------------------------------------------------

=====================================
Brickwork-L1D interface specification
=====================================

1 Design
========

Brickwork-L1D is the vector L1 data cache of one compute unit. It holds 32 KB
as 512 lines of 64 bytes, 4 ways by 128 sets, and is write-through with no
dirty state. Loads that hit return one line per cycle. Misses and every store
go to L2 over a credit-based port. Writes by other agents arrive as remote
write notices, each naming a 4 KB region, and an acquire invalidates only the
lines of regions noticed in the closing epoch.

This document describes release 3.0, the 1.2 GHz grade, which has the
function and every cycle count of release 2.1. Release 1.1 added the
filter-off bit of ``CONTROL`` (sections 8.2, 9.2 and 9.3), and release 2.1
the notice filter-off bit, bit 2 of ``CONTROL`` (sections 7.2, 9.2 and 9.4).
Release 2.0 is release 2.1 with bit 2 absent. It ignores ``reg_wdata[2]``
and reads the bit as 0.

A 48-bit physical address is split as follows.

==============  =========  ===============================================
Field           Bits       Use
==============  =========  ===============================================
Byte offset     [5:0]      ignored by the cache, the access is a line
Set             [12:6]     one of 128 sets
Tag             [47:13]    35 bits, compared in the four ways
Region          [47:12]    36 bits, the 4 KB region named by notices
==============  =========  ===============================================

2 Clock, reset and latency
==========================

2.1 Clock
---------

The block has one clock, ``clk``, at 833 ps (1.2 GHz) in the functional mode
and 10 ns in the scan shift mode. The same block also runs at 909 ps
(1.1 GHz) with every figure below unchanged in cycles. Every port is sampled and driven on the rising edge.
There is no asynchronous input.

2.2 Reset
---------

``rst_n`` is synchronous and active low. It is registered once at the south
edge, and that register resets all control state. When ``rst_n`` is sampled
low at edge *k*, every port is quiet from just after edge *k* until the block
raises its outputs again: ``req_ready``, ``rsp_valid``, ``l2_req_valid``,
``l2_fill_credit``, ``l2_link_req`` and ``reg_ack`` are low, and fills,
returned credits and register requests are ignored. No transfer completes on
any port while the logic behind it is in reset. ``req_ready`` rises no
earlier than the second edge after the first edge that samples ``rst_n``
high.

Notices keep flowing. The three forward registers have no reset, so a notice
sampled during reset still leaves on the south port exactly three cycles
later. A notice sampled at edge *k* or later, up to and including the second
edge that samples ``rst_n`` high, is forwarded but not recorded. This loses
nothing, because reset also clears every valid bit.

Reset clears the valid and pseudo-LRU bits, the region-table flags, the miss
tracker, the fill buffer, the notice buffer, the L2 request queue, both credit
counts, the link state, the event counters, the epoch and the CONTROL
register. The macro contents and wide data registers are not reset. At power
up ``rst_n`` must be held low for at least three cycles with ``ntc_in_valid``
low, so that the forward registers hold known values.

2.3 Latency rule
----------------

Every latency in this document is counted the same way. Edge 0 is the edge at
which the block samples the input transfer (``req_valid`` and ``req_ready``
high before it, or ``ntc_in_valid`` high before it). The latency is the
number of edges from edge 0 to the edge at which the receiver samples the
result on the output port. An output register that loads at edge *k*
therefore gives a latency of *k* + 1.

The three bounds of the block under this rule are given below.

==========================  =====================================  ==========
Figure                      Definition                             Value
==========================  =====================================  ==========
Load hit                    acceptance to ``rsp_valid`` sampled    exactly 8
Notice forward              ``ntc_in`` sampled to ``ntc_out``      exactly 3
                            sampled by the unit below
Notice visible              least gap from a notice to an          at most 6
                            acquire that always invalidates it
Acquire                     acceptance to completion sampled       at most 140
Load hit bandwidth          64 bytes a cycle at 833 ps (909 ps)    76.8 GB/s
                                                                   (70.4 GB/s)
==========================  =====================================  ==========

3 Ports
=======

The ports are listed below by edge. Inputs are sampled at the rising edge of
``clk`` and outputs leave registers.

==================  ===  =====  =====  ============================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ============================================
``clk``             in   1      south  core clock
``rst_n``           in   1      south  synchronous reset, active low
``req_valid``       in   1      west   request valid
``req_ready``       out  1      west   request ready
``req_op``          in   2      west   0 load, 1 store, 2 acquire, 3 reserved
``req_id``          in   8      west   request id, returned on ``rsp_id``
``req_addr``        in   48     west   physical address, [5:0] ignored
``req_mask``        in   64     west   store byte mask, bit *b* for byte *b*
``req_data``        in   512    west   store data, byte *b* at [8b+7:8b]
``req_lane``        in   64     west   dword index read by lane *l* at [4l+3:4l]
``rsp_valid``       out  1      east   response valid, no backpressure
``rsp_op``          out  2      east   op of the request answered
``rsp_id``          out  8      east   id of the request answered
``rsp_data``        out  512    east   lane *l* at [32l+31:32l]
``l2_link_req``     out  1      north  link request
``l2_link_ack``     in   1      north  link acknowledge
``l2_req_valid``    out  1      north  L2 request valid
``l2_req_op``       out  1      north  0 line read, 1 store
``l2_req_id``       out  5      north  tracker entry of a read, 0 for a store
``l2_req_addr``     out  42     north  line address [47:6]
``l2_req_mask``     out  64     north  store byte mask
``l2_req_data``     out  512    north  store data
``l2_req_credit``   in   1      north  one request credit returned a cycle
``l2_fill_valid``   in   1      north  fill valid
``l2_fill_id``      in   5      north  tracker entry that the fill answers
``l2_fill_data``    in   512    north  line data
``l2_fill_credit``  out  1      north  one fill credit returned a cycle
``ntc_in_valid``    in   1      north  notice valid, always accepted
``ntc_in_region``   in   36     north  region number, address [47:12]
``ntc_out_valid``   out  1      south  forwarded notice valid
``ntc_out_region``  out  36     south  forwarded region number
``reg_req``         in   1      south  register request, held until acknowledged
``reg_write``       in   1      south  1 write, 0 read
``reg_addr``        in   16     south  register byte address
``reg_wdata``       in   32     south  write data
``reg_ack``         out  1      south  acknowledge, one cycle
``reg_rdata``       out  32     south  read data, valid with ``reg_ack``
``scan_en``         in   1      south  scan shift enable, 0 in functional mode
``scan_in``         in   16     south  scan chain inputs
``scan_out``        out  16     south  scan chain outputs
==================  ===  =====  =====  ============================================

Payload fields that a table does not name for an op (for example ``rsp_data``
of a store response, or ``l2_req_data`` of a read) carry no meaning and must
not be checked.

4 Request port
==============

4.1 Handshake
-------------

A request is accepted at an edge where ``req_valid`` and ``req_ready`` are
both high. ``req_valid`` must stay high with a stable payload until the
request is accepted. ``req_ready`` is a register and never depends on the
request presented in the same cycle. In steady state with only load hits and
no fill or notice activity, ``req_ready`` stays high and one load is accepted
every cycle.

``req_ready`` is low in these cases:

* in reset, and until the second edge after the first edge that samples
  ``rst_n`` high,
* for one cycle to open a bubble for a fill, and while a fill waits for the
  spacing of its install (section 6.4),
* for two cycles after a partial store is accepted (section 4.3),
* from the acceptance of an acquire until the later of two edges after its
  clearing edge and the launch of its completion (section 9.3), and after
  that while the notice buffer drains (section 8.1),
* while the L2 request queue or the miss tracker has no room for the worst
  case of the requests already accepted.

The L2 request queue has four places. Each accepted load or store holds one
from its acceptance until it is sent, and a load gives its place back
earlier when it is found to hit, or one edge after it joins an entry. Each
load also holds one of the ``MISS_ENTRIES`` tracker entries (section 9.2)
from its acceptance until it is found to hit, or until one edge after its
answer takes its bubble (section 6.4). After an edge that leaves all four
places or all tracker entries held, ``req_ready`` is low.

4.2 Loads
---------

A load reads the 64-byte line at ``req_addr[47:6]``. Lane *l* of
``rsp_data`` returns dword ``req_lane[4l+3:4l]`` of the line, so several
lanes may return the same dword. The line data include every store accepted
before the load, and no store accepted after it. Only acquires order the
writes of other agents. Without an acquire between them, a later load of a
line can return an older write of another agent than an earlier load
returned.

A load that hits returns its response with a latency of exactly 8. A load
that misses takes a miss-tracker entry. If no other entry is outstanding for
the line, the entry sends one L2 read. If an entry for the line is
outstanding, has not started to deliver its fill, and is neither stale nor
closed, the load joins it and sends no read. The fill answers every load of
its entry and of the entries joined to it, and installs the line unless the
entry is stale or closed. Responses to misses have no fixed latency, and they
can leave before responses to older misses and after younger hits.

4.3 Stores
----------

Every store is sent to L2 with its byte mask and data, including a store
whose mask is zero. A store that hits also writes the cache line, and a
store that misses does not allocate. A 64-bit column word that the mask
covers only in part is read, merged and written two cycles later. For every
partial store, hit or miss, ``req_ready`` is low for the two cycles after its
acceptance.

A store closes every outstanding tracker entry of its line whose fill has not
yet passed the store's tag compare. A closed entry's fill answers the loads
already in that entry and joined to it, but is not installed and takes no new
joins. A later load of the line misses and sends its own read, which L2 serves
after the store.

Every store gets one response with ``rsp_op`` = 1 at a latency of exactly 8.

4.4 Acquires
------------

An acquire ends the current epoch. Its completion response (``rsp_op`` = 2)
is launched only after every line that could hold data older than a remote
write noticed in the closing epoch has been invalidated (section 8). No
request is accepted between the acceptance of an acquire and the launch of
its completion. ``req_addr``, ``req_mask``, ``req_data`` and ``req_lane`` of
an acquire are ignored.

4.5 Reserved op
---------------

A request with ``req_op`` = 3 is accepted, has no effect, and gets one
response with ``rsp_op`` = 3 at a latency of exactly 8.

5 Response port
===============

Every accepted request gets exactly one response, and the port has no
backpressure. ``rsp_valid`` is high for one cycle for each response, with
``rsp_op`` and ``rsp_id`` of the request. Only load responses carry data.
Responses of different requests may leave in any order that section 4
allows.

6 L2 port
=========

6.1 Link
--------

After reset the block holds ``l2_link_req`` low until it has sampled
``l2_link_ack`` low, and then raises ``l2_link_req`` and waits for
``l2_link_ack`` high. The link is up from the edge that samples the
acknowledge high, and ``l2_link_req`` stays high until the next reset. While
the link is down the block sends no request, drops every fill, ignores
returned request credits and returns no fill credits.

The L2 side must lower ``l2_link_ack`` when it samples ``l2_link_req`` low,
and may raise it only after it has discarded every request of the block from
before the reset and every fill still owed to them. This keeps fill ids and
credit counts consistent when the block is reset alone. An acknowledge that
is still high from before the reset is never taken for a new one.

6.2 Request channel
-------------------

The block sends a request by raising ``l2_req_valid`` for one cycle, and each
request spends one credit. Request credits start at zero after reset and
count up as the L2 returns them. Each cycle in which ``l2_req_credit`` is
high while the link is up returns one credit. The L2 must never hold more
than 31 credits of the block outstanding.

Reads and stores leave in the order in which their requests were accepted on
the west port. The L2 serves the requests of one port in order, so a read
sent after a store to the same line returns the stored data. A read carries
the line address and the tracker entry in ``l2_req_id``. A store carries the
line address, mask and data, with ``l2_req_id`` = 0.

6.3 Fill channel
----------------

The L2 may send a fill (``l2_fill_valid`` high for one cycle with
``l2_fill_id`` and ``l2_fill_data``) only while it holds a fill credit, and
each fill spends one. When the link comes up the block returns two fill
credits, one for each fill-buffer slot, and ``l2_fill_credit`` is high in the
two cycles after the edge that samples the acknowledge high. Afterwards the
block returns one credit for each slot that it frees. A fill names the
tracker entry that sent the read.

6.4 Installing a fill
---------------------

A fill's install and answers take bubbles, cycles in which no request is
accepted. The block makes one by holding ``req_ready`` low for a cycle, or
uses a cycle in which no request is presented. Each load that a fill answers
takes a bubble of its own. A fill is installed in the bubble of its first
answer, eight edges before that answer is sampled, so a load of the line
accepted after that bubble hits. The fill writes its tag at the bubble's tag
stage and its data at the same bubble's data stage, so every request in
flight sees the line's tag and data change at the same pipeline position,
and accepted hits keep their latency.

The bubble that installs a fill comes at least three edges after the bubble
of another install and after the acceptance of a store, and at least five
edges after the acceptance of a partial store. ``req_ready`` stays low while
the fill waits for it. The victim is the lowest-numbered invalid way of the
set, or the pseudo-LRU way when all four are valid. A fill whose line has
already been installed by an earlier fill answers its loads but is not
installed again, so a line never stands in two ways.

Each set keeps three pseudo-LRU bits (b0, b1, b2), cleared by reset. A hit
or an install in way *w* sets b0 to the inverse of *w*\ [1], and sets b1
(when *w*\ [1] is 0) or b2 (when *w*\ [1] is 1) to the inverse of
*w*\ [0]. When all four ways are valid the victim is way {b0, b2} if b0 is
1, else way {b0, b1}. The bits that choose a victim include every hit and
install whose tag compare came at least eight cycles before the fill's
bubble. Hits closer to the bubble may or may not count.

7 Notices
=========

7.1 Forwarding
--------------

Every notice sampled on ``ntc_in_valid`` and ``ntc_in_region`` leaves on
``ntc_out_valid`` and ``ntc_out_region`` exactly three cycles later, in every
cycle and in reset too. The forward path has no stall and no reset.

7.2 Recording
-------------

A notice is recorded in a 256-entry region table. The entry index is the XOR
fold of the region number *r* to 8 bits, and the entry holds the other 28
bits.

.. code-block:: text

   index      = r[7:0] ^ r[15:8] ^ r[23:16] ^ r[31:24] ^ {4'b0, r[35:32]}
   region_tag = r[35:8]

An index and a region tag name one region. The line of tag *t* in set *s*
lies in region {*t*, *s*\ [6]}, whose region tag is *t*\ [34:7].

Each notice is stamped with the epoch current at the edge that samples it.
Each entry has two flags, written in the current epoch and written in the
closing epoch, which reset clears. A recent-region filter drops a notice
whose region was recorded in the current epoch by one of the last four
notices that the filter passed, unless bit 2 of ``CONTROL`` turns it off
(section 9.4). The filter remembers each notice of the current epoch that it
passes, one that finds the buffer full included, and reset and an accepted
acquire empty it. The notice sampled at an acquire's acceptance edge is in
the closing epoch, is never dropped and is not remembered by the filter.
Other notices wait in a 16-entry notice buffer, in order, until the table
writer takes them, one a cycle when the table is free. The action depends on
the entry's flags and the notice's stamp.

===========  ====================  ====================================================
Stamp        Entry flags           Action
===========  ====================  ====================================================
any          none (free entry)     write the region tag, set the stamp's flag
current      current               same region: nothing; other region: table conflict,
                                   the next acquire does a full invalidate
current      closing only          same region: set current; other region: wait at the
                                   head of the buffer until the walk ends
closing      closing               same region: nothing; other region: table conflict,
                                   the acquire already accepted does a full invalidate
===========  ====================  ====================================================

A notice that finds the buffer full is a table conflict for the acquire that
closes its epoch.

7.3 Rate and burst
------------------

Outside a walk the writer takes one notice a cycle, so notices at any rate up
to one a cycle never fill the buffer. During a walk the writer may have no
table cycle at all, so the buffer absorbs up to 16 notices that pass the
filter in one walk. After the walk the buffer drains at one notice a cycle. At
a rate of one notice in eight cycles or less, no notice is lost and no full
invalidate happens without a real conflict. Notices above that rate can turn
an acquire into a full invalidate, which is always correct.

8 Acquires and the walk
=======================

8.1 Acceptance
--------------

At the acceptance of an acquire the epoch advances, the current flags become
the closing flags, and every tracker entry that is outstanding becomes stale.
A stale entry's fill answers the loads already in it and joined to it, is not
installed, and takes no new joins.

After the completion of an acquire, ``req_ready`` stays low while the notice
buffer holds a notice old enough to delay the next walk's start beyond six
cycles, and it is high again by edge *c* + 34 (section 9.3). When that wait
runs out, every buffered notice is dropped and turned into the
full-invalidate flag for the next acquire. An acquire is therefore never
starved.

8.2 Walk
--------

The walk starts once every notice of the closing epoch has been written, at
most six cycles after acceptance. It sweeps the 128 sets, one a cycle. For
each valid line whose region entry is flagged in the closing epoch, it reads
that entry's region tag from the copy of the line's way and clears the valid
bit when the region tag matches. With the acquire's full-invalidate flag set,
all 512 valid bits clear in one cycle instead. The flag is loaded at
acceptance from a table conflict, a dropped notice or either bit of
``CONTROL`` (section 9.3). When the walk ends the closing flags clear. Without a full
invalidate, a line is cleared only if its region entry is flagged in the
closing epoch and holds the line's region tag, so a line of a region that
no closing-epoch notice shares an entry with stays valid and keeps hitting.

A notice sampled at the edge that accepts the acquire, or before it, belongs
to the closing epoch and is visible to that acquire. The completion is
sampled by the receiver at most 140 cycles after acceptance, under any notice
traffic.

9 Register port
===============

9.1 Handshake
-------------

The block takes an access at an edge that samples ``reg_req`` high while no
access is in progress. ``reg_ack`` is high for one cycle with a latency of 2,
and carries ``reg_rdata`` for a read. The requester holds ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until it samples
``reg_ack``, and the block ignores ``reg_req`` at the two edges after the take,
so the next access can be presented right after the acknowledge.

9.2 Registers
-------------

The registers are listed below. Addresses not listed read as zero and ignore
writes, and every access is acknowledged.

=======  ======================  ======  ==================================================
Offset   Name                    Access  Content
=======  ======================  ======  ==================================================
0x0000   ``ID``                  RO      0x4C314430
0x0004   ``CONTROL``             RW      bit 0: force a full invalidate at the next acquire,
                                         cleared by the block when that acquire completes;
                                         bit 1 (release 1.1): filter off, every acquire is a
                                         full invalidate while it is set, never cleared by
                                         the block; bit 2 (release 2.1): notice filter off,
                                         the recent-region filter of notices drops no
                                         notice while it is set, never cleared by the block
0x0008   ``STATUS``              RO      bit 0 link up, bit 1 walk active, [6:2] notice
                                         buffer level, [11:7] loads that missed and
                                         whose answer has not yet taken its bubble,
                                         [17:12] request credits held
0x000C   ``EPOCH``               RO      [15:0] epoch, counted up at each acquire
0x0010   ``COUNTER_CLEAR``       WO      any write clears every counter below
0x0020   ``LOAD_HITS``           RO      loads that hit
0x0024   ``LOAD_MISSES``         RO      loads that missed
0x0028   ``STORES``              RO      stores accepted
0x002C   ``ACQUIRES``            RO      acquires completed
0x0030   ``FULL_INVALIDATES``    RO      acquires that cleared every line
0x0034   ``TABLE_CONFLICTS``     RO      table conflicts, buffer overflows included
0x0038   ``NOTICES_RECORDED``    RO      notices taken by the table writer
0x003C   ``NOTICES_FILTERED``    RO      notices dropped by the recent-region filter
0x0040   ``BUFFER_OVERFLOWS``    RO      notices that found the buffer full
0x0044   ``LINES_INVALIDATED``   RO      lines cleared by filtered walks
=======  ======================  ======  ==================================================

The counters are 32 bits wide and wrap. Reset and ``COUNTER_CLEAR`` set them
to zero. ``MISS_ENTRIES`` tracker entries are implemented, 24 in this
release.

9.3 CONTROL and acquires
------------------------

The three bits of ``CONTROL`` are 0 after reset, and a write sets all three
from ``reg_wdata[2:0]``. A write taken at edge *t* loads the register at edge
*t* + 1, the edge before the one at which ``reg_ack`` is sampled high. A read
taken at edge *t* returns the three bits as they stand after edge *t*, in
``reg_rdata[2:0]``, with bits [31:3] at zero. This section gives the rules of
bits 0 and 1, which bit 2 does not change; section 9.4 gives those of bit 2.

Bit 1 turns off the region filter of acquires, so that every acquire is a
full invalidate. It does not touch the recent-region filter of notices
(section 7.2). Notices are filtered, buffered, recorded and counted, and a
conflict or a dropped notice sets the full-invalidate flag, exactly as with
both bits clear.

An acquire accepted at edge *k* is a full invalidate if bit 0 or bit 1 holds
1 in the cycle after edge *k*, that is, if it was loaded with 1 at edge *k*
or earlier and not cleared since. The acceptance is registered at edge *k*,
and the walk loads its full-invalidate flag from the bits at edge *k* + 1.
The bits are read for that acquire at this one edge only. A full invalidate
clears all 512 valid bits in one cycle and counts once in
``FULL_INVALIDATES``, whichever of its causes were present. It adds nothing
to ``LINES_INVALIDATED``, which counts the lines cleared by a filtered walk.

The acquire ends at its clearing edge *c*, at which the block clears bit 0.
The completion is loaded into the response register at edge *c* and sampled
at *c* + 1, unless another response holds the output slot, in which case it
is loaded later. For a full invalidate with no notice of the closing epoch
still buffered, *c* is *k* + 3. The next request can be accepted at *c* + 3
at the earliest.

The two bits differ in what a write during an acquire does. The rules are
given below for a write whose register load edge is *w*.

=======================  ===========================  ===========================
Load edge *w*            Bit 0 written with 1         Bit 1 written with 1
=======================  ===========================  ===========================
*k* or earlier           acts on the acquire at *k*   acts on the acquire at *k*
                         and is cleared at *c*        and every later one
*k* + 1 to *c* - 1       lost, cleared at *c*         acts on every later acquire
*c*                      wins over the clear, acts    acts on every later acquire
                         on the next acquire
after *c*                acts on the next acquire     acts on every later acquire
=======================  ===========================  ===========================

A write of 0 to bit 1 loaded at edge *w* turns filtering back on for every
acquire accepted at *w* or later. With both bits set an acquire is one full
invalidate, after which bit 0 is clear and bit 1 is still set. Because a
write sets every bit, software that keeps bit 1 set writes 3 (7 with bit 2
set) to force one full invalidate, and a write of 1 alone clears bits 1 and
2.

A reset of the block clears all three bits, so filtering is on after it until
software writes bit 1 again. Let *h* be the first edge that samples ``rst_n``
high. ``req_ready`` is loaded high at *h* + 2 at the earliest, so the first
acquire is accepted at *h* + 3 or later. A register access presented before
*h* + 1 is taken at *h* + 1 and loads ``CONTROL`` at *h* + 2, so a write of
bit 1 presented in the first cycle after the reset acts on the first acquire
that can be accepted. An access that was in progress when the reset began
gets no acknowledge (section 11), so a requester that holds ``reg_req`` has
it taken again at *h* + 1, and a write of bit 1 in that access takes effect
then.

9.4 CONTROL and notices
-----------------------

Bit 2 turns off the recent-region filter of notices (section 7.2). While it
is set the filter drops no notice: every notice that is recorded at all goes
to the notice buffer and the table writer, or counts in
``BUFFER_OVERFLOWS`` if it finds the buffer full, and ``NOTICES_FILTERED``
does not count. Bit 2 changes nothing else. The forward path (section 7.1),
the recording window after reset, the stamps, the table's rules (section
7.2), the buffer and its bounded wait and the walk behave as with bit 2
clear. A write always rewrites bits 0 and 1 by the rules of section 9.3, so
software that changes bit 2 writes the two other bits as it wants them: a 1
in bit 0 forces a full invalidate at the next acquire, also when the bit was
written only to keep it set.

The filter keeps its four recent regions while the bit is set. It remembers
the notices that it passes as with the bit clear (section 7.2), and reset
and an accepted acquire still empty it. A notice sampled at edge *n* is
judged by the filter in the cycle after *n*, with bit 2 as it stands after
edge *n*. The rules are given below for a write whose register load edge is
*w* (section 9.3).

======================  ==================================  ==================================
Notice sampled at       Bit 2 written with 1 at *w*          Bit 2 written with 0 at *w*
======================  ==================================  ==================================
*w* - 1 or earlier      filtered as before the write        as before the write
*w*                     not dropped                         filtered against the four regions
                                                            last remembered, those stored
                                                            while the bit was set included
*w* + 1 or later        not dropped, while the bit holds    filtered, while the bit is clear
======================  ==================================  ==================================

A notice dropped by the filter is never stored, so a notice sampled at
*w* - 1 that the filter drops stays dropped. Bit 2 never acts on a notice
twice: the filter's verdict on a notice is taken in one cycle only.

A reset of the block clears bit 2, so the filter is on after it. With the
reset at edge *h* as in section 9.3, a write of bit 2 presented in the first
cycle after the reset is taken at *h* + 1 and loads ``CONTROL`` at *h* + 2;
notices sampled up to *h* + 1 are not recorded (section 2.2), so every
recorded notice after that reset is judged with the bit as written.

With bit 2 set, every bound of the block holds under any notice traffic: a
notice leaves exactly three cycles after it arrives, is visible to an
acquire within six, an acquire completes within 140 cycles and a load hit
returns in 8, and the block serves 70 GB/s of hits. The filter only removes
notices from the buffer's traffic, and the bounds are met with a stream of
notices that all name different regions, which the filter never drops.

10 Requests that meet
=====================

The outcome, or that the order is free, is given below for every case in
which requests meet on one address or resource.

=========================================  =====================================================
Case                                       Outcome
=========================================  =====================================================
Load after store, same line                the load sees the store, by hit data, by its own
                                           read behind the store, or by a closed entry's rule
Store after load, same line                the load returns the data from before the store
Store against a pending fill of its line   the entry is closed, its loads get the fill data,
                                           the fill is not installed
Fill bubble against accepted hits          the hit returns the line that its tag compare saw
Fill against a partial store, same set     the fill waits until the merged word is written
Load joining a miss                        joins only an entry that has not started to
                                           deliver and is neither stale nor closed
Two fills to one set                       installed one bubble after the other, each to its
                                           own victim
Notice against notice, same entry          taken in order, by the table in section 7.2
Notice against acquire                     a notice sampled at or before the acceptance edge
                                           is in the closing epoch, later ones are in the
                                           new epoch
Acquire against outstanding misses         every outstanding entry becomes stale
Reads and stores on the L2 channel         sent in acceptance order
Responses of hits and misses               order is free, ids tell them apart
Fill response against acquire completion   order is free, each leaves in its own cycle
Register access against traffic            counters count every event, in any order
=========================================  =====================================================

11 Reset in traffic
===================

A reset of the block alone is handled as follows.

=========================  ==============================================================
Port                       Behaviour
=========================  ==============================================================
Request and response       requests accepted before the reset get no response
L2 request channel         requests queued before the reset are lost, credits restart
                           at zero, the L2 discards old requests before it acknowledges
L2 fill channel            fills are dropped until the link is up again
Notices                    forwarded in every cycle, not recorded during reset
Register port              an access in progress gets no acknowledge
=========================  ==============================================================

A request presented in the first cycle in which ``req_ready`` is high again
is accepted and served normally.

12 Electrical and timing budgets
================================

Each port is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF.
External delays are counted from the mean clock arrival at the registers.
Inside the block each input and output path has the budget given below, which
is 833 ps less 27 ps of setup uncertainty less the external delay, before the
5% derate and the register's setup. Each is 76 ps longer at 909 ps.

=========================  ============  =============
Ports                      External      Inside block
=========================  ============  =============
``req_`` (west)            365 ps        441 ps
``rsp_`` (east)            410 ps        396 ps
``l2_``, ``ntc_in_``       500 ps        306 ps
``ntc_out_``, ``reg_``     455 ps        351 ps
``rst_n``                  455 ps        351 ps
=========================  ============  =============

``req_ready`` leaves a register, gated only by the reset register, and is held
to the west budget.
