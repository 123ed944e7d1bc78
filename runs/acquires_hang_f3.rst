.. ----------------------------------------------------------------------------
.. acquires_hang_f3.rst
.. Hang of the acquires run on layout F3
.. ----------------------------------------------------------------------------

=====================================
Layout F3: hang of the acquires run
=====================================

1 Cause
=======

The whole sign-off run on layout F3 (RTL of commit 1f89568) failed gatesim on
the acquires run. Both netlists hung from three random starts and from all
ones, while the bench check of the same run passed on the RTL. The hang is a
fault of the form of the test that ran at gate level, and the RTL hangs in
exactly the same way.

That form missed 24 lines with their fills held at the L2 model, so that every
tracker entry was taken, and then presented an acquire. It released the fills
only after the acquire had been answered. A full tracker keeps ``req_ready``
low for every request, the acquire included (interface specification, section 4.1),
so the acquire was never accepted and the first held load timed out. The
simulator printed the lines below, on the RTL as on both netlists.

.. code-block:: text

   [edge 12976] acquires: Every tracker entry held across an acquire
   note: 24 of 24 misses taken with every fill held
   BENCH ERROR at edge 29696 (26992.755 ns): load id 5f of line 200e0001581
     accepted at edge 13240 has no response after 16000 cycles (5)

The RTL did not run this form in that sign-off run. The bench source
``tb/brickwork_l1d_tests.svh`` was edited twice while the run was going, and
each check built the bench from the file as it then stood. The simulator's
list of input files in each build folder gives the size and time of the file
that was read, as the table below shows. The run started at 10:44:44.

================  ===========  ===========  ==============================================
Checks            Built        File read    Case in the acquires run
================  ===========  ===========  ==============================================
bench, coverage   10:46 to     65,826 B,    "Sixteen misses held across an acquire", which
and power         10:53        10:37:10     waits at most 300 cycles for the acquire and
                                            then releases the fills
mutants           10:53        65,831 B,    the same case renamed "Every tracker entry held
                               10:53:19     across an acquire"
gatesim           10:57        66,367 B,    the form that hung, which waits for the answer
                               10:53:30     of the acquire before it releases the fills
================  ===========  ===========  ==============================================

The earlier form could not hang. Its note "24 misses were not all taken, so
the acquire waits for their fills" is printed whenever the acquire is refused
for 300 cycles, which is what a full tracker must do.

2 Evidence
==========

The form that hung was never committed. It was rebuilt from the bench that
sign-off compiled for gatesim, whose code holds the whole case, and it fails
on the RTL with the same edge, id, line and accept edge as the sign-off log.
The bench binaries kept from that run give the same result when run again.

The ports of the RTL and of the F3 netlists that sign-off simulated were
traced once a cycle from the same starts. They agree at every cycle from the
third to the last (29,694 cycles). Only the first two, before the power-up
reset has acted, differ in ``ntc_out_valid`` and ``ntc_out_region``, which the
bench ignores there. The request and tracker registers, found in the netlists
by their RTL names, agree as well from one start. The last load is accepted at
edge 13268, and from the next edge the trace holds the state below to the end,
on the RTL and on both netlists. The acquire is presented from edge 13365 and
is never accepted. Lines are labelled by bench edge.

.. code-block:: text

   13269 ready_q=0 acquire_pending_q=0 tracker_reserved_q=24 queue_reserved_q=4 valid=1fffff
   13273 ready_q=0 acquire_pending_q=0 tracker_reserved_q=24 queue_reserved_q=0 valid=ffffff
   29695 ready_q=0 acquire_pending_q=0 tracker_reserved_q=24 queue_reserved_q=0 valid=ffffff

The netlists therefore never depart from the RTL. The equivalence check and
the register check against the RTL passed in the same run.

The record of layout F5 said that the old form passed on the netlists of F5.
The gatesim run behind that statement built the bench of commit 1f89568,
which has no tracker case in the acquires run, so the form that hung was not
repeated there. It hangs on the synthesized, placed and final netlists of F7
as well.

3 Results
=========

Each run below is the acquires run. The starts are the random ones of
gatesim unless stated. Before is what the earlier records claimed.

==============================  ====================  ===================================
Form and design                 Before                After
==============================  ====================  ===================================
form that hung, RTL 1f89568     not run               hangs from zeros, three random
                                                      starts and all ones
form that hung, RTL 79820d9     -                     hangs from zeros, two random starts
                                                      and all ones
form that hung, F3 netlists     hangs                 hangs, synthesized and final, from
                                                      three random starts and all ones
form that hung, F7 netlists     passes                hangs, synthesized, placed and
                                                      final, from five random starts each
form that hung, F3 rebuilt      -                     hangs, synthesized and placed, from
                                                      five random starts each
earlier form, RTL 1f89568       passes                passes, acquire refused for 300
                                                      cycles
earlier form, F7 final          -                     passes from three random starts
rewritten form, F5 and F7       passes                not repeated here
==============================  ====================  ===================================

4 Fix
=====

Nothing changes in the RTL or in the flow. The rewritten form of commit
a5719ad holds one entry fewer, so the acquire can be taken, and it stays. The
form that hung found nothing in the design, so it is not kept as a
regression run. A whole sign-off run must not overlap edits of the sources,
because each check reads them when it starts. Run W4 was made from a clean
checkout.

5 Not checked
=============

Layout F3 could not be rebuilt from its commit. Synthesis (46,303 cells),
floorplan and placement ran again, but ``flow/cts.tcl`` sources
``flow/clock_tree.tcl``, which was never committed, so the clock tree stage
failed. The F3 netlists simulated here are the flat copies kept in the
folder of the sign-off run. The exact source of the form that hung was not
kept, and the rebuilt file differs from it outside the acquires run.
