..
   ----------------------------------------------------------------------------
   models.rst
   Protocol models of notices, acquires and the L2 link
   ----------------------------------------------------------------------------

===============
Protocol models
===============

Two Murphi models check the region-filtered invalidation and the L2 link of
Brickwork-L1D. The message model (``model/messages.m``) takes every transfer
as one atomic step and checks data, order and deadlock. The cycle model
(``model/pipeline.m``) takes one clock edge per step and holds the registers
of ``notice_unit``, ``region_table`` and ``acquire_walk`` with the edge at
which each one loads in the RTL. ``make model`` generates both verifiers with
rumur, compiles them with ``cc -O2 -mcx16`` and runs them. It writes to
``build/model`` and is not part of CI.

1 Message model
===============

1.1 Contents
------------

The model is sized so that every pair of requests can collide. The table
below lists what it holds.

=========================  ===================================================
Item                       Size in the model
=========================  ===================================================
Lines                      2, one per region
Regions                    2, both hashed to region-table index 0
Region table               1 entry: tag, current flag, closing flag
Notice buffer              2 entries, FIFO, with a 1-entry recent filter
Tracker                    2 entries with stale and closed marks
Load slots                 2 outstanding loads (a second load joins)
L2 request queue (block)   2 entries, reads and stores in acceptance order
L2 queue and credits       2 entries, 2 request credits
Fill credits               1 fill slot
Return channel             5 messages: fills, credits, acknowledge changes
Notice wires               2 notices between the remote writer and the block
Writes                     3 in all: stores (at most 2) and remote writes
                           (at most 2)
Resets                     1, at any time, with an armed and an unarmed start
=========================  ===================================================

Data is a version pair per line: the number of this port's stores that the
value includes and the number of remote writes. The remote writer increments
the L2 copy and then sends a notice. Requests, fill credits and
``l2_link_req`` reach the L2 in the order sent and without delay. Fills,
request credits and the acknowledge share one ordered return channel, which
is the assumption that the three have equal latency.

1.2 Properties
--------------

Every message handler asserts that its state expects the message: a fill for
an idle or unsent entry, a fill from before a reset, a credit or fill credit
above its maximum, a request that reaches an L2 which is not up and a full
queue are all errors. The properties are listed below.

===========================================  =================================
Property                                     Form
===========================================  =================================
No valid line holds data older than a        invariant, checked in every
remote write whose notice was sampled at or  state after the acquire's
before an acquire's acceptance               completion
A load hit returns the latest store of this  invariant
port or newer
A load answered by a fill returns the        assertion at the fill
latest store before it and nothing older
than the last completed acquire allows
Request credits are conserved while the      invariant
link is up
Every acquire completes and every load is    liveness (from every state the
answered                                     block can drain), and no state
                                             without an enabled rule
No fill from before a reset answers a load   assertion at the fill
after it
===========================================  =================================

A reset can rescue a stuck state, so the model starts twice, once with the
reset armed and once without it. Liveness is therefore also checked in a
state space where no reset can help.

1.3 Left out
------------

The message model has no time, so it does not check latencies, the walk
start or the age limit of the buffer. It takes one cache line per region and
no replacement policy (a valid line may be evicted at any step). The
recent-region filter holds one region. The wait W is a step that may happen
whenever no acquire runs and the buffer holds a notice. Stores cover the whole
line. The write budget of three does not allow two stores and two remote
writes in one run.

2 Cycle model
=============

2.1 Contents
------------

The model steps the registers of the notice path, the writer and the walk
once per edge. The inputs of each edge are a notice (none or one of three
regions), an acquire request with or without the force bit, and one line
event (a fill or an eviction outside the walk). Its sizes are listed below.

=========================  ===================================================
Item                       Size in the model (block)
=========================  ===================================================
Regions                    3 (2 share index 0, 1 on index 1)
Region table               2 entries (256)
Region copies              1 (4)
Walk sweep                 4 sets (128), lines in the first 3 sets, 1 way (4)
Notice buffer              head register and 4 array entries (head and 15)
Recent filter              1 region (4)
Age limit                  4 edges (4)
Wait W                     4 cycles (16)
=========================  ===================================================

The model follows the schedule below, with edge 0 as the acquire's
acceptance and 128 sets. The copy read and the compare each have their own
stage here, so the model's walk is no shorter than the block's. The bound
that matters for the walk start does not depend on those stages: every
closing notice must be written by edge 5.

=====  =======================================================================
Edge   Event
=====  =======================================================================
n      notice sampled into the first forward register and the record
       register, stamped with the epoch before the edge
