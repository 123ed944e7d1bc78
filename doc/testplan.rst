.. ----------------------------------------------------------------------------
.. testplan.rst
.. Runs, checks and figures of the top-level testbench
.. ----------------------------------------------------------------------------

===========================
Brickwork-L1D test plan
===========================

1 Testbench
===========

The top-level testbench ``brickwork_l1d_tb`` holds one instance of the block,
``dut``, with its default parameters. It is written from the interface
specification alone and touches only the ports. Every port is sampled in the
low phase of the clock before each rising edge, and every input for that edge
is chosen at the same time, so the bench knows each transfer before the block
samples it. A notice can therefore be armed to go out on exactly the edge that
accepts the next acquire. The clock period is taken from ``+period_ns``.

The bench is made of the parts below.

================================  ==================================================
File                              Content
================================  ==================================================
``tb/brickwork_l1d_tb.sv``        clock, ports, per-edge checks, scenario helpers,
                                  random traffic and figures
``tb/brickwork_l1d_tests.svh``    directed and random tests, included in the
                                  scenario class
``tb/reference_model.sv``         reference model of the line contents and the load
                                  scoreboard
``tb/l2_model.sv``                L2 with in-order service, credits, fills and the
                                  link handshake
``tb/runs.txt``                   plusargs of every run, one run a line
================================  ==================================================

The include file needs ``tb`` on the include path.

This plan describes the bench of release 3.0, which is the bench of release
2.1. Releases 1.1 and 2.1 changed the bench by patches beside the released
files, and the locked testbench now holds both changes. Section 8 lists
what changed in the released runs and checks, and section 9 describes the
run added for bit 1 of ``CONTROL``. The same bench serves both grades, each
at its own period.

1.1 Reference model
-------------------

The L2 memory is a sparse array of lines. Each line keeps the history of its
versions, each stamped with a global sequence number, as stores of this port
are served in L2 order and as the remote-writer model writes lines and then
sends a notice for their region. A line that was never written holds a fixed
pattern derived from its address.

A load passes when every byte of every lane equals the same byte of a version
of its line that lies between a lower and an upper bound. The lower bound is
the newest of the following:

* the last store of this port accepted before the load that covers the byte,
  whose data is the only legal value while that store has not reached the L2,
* for each region, the version current when its last notice was sampled at or
  before the acceptance of an acquire accepted before the load,
* after a reset of the block, the version current at the reset edge, and once
  the L2 has discarded the old requests, the version current at that point.

The upper bound is the version current when the response is sampled, and no
later than the version before the first store of this port accepted after the
load. Bytes are judged one by one, because a hit may return a line that was
filled before a remote write and then updated by a local store, which never
existed as a whole in the L2.

1.2 CONTROL model
-----------------

The model holds both bits of ``CONTROL`` (interface specification, section
9.3). A write loads them at the edge after its take. An acquire accepted at
edge *k* is predicted to be a full invalidate through ``CONTROL`` when either
bit holds 1 in the cycle after *k*, so the prediction is made once a write
loaded at *k* has reached the model. Bit 0 is cleared at the clearing edge,
taken as the edge before the completion is sampled, unless a write was loaded
at that edge. A reset clears both bits. After a 1 written to bit 0 during a walk whose completion
other responses may have delayed, the model stops predicting bit 0 until the
next write, reset or completion.

1.3 L2 model
------------

The L2 serves requests in arrival order after a random latency, applies
stores to the reference model, and returns fills after a second random
latency, in or out of order. It returns a request credit while its requests
in the block and in its queue stay below a set limit (1 to 31), and it can
hold credits back or return them one at a time. Fills for chosen lines can be
held and released at a chosen edge. The link acknowledge rises a set number
of cycles after the L2 samples ``l2_link_req`` high, and falls a set number of
cycles after it samples it low. In that window a slow L2 can keep serving and
sending fills with the fill credits that it still holds. When the
acknowledge falls, every request and fill of the old link is discarded.

2 Checks
========

The checks below run at every edge of every run. Section numbers refer to the
interface specification.

=========================================  ======================================================  =========
Check                                      Rule                                                    Section
=========================================  ======================================================  =========
Quiet ports in reset                       ``req_ready``, ``rsp_valid``, ``l2_req_valid``,         2.2
                                           ``l2_fill_credit``, ``l2_link_req`` and ``reg_ack``
                                           low from the edge after ``rst_n`` is sampled low to
                                           the second edge sampling it high, ``req_ready`` one
                                           edge longer
