.. ----------------------------------------------------------------------------
.. hold_report_f12.rst
.. Hold-cell report of layout F12 at the flow's margin, run W12
.. ----------------------------------------------------------------------------

==============================================
Hold-cell report of layout F12 (run W12)
==============================================

1 Cause
=======

The hold rounds pad every end to the flow's hold margin of 10 ps at SS, TT
and FF on sign-off's extraction. ``make hold_report`` judged each tree of
hold cells against a margin of 6 ps of its own, and at SS and FF only, so a
tree that the 10 ps margin or TT alone asked for was filed under "none", the
class of cells needed only on the estimates of an earlier stage. Without
the SPEF it fell back to placement estimates and still wrote its tables.
The clock and reset reports had the same fallback, and the clock, reset,
port, bus and spare reports held their own list of two corners.

2 Fix
=====

The report now takes its margin and corners from the flow's settings
(``hold_margin`` and ``signoff_corners``) and reads the parasitics as the
hold rounds do. The sign-off parasitics are read by one procedure that
fails when the SPEF is missing, for every report of the routed layout. The
reset, port and bus reports give the worst setup and hold over SS, TT and
FF. The report also lists every tree with the slack of its ends without it
at each corner (``reports/hold_trees.rpt``).

``make hold_report_cases`` plants a hold check of 50 ps at TT alone on one
fill data register of F12 and requires two trees to be filed as stated in
``tests/cases/hold_report_cases.txt``. One is the tree in front of
``fill_slot[0].data_q[73]``, whose ends lie at 6.8, 8.7 and 6.1 ps at SS, TT
and FF without it (margin only, "none" before). The other, planted, is the
tree in front of ``fill_slot[1].data_q[193]`` (func/typical). Both sign-off
configurations hold two new faults: the SPEF removed, which the report must
fail on, and the report patched back to 6 ps at SS and FF, which the planted
cases must fail on.

3 Run W12
=========

Run W12 was ``make signoff`` in a clean clone of commit 65b0dbf with an
empty build folder, at 8 threads and 8 jobs. It rebuilt layout F12 from
synthesis, the views, both sign-off runs and the project's own checks in 87
minutes and ended with exit 0. Both configurations gave SIGNOFF PASS with
30 checks, the faults check passing all eight faults and the record check
19 of 19 figures against W10. The lock check does not apply in a clone
outside the project, and ``signoff lock`` passed in the project. The
hold-cell and bus reports of W12 equal those of the same layout built in
the project's own build folder.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 416 s
   SIGNOFF PASS brickwork_l1d_1200mhz: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS  faults       8 of 8 items passed, 420 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d: 30 passed; not applicable: lock, antenna, rebuilt, levels
   hold_report_cases: PASS 2 trees filed as expected

4 Figures
=========

The layout is F12 with the figures of W10: setup +13.5 ps at SS and hold
+9.71 ps at FF at sign-off.
The report's classes before and after the fix are listed below (cells, with
trees in parentheses). A tree is counted under the slowest corner that
asked for it.

============  ==============  ==============
Class         Before          After (W12)
============  ==============  ==============
slow          1,693           1,693
typical       -               397 (297)
fast          1,059           662
margin only   1,304 (1,222)   2,065 (1,981)
none          817 (814)       56 (55)
============  ==============  ==============

Of the 817 cells filed "none" before, 761 are needed for the 10 ps margin.
TT asks for 397 cells that SS does not, all of which FF asks for too, and
no tree on F12 is asked for by TT alone. That case is shown only by the
planted check. The 56 cells that remain in "none" are in trees whose ends
all keep 10 ps or more without them.

The report lines and the planted cases read as follows.

.. code-block:: text

   # Hold cells of 6_final.odb: 4873 cells, 3933 trees, margin 10 ps at slow, typical, fast
   source     endpoint             cells     fast  typical     slow  margin    none
   port       gated register        2227      146      165     1665     219      32
   register   shift link            1269      201      193       22     849       4
   logic      gated register         912      129        5        0     772       6
   logic      SRAM input             348      173        8        0     167       0
   hold_report_cases: PASS 2 trees filed as expected
   hold_report_cases: FAIL u_miss_tracker.fill_slot[0].data_q[73]$_DFF_P_/D: filed as none,
       expected margin only; u_miss_tracker.fill_slot[1].data_q[193]$_DFF_P_/D: filed as none,
       expected func/typical   (with the earlier margin and corners patched in)
   Error: hold_report.tcl, 196 no parasitics build/flow/6_final.spef   (SPEF removed)

On the other reports, the bus report's hold of two stages into registers
from the macros is now read at a corner other than FF. The read data from
the macros to the column read register reads +130.0 ps (+150.6 at FF), and
the walk indices from the tag macros read +115.8 ps (+147.5). The reset
report's setup figures moved by up to 13 ps, because the constraints are
now read again on the extracted wires, as sign-off reads them. The clock
report adds the TT rows, whose port groups lie within 17.5 ps of the mean,
and the port report's figures did not change.

5 Not checked
=============

No tree on F12 is asked for by TT alone, so that class is checked only on
the planted case. The planted cases name two registers of F12 and must be
chosen again for a new layout.