n+1    hashed notice enters the buffer (the head register when it is empty)
n+2    earliest table write, or read of one copy for a compare
n+4    compare result applied (flag set, conflict or wait)
0      acquire accepted: epoch advances, current flags become closing
3      tag read of set 0 registered (``walk_tag_read``)
5      tag outputs of set 0 registered
6      region copies read for set 0 (only ways whose entry is closing)
7      copy data registered
8      ``walk_clear`` of set 0 registered
135    ``walk_clear`` of set 127 and ``acquire_done`` registered, closing
       flags cleared
136    request control samples ``acquire_done``
138    receiver samples the completion (acquire_cycles = 138)
=====  =======================================================================

``notice_ready`` is registered from the registers of the cycle and request
control registers ``req_ready`` from it, so an acquire accepted at edge 0 was
allowed by the buffer state after edge -3.

2.2 Properties
--------------

Every wait in the cycle model has a bound, so assertions replace liveness.
They are listed below.

===============================================  =============================
Property                                         Bound
===============================================  =============================
Every closing notice is written before the       first copy read of the sweep
walk's first copy read
No valid line of a region noticed in the         at the edge that samples
closing epoch survives the acquire (fresh or     ``acquire_done``
not, which is stronger than the data check)
``acquire_done`` after acceptance                at most 3 + (sets - 1) + 5
                                                 edges (135 in the block)
A closing flag is never left at an acceptance,   every edge
a closing notice never meets a current entry,
a compare result always finds its head
``notice_ready`` low outside a walk              at most 8 cycles in a row
The head of the buffer moves outside a walk      at most 3 cycles in a row
===============================================  =============================

2.3 Left out
------------

The cycle model holds one way, so one region copy. Its lines have fixed
regions and are filled fresh, since stale fills belong to the message model.
Request control is only its ready register and the completion launch two
edges after it samples ``acquire_done``. Reset, the forward path and the
event counters are not modelled. The request pipeline is left out: the fill
bubble against a partial store (interface specification, 6.4) and the
store's window for closing a tracker entry (4.3) are covered by testbench cases in section 5 and
by the message model at the level of messages, not by the cycle model.

3 Runs
======

The figures below are from one ``make model`` run on a 15-core machine.

==========  ==========  ==============  ========  ========
Model       States      Rules fired     Time      Result
==========  ==========  ==============  ========  ========
messages    11,923,871  48,667,996      260 s     pass
pipeline    22,451,640  243,371,992     267 s     pass
==========  ==========  ==============  ========  ========

The liveness proof of the message model runs on one thread and takes about
230 s of its time. The cycle model took 192 s on an idle machine. Both stay
under five minutes only at these sizes: two stores and two remote writes in
one message run took over ten minutes, and per-notice ages or a second way in
the cycle model gave more than 20 million states before the search ended.

4 Findings and decisions
========================

The models found the faults below in first drafts of the rules, and their
writing forced the decisions listed with them. The RTL of ``notice_unit``,
``region_table`` and ``acquire_walk`` follows each decision.

====  ========================================  ===============================
ID    Finding                                   Decision
====  ========================================  ===============================
M1    The link went up one edge after the       The link is up from the edge
      block sampled ``l2_link_ack`` high, so    that samples the acknowledge
      the credit pulses that follow the         high, and a credit sampled at
      acknowledge at once were dropped and the  that edge counts.
      credit count fell short for ever.
M2    The link handshake (specification 6.1)    Fills, request credits and
      if no fill or credit of the old link      ``l2_link_ack`` reach the block
      reaches the block after the new           in the order the L2 sends them.
      acknowledge.                              The L2 side sends none of the
                                                old link after raising the
                                                acknowledge.
M3    The L2 discards the block's requests      A reset of the block alone can
      from before a reset, stores included,     lose stores whose completion
      and the block's own queue is reset, so a  has left on ``rsp_``. A load
      store completed on ``rsp_`` can be lost.  after the reset returns the
                                                L2's copy. The specification
                                                states this.
P1    The recent filter took a notice sampled   The filter takes only notices
      at the acceptance edge, so a notice of    stamped with the current epoch
      the same region in the new epoch was      and is cleared at acceptance.
      dropped and the next acquire kept its     The lookup then needs no epoch
      lines.                                    check (a model run without it
                                                passes).
P2    With a buffer head older than 4 cycles    ``notice_ready`` requires the
      at the ready decision, the last closing   head age to be at most 4. The
      notice is written after the walk's first  RTL tests it as a buffer level
      copy read. Without an age rule the same   no greater than the number of
      fault appears after a walk.               notices stored in the last four
                                                edges, which is exact because
                                                the buffer holds the latest
                                                notices.
P3    A notice written on the acceptance edge   A write or a compare result
      set the current flag and was lost to the  sets the flag of the notice's
      closing epoch.                            stamp, judged against the epoch
                                                after the edge.
