.. ----------------------------------------------------------------------------
.. units_notice.rst
.. Notice unit, region table and acquire walk
.. ----------------------------------------------------------------------------

==========================================
Brickwork-L1D notice and acquire datasheet
==========================================

1 Design
========

Three units record remote write notices and invalidate their regions at an
acquire. ``notice_unit`` forwards every notice south and buffers those that
pass the recent-region filter. ``region_table`` holds the four region copies
and the two flags of each entry, and its table writer takes the head of the
buffer. ``acquire_walk`` counts epochs, keeps the full-invalidate flags and
sweeps the tag array. The rules that these units implement are those of the
interface specification, sections 2.2, 7 and 8. Edges below are counted from
the edge *a* at which an acquire is accepted, so ``acquire_accept`` is high
in the cycle after *a*.

2 Notice unit
=============

2.1 Ports
---------

The ports of ``notice_unit`` are listed below.

=========================  ===  =====  =================================================
Port                       Dir  Width  Function
=========================  ===  =====  =================================================
``ntc_in_valid``           in   1      notice valid, sampled into forward register 0
``ntc_in_region``          in   36     region number
``ntc_out_valid``          out  1      forward register 2
``ntc_out_region``         out  36     forward register 2
``epoch_parity``           in   1      bit 0 of the epoch, the stamp of a new notice
``acquire_accept``         in   1      acquire accepted at the edge before
``acquire_done``           in   1      walk or full invalidate finished
``walk_active``            in   1      acquire in progress
``notice_ready``           out  1      register, no buffered notice too old for a walk
``head_valid``             out  1      head register holds a notice
``head_index``             out  8      region-table index of the head
``head_tag``               out  28     region tag of the head
``head_stamp``             out  1      epoch stamp of the head
``head_take``              in   1      the table writer takes the head
``buffer_flush``           out  1      the wait ran out, every buffered notice dropped
``event_notice_filtered``  out  1      notice dropped by the filter
``event_buffer_overflow``  out  1      notice that found the buffer full
``notice_buffer_level``    out  5      notices buffered, 0 to 16
=========================  ===  =====  =================================================

2.2 Forward path and recording
------------------------------

The three forward registers have no reset and no enable, so every notice
leaves south three cycles after it entered, in reset too. Recording taps
forward register 0. It is held off while the reset register is set and for
the two cycles after it clears, which gives the window of section 2.2 of the
specification. Each recorded notice is hashed to its index and region tag
and stamped with ``epoch_parity`` of that cycle, so a notice sampled at the
acceptance edge *a* carries the closing stamp.

The filter holds the last four regions pushed in the current epoch. It is
bypassed in the cycle of ``acquire_accept``, whose notice belongs to the
closing epoch, and cleared at the edge after it. A notice that overflows
still enters the filter, because its epoch already ends in a full
invalidate.

2.3 Buffer
----------

The buffer holds 16 notices in order: a head register and a circular array
of 15 entries. The head register and every array entry have their own clock
gate. When the writer takes the head, the oldest array entry moves into it
at the same edge. A notice that finds all 16 places taken after that edge's
take is an overflow.

Notices leave in order, so the head is at most four edges old exactly when
the buffer holds no more notices than were stored at the last four edges.
``notice_ready`` is this test registered, and low during an acquire.
Request control adds a second register, so an acquire is accepted at least
two edges after a young head was seen. The buffer then holds at most four
notices of the closing epoch, and the writer, which no walk or wait blocks
at that time, has written them by edge *a* + 5. Outside an acquire, a head
that stays old for 32 cycles drops the buffer (``buffer_flush``), and the
next acquire does a full invalidate.

3 Region table
==============

3.1 Ports
---------

The ports of ``region_table`` are listed below.

=========================  ===  =====  =================================================
Port                       Dir  Width  Function
=========================  ===  =====  =================================================
``epoch_parity``           in   1      bit 0 of the epoch
``acquire_accept``         in   1      current flags move to closing at the next edge
``walk_end``               in   1      closing flags clear at the next edge
``head_valid``             in   1      buffer head, from ``notice_unit``
``head_index``             in   8
``head_tag``               in   28
``head_stamp``             in   1
``buffer_flush``           in   1      head state back to ready
``head_take``              out  1      the writer takes the head
``walk_region_read``       in   4      the walk reads copy *w*
``walk_region_index``      in   32     entry read in copy *w*, at [8w+7:8w]
``walk_region_tag``        out  112    region tag read from copy *w*, at [28w+27:28w]
``closing_flags``          out  256    closing flag of every entry
``closing_write``          out  1      a closing flag is set at the next edge
``compare_closing``        out  1      a closing-stamped compare is in flight
``table_conflict``         out  1      compare found another region
``conflict_stamp``         out  1      stamp of the notice of that conflict
``event_notice_recorded``  out  1      same as ``head_take``
=========================  ===  =====  =================================================

3.2 Flags and writer
--------------------

Each of the 256 entries has a current and a closing flag in flops, which
reset clears. At the edge after ``acquire_accept`` the current flags become
the closing flags. Every flag set in that cycle is set as closing, because
the notice was stamped before the acceptance. The closing flags clear at the
edge at which ``acquire_done`` loads.

