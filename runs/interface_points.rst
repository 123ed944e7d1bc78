.. ----------------------------------------------------------------------------
.. interface_points.rst
.. Interface specification points against release 3.0's RTL
.. ----------------------------------------------------------------------------

=====================================================
Interface specification against release 3.0's RTL
=====================================================

1 Probes
========

Release 3.0's RTL was simulated from its ports against the interface
specification. In eleven cases the design meets the requirements while the
specification said something else or left the behaviour open. The benches
of those probes are not kept in the project and were not run again here.
The cause of each point was read in the RTL (``request_control``,
``miss_tracker``, ``l2_port`` and ``notice_unit``), and only the documents
changed. No RTL, testbench or layout changed.

The points are listed below with what the probes showed (edges are those of
the probe benches) and the section that now states the behaviour.

=====  ==========================================  ==========================================  ================
Point  Seen                                        Cause in the RTL                            Section
=====  ==========================================  ==========================================  ================
1      Two fills sent at 1090 and 1092 under a     An install is placed only when no store or  4.1, 6.4
       hit in every cycle held ``req_ready`` low   install is in stages 0 and 1 and no
       at 1093, 1095 and 1096, not at two edges.   partial store in stages 2 and 3, and
       A lone fill under full stores held it low   ``req_ready`` is low while the job waits.
       at 207 to 209.
2      First acceptance at *c* + 3 after a         ``notice_ready`` is low while the walk is   4.1, 8.1, 9.3
       filtered acquire (*c* = 232) and after a    active and at the completion, and passes
       full invalidate (*c* = *k* + 3); ready      a second register before ``req_ready``.
       again by *c* + 34 when the buffer drains.   A completion held by the output slot
                                                   delays ready to its launch.
3      Fills at 62 and 63 installed and answered   A job is placed in any cycle without an     6.4
       with ``req_ready`` high throughout.         acceptance.
4      Section 1 described release 2.1; the        Stale text.                                 1, design plan
       design plan gave 16 tracker entries and                                                 2.1
       two CONTROL bits.
5      One low cycle four edges after each         Four queue places, each held from           4.1
       missing load (217, 368, 674); four stores   acceptance until a hit, a join (one edge
       taken with every credit withheld.           later) or the send.
6      Answers at 1101 and 1104 after bubbles at   Install at the first answer's bubble.       6.4
       1093 and 1096.
7      STATUS [11:7] named entries in use.         It counts loads that missed until their     9.2
                                                   answer takes its bubble.
8      Credits at link up given as one a cycle.    High in the two cycles after the            6.3
                                                   acknowledge is sampled.
9      The stall read as applying to a hit only.   Hit is not known at acceptance.             4.3
10     The acceptance-edge notice read as          The filter takes only current-stamped       7.2, 9.4
       remembered by the filter.                   notices and is cleared after acceptance.
11     A fill served before a remote write was     Only acquires order other agents' writes.   4.2
       installed after a newer read, and a later
       load at 14955 returned the older data.
=====  ==========================================  ==========================================  ================

2 Point 2
=========

The probes gave a first acceptance at *c* + 3, two edges after a
completion launched at *c*. The completion waits for an empty output slot
(``launch_now`` in ``request_control``), and when a response ahead of the
acquire holds the slot past *c*, ``req_ready`` is loaded high at the launch
itself and sampled high at the edge that samples the completion. The
specification therefore gives the end of the wait as the later of two edges
after the clearing edge and the launch, not as two edges after the launch.
That case was read in the RTL and not simulated.
