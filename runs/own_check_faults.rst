.. ----------------------------------------------------------------------------
.. own_check_faults.rst
.. Planted faults that the project's own checks must catch
.. ----------------------------------------------------------------------------

===========================================
Faults planted for the project's own checks
===========================================

1 Faults
========

The sign-off configuration lists five faults, one for each of the project's
own checks that judges the final design from outside the sign-off command,
and release 2.0 adds a sixth for the spare cells.
The command plants each fault in a copy of the project and its build, runs
the check there and on a clean copy, and passes the fault only if the check
passes on the clean copy and fails on the faulted one with the stated
message. The faults are listed below. The two patches are kept in
``tests/cases/``.

=====================================  ==================================================  ===========================
Fault                                  What is damaged                                     Check
=====================================  ==================================================  ===========================
scan chain cut                         the first scan input in the final netlist is tied   ``make scan-shift``
                                       to ``scan_en``
link state without reset               the L2 link state register loses its reset (RTL     ``make reset-x``
                                       patch)
notice forward one cycle late          a fourth forward register (RTL patch), synthesized  ``make netlist-latency`` on
                                                                                           the synthesized netlist
fast view taken from the slow corner   the slow ``func`` Liberty view is copied over the   ``make check_views``
                                       fast one
data macro turned                      one even data column's macro is placed R0 in the    floorplan check
                                       placed DEF
spare cluster removed                  the cells of spare cluster 05 are taken out of the  floorplan check
                                       placed DEF (``tests/drop_spare_cluster.py``),
                                       release 2.0 on
=====================================  ==================================================  ===========================

2 Result
========

``signoff run --only faults`` on layout F7 passed all five (713 s, 5 jobs).
The faulted copies printed the lines below.

.. code-block:: text

   scan-shift: FAIL 1 chains broken, lengths 0 to 913, 13694 of 14607 flops in chains
   reset-x: FAIL on rtl, after 3 cycles of reset, unknown in 64 cycles: l2_fill_credit (63 cycles)
   netlist-latency: FAIL 8 of 10 runs failed (...), bounds missed: notice visibility notice forward bandwidth; hit 8, visible -, forward -, acquire 4, load_hit_gbps -
   check_views: FAIL func: fast clk max_clock_tree_path cell_rise up to 319.72 ps, slow 319.72 ps
   MISS: macro u_data_array.column\[0\].bank\[0\].memory.macro is R0, not MY

The late forward fails eight of the ten testbench runs, since the
testbench holds every notice to exactly three cycles, so the figures of
those runs are missing and their bounds count as missed too.

3 Findings on the way
=====================

The first attempt at the latency fault failed on the clean copy: the
netlist latency check reused its Verilator object folder, and the copy of a
build over 3 GB lacks the large object files, so the build stopped. The
check now removes its object folder before building. The views check had
rebuilt the views before checking them, which would have repaired a
damaged view, and now checks them as they stand.

4 Not covered
=============

The clock report, the bus report and the layer use check have no planted
fault. When they were written, the clock report was seen to fail on a port
register delayed by six buffers, and the bus report on a scratch copy with
its setup bound raised to 200 ps. No failing input was recorded for the
layer use check.

3 Spare cluster removed
=======================

Release 2.0 adds the sixth fault. On a copy of the placed DEF of F10 with
cluster 05 taken out, the floorplan check printed the line below and failed,
and it passes on the clean DEF. Its first expected text, ``spare cluster
05``, also appeared in the passing output, so run W8's faults check refused
it. The text is now ``holds 0 of 26 spare cells``, and ``signoff run --only
faults`` passed all six on F10 (349 s).

.. code-block:: text

   MISS: spare cluster 05 at (220.2 21.6) holds 0 of 26 spare cells
   check_floorplan: 1 misses in /tmp/fault.def

5 Release 2.1
=============

The ECO configuration carries the six faults over to the ECO's files: the
scan chain cut in F11's netlist, the link state without reset and the late
notice forward on the patched sources, the fast view taken from the slow
one among 2.1's views, and the turned macro and the removed cluster in
F11's DEF, whose floorplan check reads the list of used spares. Run W9's
faults check passed all six (370 s).

The checks that learned of used spares were each seen to fail on a bad
input, on F11 as built for W9:

=====================================================  ==============================================
Input                                                  Result
=====================================================  ==============================================
floorplan check with an unwired spare                  "used spare spare_05_nand2x1_l_0 pin A is not
(spare_05_nand2x1_l_0) added to the used list          driven by logic", 3 misses
floorplan check of F11 without the used list           44 misses, among them "chain 13 reaches
                                                       spare_02_sdfhx1_l_0 twice or a flop of no
                                                       chain" and "spare spare_07_or2x2_l_1 pin B is
                                                       not tied in its cluster"
scan check of F11 without counting the spliced flop    "scan-shift: FAIL 0 chains broken, lengths 913
                                                       to 914, 14609 of 14608 flops in chains"
=====================================================  ==============================================

``eco/connect.tcl`` stops on its own checks of the nets that it finds, and
was seen to stop on a pattern that matched two registers (a copy of
``increments_q[26]`` made by repair) before it took the chain pair from the
netlist. ``eco/splice.py`` and ``eco/final.tcl`` stop on a touched net
without wiring; no bad input was run through them.

6 Release 3.0
=============

Both configurations of release 3.0 carry the six faults of release 2.0 on
F12's files, and run W10's faults check passed all six in each (383 s and
395 s). The checks that release 3.0 added or changed were each seen to fail
on a bad input, listed below.

=====================================================  ==============================================
Input                                                  Result
=====================================================  ==============================================
final report, ``func`` mode, on F12's routed           "setup under 0, hold under 10 ps or slew over
database before the hold rounds (``5_route``)          its limit in func slow, func typical, func
                                                       fast", exit 1
netlist latency check of F12's netlist at 909 ps       "netlist-latency: FAIL 0 of 12 runs failed (),
against the 1.2 GHz bandwidth goal                     bounds missed: bandwidth; ... load_hit_gbps
                                                       70.41"
floorplan check of a placed DEF with spare cluster 05  "spare cluster 05 at (122.4 71.2) holds 0 of
removed                                                26 spare cells"
floorplan check of a routed DEF with a spare flop      "lies 57.5 um from the nearest ungated
moved to (265, 90)                                     register, over 20 um"
floorplan check of a routed DEF without the 71 delay   82 misses: each group "holds 0 of 2 delay
groups                                                 cells", and 837 port registers beyond 12 um
floorplan check with no spare-site record              "spare cells cannot be judged: no spare-site
                                                       record"
spare stage with the site reach raised to 60 um        stopped: "a spare flop lies 58.9 um from an
                                                       ungated register, over 20 um"
equivalence tool on a copy of F11's routed netlist     NOT-EQUIVALENT at ``reg_ack``, exit 1
with the D input of ``u_register_port.ack_q``
inverted
equivalence tool on a copy of F11's routed netlist     the proof of the fold is undecided, exit 1
with one gate copy's enable inverted
=====================================================  ==============================================

The spare and equivalence cases ran on copies made for the purpose, the
first two on F12 as built for W10.