The writer acts on the head by its stamp and the entry's flags, as in the
table of section 7.2 of the specification. A free entry is written in all
four copies in one cycle. Any other entry is read in one copy. The compare is
made on the macro output and its result is registered, so it acts two edges
after the read. The head is taken at the read, except for a current notice
on a closing-only entry. That notice stays at the head until its result
returns, and a different region then waits until the closing flag clears
and writes the entry. A conflict is passed with its stamp to
``acquire_walk``.

3.3 Port arbitration
--------------------

Copy *w* serves way *w* of the walk, and the walk always has the copies it
reads. A write needs all four copies free. A read takes the lowest free
copy.

4 Acquire walk
==============

4.1 Ports
---------

The ports of ``acquire_walk`` are listed below. The tag array's walk port
and ``full_invalidate`` are as the tag array defines them.

===========================  ===  =====  ===============================================
Port                         Dir  Width  Function
===========================  ===  =====  ===============================================
``acquire_accept``           in   1      from request control
``force_full``               in   1      CONTROL bit 0 or bit 1 (release 1.1), sampled
                                          with ``acquire_accept``
``acquire_done``             out  1      register, high in the cycle of the last clear
``head_valid``               in   1      with ``head_stamp``, a closing notice buffered
``head_stamp``               in   1
``compare_closing``          in   1      a closing compare is in flight
``table_conflict``           in   1      with ``conflict_stamp``
``conflict_stamp``           in   1
``buffer_overflow``          in   1      always for the next acquire
``buffer_flush``             in   1      always for the next acquire
``walk_end``                 out  1      closing flags clear at the next edge
``walk_tag_read``            out  1      register, one set a cycle
``walk_tag_set``             out  7
``walk_tag_valid``           in   4      valid bits of the set read
``walk_tag_region_tag_w``    in   28     four ports, region tag of way *w*
``walk_tag_region_index_w``  in   8      four ports, region index of way *w*
``walk_clear``               out  1      register, clear ``walk_clear_ways``
``walk_clear_set``           out  7
``walk_clear_ways``          out  4
``full_invalidate``          out  1      register, clear all 512 valid bits
``closing_flags``            in   256
``closing_write``            in   1      with ``closing_write_index``, a flag being set
``closing_write_index``      in   8      the buffer head's index
``walk_region_read``         out  4
``walk_region_index``        out  32
``walk_region_tag``          in   112
``event_full_invalidate``    out  1
``event_lines_invalidated``  out  3      lines cleared in the cycle, 0 to 4
``walk_active``              out  1      from the edge after *a* to the done edge
``epoch``                    out  16
===========================  ===  =====  ===============================================

4.2 Full-invalidate flags
-------------------------

Two flags are kept: one for the next acquire and one for the acquire in
progress. At the edge after ``acquire_accept`` the first moves into the
second, together with ``force_full`` and any conflict or overflow of that
cycle. Later, a conflict whose stamp differs from ``epoch_parity`` goes to
the acquire in progress, and every other event goes to the next one. With
its flag set, the acquire waits until no closing notice is buffered or under
compare, stops the sweep, and pulses ``full_invalidate`` and
``acquire_done`` in the same cycle.

4.3 Walk pipeline
-----------------

The stages of set *k* are given below.

======================  =================================================
Edge                    Action
======================  =================================================
*a* + 3                 ``walk_tag_read`` set with set 0
*a* + 4 + *k*           tag macros read set *k*, valid bits registered
*a* + 5 + *k*           stage 1: tag words registered with one read bit a
                        way, set for a valid line whose entry is closing
*a* + 6 + *k*           region copies read at each way's index
*a* + 7 + *k*           stage 3: copy data registered
*a* + 8 + *k*           region tags compared, clear registered
======================  =================================================

The closing flags are looked up on the tag macro output, so the copy enables
and the writer's arbitration start from registers. A flag set at the stage 1
edge itself is caught by comparing ``closing_write_index`` with each way's
index. The flags used for set 0 are therefore those after edge *a* + 5, when
the last closing notice has been written.

4.4 Cycle budget
----------------

The acquire latency as built is given below, counted as in section 2.3 of the
specification.

=====================================================  =======  ========
Part                                                   Edges    Sum
=====================================================  =======  ========
Start, acceptance to the read of set 0                 4        *a* + 4
Sweep of sets 1 to 127                                 127      *a* + 131
Pipeline of set 127 to the last clear                  4        *a* + 135
Completion launched, east output register              1        *a* + 136
Receiver samples the completion                        1        *a* + 137
=====================================================  =======  ========

The bound is 140, which leaves three edges for a response slot taken by other
traffic. ``acquire_done`` is registered with the last clear, so every clear
has landed before a request behind the acquire reads the valid bits. A full
invalidate with no closing notice outstanding completes at
*a* + 4.

4.5 Registers
-------------

The register count of each unit, as synthesis maps them, is given below.

==================  =========  ===========
Unit                Registers  Clock gates
==================  =========  ===========
``notice_unit``     876        17
``region_table``    551        0
``acquire_walk``    567        3
==================  =========  ===========