Known outputs                              control outputs known after reset, payloads known       2.2
                                           while valid
Notice forward                             every notice leaves south exactly three cycles later,   7.1
                                           with its region, in reset too, and nothing else leaves
Responses                                  one response per accepted request, with its op and id,  5
                                           none for requests accepted before a reset
Load data                                  the reference model's byte bounds                       4.2, 8
Fixed latencies                            store, reserved op and known hit exactly 8              2.3, 4
Acquire                                    completion at most 140 cycles after acceptance, no      4.4, 8.2
                                           acceptance in between up to 8 cycles before it
Partial store                              ``req_ready`` low at the two edges after a store with   4.3
                                           a column word covered in part
Fill bubbles                               ``req_ready`` low at no more edges than the loads       4.1, 6.4
                                           that a fill answers, with nothing else in flight
                                           (directed test)
L2 order                                   reads and stores leave in acceptance order, stores      6.2
                                           with their line, mask and data and id 0, reads with
                                           the line of a load and a tracker entry below 24
Joins                                      no second read for a line while an earlier entry of     4.2
                                           it could still take the load
Credits                                    no request without a request credit, at most two fill   6.2, 6.3
                                           credits held by the L2, two returned after the link
                                           comes up, none while the link is down
Link                                       ``l2_link_req`` rises only after the acknowledge was    6.1
                                           sampled low since reset, and stays high until reset
Register port                              ``reg_ack`` exactly two edges after each take, and      9.1
                                           never otherwise
``CONTROL`` reads                          every read: bits [31:2] zero, bit 1 as the CONTROL      9.2, 9.3
                                           model holds it, bit 0 as well where no acquire is
                                           open at the take
Victim                                     a fill into a full set replaces the way that the        6.4
                                           pseudo-LRU bits name (directed tests)
Response time-out                          every accepted request is answered within 16,000        5
                                           cycles, and every run has a watchdog
=========================================  ======================================================  =========

Register values are checked where the specification fixes them: ``ID``,
``CONTROL`` bits 0 and 1, unlisted addresses, writes to read-only registers,
``EPOCH``, the ``STATUS`` fields when nothing is in flight, during a walk and
with misses waiting, and every counter after directed sequences whose events
the specification fixes.

3 Runs
======

The bench has twelve runs, listed below with what each covers. The twelfth,
``+test=notice_filter_off``, came with release 2.1. R1 to R12 are
the findings of the design review, and S1 to S5 are the later review cases of
the same document.

======================================  =========================================================
Run                                     Content
======================================  =========================================================
``+test=workload``                      256 lines warmed, 4,000 load hits back to back, then
                                        14,000 cycles of mixed loads, stores, misses, remote
                                        writes, notices and acquires, which also give the
                                        activity for power
``+test=latency``                       650 known hits over every way of 16 sets, stores
                                        followed by hits, reserved ops, stores that miss, notice
                                        to acquire gaps 0 to 8, a notice every cycle
``+test=misses``                        200 distinct misses, joins of three loads, tracker full
                                        with fills held, the tracker full of joined loads, the
                                        same lines missed again after their
                                        entries retired, joined loads under a stream of hits, one
                                        request credit, credits exhausted then returned one at a
                                        time, a second load near the first fill's arrival, two
                                        fills to one empty set, eight lines through one set,
                                        refills with complementary data, the pseudo-LRU victim of
                                        every set after each ending of a hit history, the
                                        ``req_ready`` bubbles of a fill answering 1 to 6 loads,
                                        idle and under hits
``+test=stores``                        every mask kind on present lines, stores that miss, load
                                        after store and store after load, a store against a
                                        pending fill swept from 6 cycles before to 10 after, a
                                        hit and a partial store to the victim swept around a fill
                                        to its set in each way, a store while a fill answers six
                                        joined loads, a store behind a read waiting for a credit