P4    A current notice of another region that   The notice waits at the head
      replaced a closing-only entry during the  (specification 7.2). The writer
      walk hid that entry's lines from the      holds the head for the two
      walk.                                     cycles of its compare because
                                                the result changes the flags.
                                                This notice costs a read now
                                                and a write after the walk, the
                                                only notice with two macro
                                                cycles.
P5    A compare can be in flight when the walk  The copies keep the tag of a
      ends and clears the closing flags.        freed entry, so the result acts
                                                on it: a match sets the flag,
                                                a mismatch waits and writes.
P6    (decided) A conflict of a closing notice  A full invalidate waits until
      can be found after the sweep has          every closing notice is written
      started.                                  and compared, then clears all
                                                valid bits, stops the sweep and
                                                clears the closing flags.
====  ========================================  ===============================

Mutants of the models confirm the other rules. Without the stale mark
(specification 8.1) a fill from before an acquire allocates old data, and without
the closed mark a load hit misses an earlier store. A block that raises
``l2_link_req`` before it has seen the acknowledge low (6.1) takes a
credit and a fill of the old link. A closing conflict that sets the flag for
the next acquire instead of the one already accepted (7.2), and a wait that
drops the buffer without setting the flag (8.1), both leave stale lines.

5 Testbench cases
=================

Each counterexample above becomes a directed case of the top-level
testbench. They are listed below with the expected outcome, which the
reference model gives in each case.

=============================  ==================================  ==============================
Case                           Sequence                            Expected outcome
=============================  ==================================  ==============================
``credit_at_ack``              Reset the block with reads          After the handshake the block
                               outstanding, have the L2 raise      holds exactly the L2's credit
                               ``l2_link_ack`` and return every    count and issues that many
                               credit in the next cycles.          requests without a new credit.
``old_ack_after_reset``        Reset the block while               ``l2_link_req`` stays low until
                               ``l2_link_ack`` is high and a fill  the acknowledge is seen low. No
                               is in flight, load miss in the      fill of the old link answers
                               first cycle after reset.            the new load.
``stale_fill_across_acquire``  Load miss, L2 serves the read,      The fill answers the load with
                               remote write and notice to the      the old data and does not
                               line, acquire (with or without      allocate. A load after the
                               force), then the fill returns.      acquire misses and sees the
                                                                   remote write.
``store_closes_pending_fill``  Load miss, store to the same line   The fill does not allocate. A
                               before the fill returns.            later load sees the store.
``closing_conflict_full``      Notices of two regions on one       The acquire already accepted
                               index, both before an acquire's     does a full invalidate.
                               acceptance, lines of both valid.
``wait_expires_full``          Notices during a walk at one per    The buffer turns into the flag
                               cycle, so the buffer stays old      after 16 cycles, and the next
                               after it.                           acquire does a full
                                                                   invalidate.
``filter_at_acceptance``       Notice of region R sampled at the   The second acquire invalidates
                               acceptance edge of acquire A1, a    the line.
                               second notice of R one or more
                               cycles later, a valid line of R,
                               then acquire A2.
``backlog_walk_start``         During a walk a notice meets a      The next acquire is accepted
                               closing-only entry of another       only when the head age is at
                               region and waits, notices of other  most 4, every noticed line is
                               indices arrive every cycle, a       invalidated, acquire_cycles is
                               second acquire waits on             at most 140.
                               ``req_ready``.
``write_on_acceptance_edge``   Notice sampled one cycle before an  The acquire invalidates the
                               acquire's acceptance, to a free     region's lines.
                               entry, so its write lands on the
                               acceptance edge.
``notice_at_acceptance_edge``  Notice sampled at the acquire's     The acquire invalidates the
                               acceptance edge.                    region's lines (visible gap 0).
``wait_for_walk_end``          Acquire with region A on index i    The walk clears A's lines, B's
                               flagged, a notice of region B on    lines stay, and the next
                               index i at walk cycle 3.            acquire clears B's lines.
``compare_across_walk_end``    Notice on a closing-only entry      Same region: the entry is
                               whose read is issued one or two     current afterwards. Other
                               cycles before ``acquire_done``.     region: it is written after
                                                                   the walk. The next acquire
                                                                   clears the noticed lines.
``closing_conflict_abort``     Acquire with a closing notice on a  The sweep stops, all valid bits
                               closing entry of another region,    clear, acquire_cycles stays
                               written after the sweep's first     well below 140.
                               tag read.
``store_close_window``         Store to a line whose fill bubble   The fill does not allocate; a
                               comes one and two cycles after the  later load sees the store.
                               store's acceptance.
=============================  ==================================  ==============================