``+test=notices``                       recent-region filter, busy walk with a notice at walk
                                        cycle 40, 16 and 30 notices in a busy walk, table
                                        conflict, a notice of another region of one entry 0 to 3
                                        cycles before the acquire, closing entry of another and
                                        of the same region, force bit, one notice in eight cycles
                                        over four acquires and over the walk of a full cache,
                                        walks over a full cache with two ways of every set
                                        flagged at both epoch parities, notices of the closing
                                        regions during a busy walk at both parities, closing
                                        notices still in the writer when the walk starts, region
                                        entries one index bit apart with lines in every way, a
                                        table conflict at every index, a region entry rewritten
                                        with the complementary tag, a region noticed again while
                                        the walk reads every copy, the notice of an odd entry
                                        sampled on the acceptance edge behind a backlog of 2 to
                                        4 notices, with its line in each way of set 0
``+test=acquires``                      24 acquires under one notice a cycle with loads between,
                                        8 acquires issued at once, a miss held across 2 and 70
                                        acquires, all tracker entries but one held across an
                                        acquire, a fill of twenty joined loads released 104 to
                                        124 cycles into a walk, acquires among slow misses
``+test=reset``                         one-cycle reset with a register access pending, ten-cycle
                                        reset under one notice a cycle with register requests in
                                        it and an access right after it, resets while fills and
                                        credits arrive, old acknowledge and old fill after reset,
                                        every tracker entry outstanding at reset with fills 0 to
                                        50 cycles later, reset while the link is being raised,
                                        random resets in traffic
``+test=registers``                     every register, ``CONTROL`` bit 1 read back and
                                        written with 0 again, unlisted addresses, read-only
                                        writes, back-to-back accesses, every counter after
                                        known events, ``STATUS`` in a walk and with misses
                                        waiting, force bit,
                                        register requests in reset, notices around the end of a
                                        reset, register reads in traffic
``+test=random +seed=1``                random mix over 13 regions with 6 lines a set, one pair
                                        of regions on one entry, random L2 latencies and credit
                                        limits, notice storms, resets and register reads
``+test=random +seed=2 +sram_random``   the same with another seed and random macro contents
``+test=filter_off``                    ``CONTROL`` bit 1 (release 1.1): read back, kept over
                                        acquires, writes of both bits loaded from three edges
                                        before an acquire's acceptance to one after its
                                        clearing edge, reads at the clearing edge, the clearing
                                        edge of quiet and back-to-back full invalidates, notices
                                        and a table conflict with the bit set, the bit set in
                                        traffic, resets with the bit set and accesses across
                                        them (section 9)
``+test=notice_filter_off``             ``CONTROL`` bit 2 (release 2.1): read back, repeated
                                        regions with the bit clear and set, repeats stored while
                                        set pushing older regions out of the filter, writes
                                        loaded one edge before, at and after the sampling edge
                                        of a repeated notice in both directions, a full buffer
                                        behind a region still being invalidated, the bit set and
                                        cleared during a walk, writes around acquires, hit
                                        bandwidth, notice visibility and back-to-back acquires
                                        under a notice a cycle with the bit set, reset in
                                        traffic with the bit set and its first access after
                                        (sections 7.2, 9.3 and 9.4)
======================================  =========================================================

The reference model holds the recent-region filter
itself: the four regions that it last passed, overflowed notices included,
emptied by reset and an accepted acquire, each notice judged with bit 2 as
it stands after the notice's sampling edge. ``NOTICES_FILTERED`` is checked
exactly while no notice has overflowed, and only bounded after one, by the
notices judged with the bit clear. The model was written while the
specification left an overflowed notice's place in the filter open, and
was not tightened when section 7.2 fixed it, so this stays a weaker check.

The review findings and cases are covered by the runs below.

=======  ==========================================================  ======================
Finding  Test                                                        Run
=======  ==========================================================  ======================
R1       busy walk with a notice at walk cycle 40 clears only that   notices, latency
         region, 16 notices in a busy walk, one notice in eight
         cycles with no full invalidate, notice on the acceptance
         edge
R2       every notice forwarded in exactly 3 cycles through resets   reset, registers
         of 1 and 10 cycles, notices around the end of a reset
R3       reset with every tracker entry outstanding, old fills up    reset
         to 50 cycles later, a miss in the first cycle after reset,
         credit balance in ``STATUS``
R4       store against a pending fill of its line, swept             stores
R5       hit of the victim swept around the fill bubble, each way    stores
R6       miss held across 2 and 70 acquires, the stale fill sent     acquires
         last, a later load must send its own read, all tracker
         entries but one held across an acquire
R7       complementary refills and region tags, region entries one   misses, notices,
         index bit apart, X and random macro contents                random
R12      acquire time under one notice a cycle                       acquires
S1       notice of another region of one entry 0 to 3 cycles         notices
         before the acquire
S2       partial store to the victim swept around a fill to its set  stores
S3       acknowledge kept high 12 cycles after the request falls,    reset
         old fill 4 to 13 cycles after the reset edge
S4       load and store of one line with no request credit, credits  stores
         returned one at a time
S5       every known hit exactly 8, every notice exactly 3           all
=======  ==========================================================  ======================

R8 to R11 concern the power grid, the budgets, the macro area and the layers,
and have no bench test.

The figures that each run prints are listed below.

======================================  ===================================================
Run                                     Figures
======================================  ===================================================
``+test=workload``                      ``load_hit_gbps``, ``hit_latency_cycles``,
                                        ``notice_forward_cycles``, ``acquire_cycles``
``+test=latency``                       ``hit_latency_cycles``, ``notice_visible_cycles``,
                                        ``notice_forward_cycles``, ``acquire_cycles``
``+test=misses``                        ``hit_latency_cycles``, ``acquire_cycles``
``+test=stores``                        ``hit_latency_cycles``
``+test=notices``                       ``hit_latency_cycles``, ``notice_forward_cycles``,
                                        ``acquire_cycles``
``+test=acquires``                      ``notice_forward_cycles``, ``acquire_cycles``
``+test=reset``                         ``notice_forward_cycles``, and ``acquire_cycles``
                                        when its random traffic holds an acquire
``+test=registers``                     ``hit_latency_cycles``, ``notice_forward_cycles``,
                                        ``acquire_cycles``
``+test=random``                        ``notice_forward_cycles``, ``acquire_cycles``
``+test=filter_off``                    ``hit_latency_cycles``, ``notice_forward_cycles``,
                                        ``acquire_cycles``
``+test=notice_filter_off``             ``load_hit_gbps``, ``hit_latency_cycles``,
                                        ``notice_visible_cycles``, ``notice_forward_cycles``,
                                        ``acquire_cycles``
======================================  ===================================================

4 Figures
=========

Each run prints a figure once, as ``FIGURE name value``, when it has measured
it. The figures and their bounds are given below.

===========================  ============================================================  ==========
Figure                       Measurement                                                   Bound
===========================  ============================================================  ==========
``load_hit_gbps``            64 bytes per accepted load over 4,000 back-to-back hits,      at least
                             from the simulated time between the first and the last        76.5 at
                             acceptance plus one period (workload run)                     833 ps,
                                                                                           70.0 at
                                                                                           909 ps
``hit_latency_cycles``       worst latency of a load known to hit: lines filled and        at most 8
                             never evicted or invalidated, at most four lines a set
``notice_visible_cycles``    least gap from a notice to the acceptance of an acquire       at most 6
                             such that every gap from it up to 8 invalidated the lines
                             of the notice's region (latency run)
``notice_forward_cycles``    the largest notice forward latency, or the smallest when the  exactly 3
                             largest is 3; every notice is checked to be exactly 3
``acquire_cycles``           worst acquire from acceptance to completion                   at most 140
===========================  ============================================================  ==========

5 Choices where the specification is open
=========================================

The bench takes the readings below where the specification leaves a point
open.

* A register request sampled at the reset edge or while the reset register
  holds the reset is ignored. One sampled at the edge after the first edge
  that samples ``rst_n`` high is taken.
* The launch of an acquire's completion has no fixed edge, so the bench only
  requires that no request be accepted more than 8 cycles before the
  completion is sampled. Loads accepted after an acquire must see every notice
  of its closing epoch.
* ``NOTICES_RECORDED`` counts a notice that the table writer takes and finds
  already recorded. It is not checked where the writer finds a conflict.
  ``LINES_INVALIDATED`` is not checked after a full invalidate.
* Bits of ``CONTROL`` and ``STATUS`` that no field names are not checked.
* The L2 model returns request credits from the edge after the block samples
  the acknowledge high.
* With one notice in eight cycles through the walk of a full cache, up to 17
  notices can arrive in one walk while the buffer holds 16. The bench holds
  the block to the statement that nothing is lost at that rate.
* The clearing edge of an acquire is taken as the edge before its completion
  is sampled. The filter-off run places writes on it only on a quiet block.
  For a full invalidate it uses the specified clearing edge *k* + 3, and a
  completion at another edge fails against section 9.3. For a filtered
  acquire, whose completion has only an upper bound, it uses the completion
  time of a quiet filtered acquire, and fails as a bench error if the
  completion then moves.
* Bit 0 of ``CONTROL`` is not checked in a read taken while an acquire is
  open, since the completion, and with it the clearing edge, may be delayed
  by other responses.

6 Running
=========

Each run is built and run with Verilator from the project's root.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Itb --top-module brickwork_l1d_tb \
       rtl/*.v tb/models/*.v ICG_MODEL.v \
       tb/reference_model.sv tb/l2_model.sv tb/brickwork_l1d_tb.sv \
       -Mdir build/tb/obj -o sim
   build/tb/obj/sim +test=latency +period_ns=0.833

``ICG_MODEL.v`` stands for a simulation model of the kit's clock-gate cell.
A run passes when its last line is ``BENCH PASS``. An error prints
``BENCH ERROR`` with the edge, the rule and the section, and the run ends with
``BENCH FAIL`` and a nonzero status. ``+verilator+error+limit+N`` keeps a run
going past its first errors, and ``+watchdog=N`` changes the limit of edges.

7 Surviving mutants
===================

The mutants check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. Four of them survived every run of section 3
before the fill bubble test was added to the misses run. That test now
catches one of them. The other three change the ports only in timing that
the interface specification leaves free, or only under an L2 that breaks
its section 6.3, and none of them could be proved equal to the design. They
stay unclassified survivors, within the bars of the check.

The four mutants are listed below with their number in the mutants report
and their status.

======  =============================================  ==============  =====================================
Number  Mutant                                         Status          Evidence
======  =============================================  ==============  =====================================
91      ``~slot_started`` stuck at 1 in the install    caught          ``+test=misses``, fill bubbles
        hint of a fill job
102     ``job_more`` stuck at 0 in the jobs-waiting    unclassified    timing left free, not equal at
        term of ``req_ready``                                          ``req_ready``
95      ``compare2_stamp`` stuck at 0 in the           unclassified    timing left free, not equal at a
        closing-compare term of the walk                               region copy's write enable
19      ``valid_q`` of tracker entry 13 stuck at 1     unclassified    seen only with a fill that section
        in its line match                                              6.3 forbids, not equal with free
                                                                       inputs
======  =============================================  ==============  =====================================

The equivalence checks compare the RTL with the synthesized mutant after a
reset of three cycles, with ``scan_en`` held at 0 and the macros compared at
their pins. Their commands are kept in ``tools/`` with the other commands of
the equivalence tool.

7.1 Install hint of a fill job
------------------------------

With the hint stuck at 1, every job of a fill asks to install. Each job
after the first then waits for the install spacing from the job before it,
and ``req_ready`` stays low while it waits. The phase "Bubbles of a fill
answering 1 to 6 loads" of the misses run holds a fill at the L2 until its
loads have joined, releases it with nothing else in flight, and requires
``req_ready`` to be low at no more edges than the loads that the fill answers
(interface specification, sections 4.1 and 6.4). Each case runs once idle and once
under a stream of known hits to other sets. The design is low at exactly one
edge a load in all twelve cases. The mutant is low at 4 edges for two loads
and at 9 for six, and the run fails at the first of them.

.. code-block:: text

   BENCH ERROR at edge 61702 (56086.664 ns): req_ready low at 4 edges while a fill
   released at edge 61688 answered 2 loads of line 2006c001594, idle, one bubble a
   load (4.1, 6.4)

7.2 Jobs-waiting term of ``req_ready``
--------------------------------------

With ``job_more`` stuck at 0, ``req_ready`` rises for one cycle after each
placed job, so requests are taken between the jobs of one fill. Under a
stream of requests a fill still holds ``req_ready`` low at one edge a load.
With no request waiting, the jobs are placed while ``req_ready`` is high and
it is low at one edge only. What changes is the order of miss responses
against later requests, which section 4.2 leaves free, and the place of the
bubbles, which no rule fixes. Every run passes, and every stated latency and
bound is unchanged. The equivalence check found a difference at
``req_ready`` in frame 20, so the mutant is not equal to the design. It can
be caught only if the specification fixes when the bubbles of one fill are
opened.

7.3 Closing-compare term of the walk
------------------------------------

With ``compare2_stamp`` stuck at 0, a result in the second stage of the table
writer's compare counts as closing by the epoch parity alone. In an even
epoch a full invalidate can then start while a closing compare is still in
that stage, and in an odd epoch it waits on a compare of the new epoch. The
closing compare can only ask for the full invalidate that is already under
way, so the valid bits and every load stay correct, and only the completion
of a full-invalidate acquire moves. In the acquires run the acquire accepted
at edge 677 completes after 6 cycles instead of 7, and the later traffic
shifts with it. Every run passes and every acquire completes within 140
cycles. The equivalence check found a difference at the write enable of
region copy 0 in frame 29, so the mutant is not equal to the design, and
section 8.2 gives only the upper bound of the completion.

7.4 Line match of tracker entry 13
----------------------------------

A primary entry is freed only by the job that answers its fill, and its
filling mark is set when that fill arrives. A free entry 13 that still
matches its old line therefore takes no join. Its closed and superseded
marks may still be set, but they are cleared when the entry is allocated
again, and no job reads them while it is free. The mutant changes the ports
only when a fill names entry 13 while it has no read outstanding and the
entry is allocated again before that fill's job is placed. The entry is then
freed with its filling mark clear, and a later load of the same line joins
the free entry and sends no read. Section 6.3 does not allow such a fill, so
the testbench cannot send one. A scratch bench outside the project sent it
on purpose, from one to three cycles after the load that takes entry 13 was
accepted. The design then sends a second read for the line after a full
invalidate, and the mutant sends none and leaves the load unanswered.

The equivalence tool takes no assumption on inputs beyond held constants,
so it cannot prove the mutant equal under the rules of the L2. With free
inputs it found a difference at the write enable of tag way 1 in frame 260,
so the mutant is not equal to the design. The mutant stays unclassified
because the only stimulus that shows it is one that the specification
forbids.

8 Changes for release 1.1
=========================

The released runs keep their stimulus, checks and figures, with the changes
below.

=====================================  =====================================================
Change                                 Effect
=====================================  =====================================================
``CONTROL`` model (section 1.2)        every read of ``CONTROL`` in every run is checked,
                                       bit 1 included
``+test=registers``                    the write of ``FFFFFFFE`` to ``CONTROL`` must read
                                       back 2 (bit 1 set, bit 0 and bits [31:2] clear); the
                                       run then writes 0, so its later counters see filtered
                                       acquires as before
Register accesses                      can be taken at a planned edge, and presented during
                                       a reset or in the first cycle after it
Acquire records                        hold the ``CONTROL`` prediction, made from the bits
                                       as they stand after the acceptance edge
=====================================  =====================================================

On the release 1.1 RTL every released run passes with the figures of release
1.0: ``load_hit_gbps`` 70.41, ``hit_latency_cycles`` 8,
``notice_forward_cycles`` 3, ``notice_visible_cycles`` 0 and
``acquire_cycles`` 137. With the filter-off run added, lines and branches
of the release 1.1 RTL are fully covered (602 of 602 lines, 227 of 227
branches). The mutants check catches 29 of 30 mutants over all modules and
18 of 20 in control logic, and the three survivors are mutants 19, 95 and
102 of section 7, for the reasons given there.

On the release RTL without the change, the registers run and the
filter-off run fail at their first read of ``CONTROL`` after a write that
sets bit 1, because the bit reads 0.

9 Filter-off run
================

``+test=filter_off`` exercises bit 1 of ``CONTROL`` (interface
specification, sections 8.2, 9.2 and 9.3). Sixteen kept lines, of regions
that no notice names, stay present through the run. Before each acquire a
fresh region is noticed with two of its lines present. After each acquire
the run reads ``ACQUIRES``, ``FULL_INVALIDATES``, ``LINES_INVALIDATED`` and
``CONTROL``, then loads every kept and noticed line. After a filtered acquire
the kept lines are known hits (latency 8, no L2 read) and only the noticed
lines miss. After a full invalidate every line misses and sends one L2 read,
and ``LINES_INVALIDATED`` does not move.

Writes are placed by load edge *w* against an acquire A1 accepted at a
planned edge *k* on a quiet block, with clearing edge *c*. When A1 is a full
invalidate, *c* is *k* + 3. When it is filtered, *c* is taken from a quiet
filtered acquire, 136 cycles after acceptance in this release. Each case also
checks the next acquire A2 and what ``CONTROL`` reads after A1 and after A2.
The cases at *k* and *k* + 1 lie on either side of the edge at which the
block reads ``CONTROL`` for A1, and are run together at the end of the run.

=========================  ==================================  ==================================
Case                       Load edge *w*                       Expected
=========================  ==================================  ==================================
Read back                  any                                 bits [1:0] as written, bits
                                                               [31:2] zero
Bit 1 kept                 before the first of six acquires    each one full invalidate, counted
                                                               once, bit 1 still set
Bit 1 set                  *k* - 3, *k* - 2, *k* - 1, *k*      A1 and A2 full invalidates
Bit 1 set                  *k* + 1, *k* + 3, *k* + 8,          A1 filtered, A2 full invalidate,
                           *k* + 70, *c* - 1, *c*, *c* + 1     bit 1 reads 1 after both
Bit 1 cleared              *k* - 1, *k*                        A1 and A2 filtered
Bit 1 cleared              *k* + 1, *c*                        A1 full invalidate, A2 filtered
Bit 0 set                  *k* - 2, *k* - 1, *k*               A1 full invalidate, bit 0 then
                                                               clear, A2 filtered
Bit 0 set                  *k* + 1, *k* + 70, *c* - 1          the 1 is lost: A1 and A2 filtered
Bit 0 set                  *c*, *c* + 1                        A1 filtered, A2 full invalidate
Bit 0 set, A1 forced       *k* + 1, *c* - 1                    lost, A2 filtered
Bit 0 set, A1 forced       *c*, *c* + 1                        kept, A2 full invalidate
Bit 0 cleared              *k* - 1, *k*                        A1 filtered
Bit 0 cleared              *k* + 1                             A1 full invalidate, bit 0 clear,
                                                               A2 filtered
Both bits set              *k* - 1, *k*                        A1 one full invalidate, then bit
                                                               0 clear and bit 1 set
Both bits set              *k* + 1, *c*                        A1 filtered, A2 one full
                                                               invalidate, then bit 1 alone set
Both bits held             *c* (3), *k* + 40 (2)               A1 and A2 one full invalidate
                                                               each, bit 1 kept
Read of ``CONTROL``        read taken at *c* - 1 and at *c*    bit 0 reads 1, then 0
Full invalidate            none, quiet block, bit 1 alone,     clearing edge *k* + 3
                           both bits, both bits with a table
                           conflict
Full invalidates back to   none, two acquires presented        the second accepted at *c* + 1 of
back                       together                            the first or later, both clearing
                                                               at *k* + 3
=========================  ==================================  ==================================

Two planted copies of the design show that the cases at *k* and *k* + 1 hold
the edge at which ``CONTROL`` is read. A copy that reads the bits one edge
early, as they stand after *k* - 1, fails at "bit 1 set at the acceptance
edge" with ``FULL_INVALIDATES`` 0 where 1 is expected. A copy that reads
them after *k* + 1 as well fails at "bit 1 set after the acceptance edge"
with ``FULL_INVALIDATES`` 1 where 0 is expected.

The run then checks, with bit 1 set, that notices are filtered, recorded and
counted as with the filter on, and that a table conflict still counts while
the acquire is one full invalidate. It sets bit 1 in the middle of traffic
of loads, stores, misses, notices and acquires: ``FULL_INVALIDATES`` counts
at least the acquires accepted at or after the load edge, and in the traffic
that follows it equals ``ACQUIRES`` while ``LINES_INVALIDATED`` stays 0. It
resets the block alone in traffic with both bits set, after which
``CONTROL`` reads 0 and acquires filter again. Across resets it checks a
write of bit 1 and a read presented in the first cycle after the reset, a
read presented while ``rst_n`` is low, and a write in progress when the
reset begins and held through it: each is taken at the second edge that
samples ``rst_n`` high, and a write of bit 1 acts on the first acquire after
the reset.
