.. ----------------------------------------------------------------------------
.. timing_1200mhz.rst
.. Timing plan of the 1.2 GHz grade
.. ----------------------------------------------------------------------------

==================================
Brickwork-L1D 1.2 GHz timing plan
==================================

1 Grade
=======

Release 3.0 times ``clk`` at 833 ps in the ``func`` mode, at SS, 0.63 V and
100 C, with 27 ps of setup and 8 ps of hold uncertainty. The ``shift`` mode
stays at 10 ns. The port budgets keep their values in picoseconds, because a
neighbour's delay to the pin does not shrink with the period, so every window
inside the block is 76 ps shorter than at 909 ps. The same layout is signed
off at both grades, since a path that meets 833 ps meets 909 ps.

The windows left inside the block, before the 5% derate, are given below.

==================  ========  ==========  ==========
Stage               External  At 909 ps   At 833 ps
==================  ========  ==========  ==========
Register to         -         882         806
register
West input          365       517         441
East output         410       472         396
North input and     500       382         306
output
South input and     455       427         351
output
==================  ========  ==========  ==========

The derates and the capture register's setup take more. The port budgets
count from the clock arrival at one reference register, which arrives
309.6 ps early and 359.4 ps late at SS on trial G3, and no clock
reconvergence credit applies to an input, so an input stage loses about
45 ps to the derate and about 26 ps to setup. A north input into a register
at the mean arrival keeps about 235 ps on G3, and
``ntc_in_region[7]`` into its first forward register kept 196.3 ps.

The cycle counts do not change: hit 8, notice visible 6, notice forward
exactly 3 and acquire 140. The twelve testbench runs are the bench of both
grades, each at its own period, and the 1.2 GHz bench reads one line per
cycle as 76.8 GB/s.

2 Starting point
================

Release 2.1's layout F11, with its sign-off extraction, was timed at 833 ps
with the grade's budgets (run G1, ``make timing_classes`` with ``CLASS_DB``
and ``CLASS_SPEF`` on F11). Each setup end is classed by the kind of its
start and end: a port by its name, a macro by its role and a register by its
unit. In ``func`` at SS, 29 ends fail in nine classes, with a worst slack of
-44.5 ps and a total of -368.3 ps.

The failing classes are listed below with the figures of each class's worst
path. Levels count the cells on the path, SLVT those of that flavour, and
the capture clock is the arrival at the end's clock pin, against a mean
arrival of about 338 ps at the registers.

==========================  =====  ======  ======  ======  ====  =======  =====
Class                       Fail   WNS ps  TNS ps  Levels  SLVT  Capture  um
==========================  =====  ======  ======  ======  ====  =======  =====
``reg_req`` to register     3      -44.5   -75.9   6       0     332.5    4.6
port
``l2_link_ack`` to L2 port  3      -27.2   -40.5   11      10    341.8    53.8
Register port to itself     14     -24.2   -185.3  23      12    355.9    31.8
Notice unit to itself       1      -22.9   -22.9   23      4     336.0    13.3
``l2_fill_valid`` to miss   3      -15.6   -30.4   5       5     244.1    117.4
tracker
``req_mask`` to request     1      -9.1    -9.1    9       7     341.3    117.5
control
Request control to L2 port  1      -2.2    -2.2    17      8     209.0    32.5
``l2_fill_valid`` to a      1      -1.0    -1.0    4       3     263.6    126.4
gate copy
``req_valid`` to request    2      -0.5    -1.0    14      14    340.8    118.3
control
==========================  =====  ======  ======  ======  ====  =======  =====

The classes that the plan names as risks keep margin at 833 ps on F11, as
listed below.

==================================  ====================================  ========
Class                               Worst path                            WNS ps
==================================  ====================================  ========
Tag read into the walk              tag macro to ``stage1_read``          +85.2
Tag read and compare                tag macro to ``hit_way``              +201.5
Read data crossing                  column register to crossbar input     +417.3
Fill select in the data array       fill response to column word          +75.6
Walk into the region copies         walk stage to region macro            +156.7
Notice unit into the region copies  notice head to region macro           +19.5
Data macro stage                    request control to data macro         +72.2
Tag macro stage                     request control to tag macro          +71.8
North outputs                       ``l2_req_valid``                      +25.8
East outputs                        ``rsp_op``                            +103.0
Notice forward in                   ``ntc_in_region`` to notice unit      +95.5
==================================  ====================================  ========

3 Causes and fixes
==================

3.1 Register port input
-----------------------

The worst path runs from ``reg_req`` through six cells into
``address_q[1]``. Two delay cells in series take 152 ps of it: the hold pad
of the flow and the spare delay cell that release 2.1's ECO wired 31 um
away. Without them the class started near -22 ps in release 2.0. The respin
builds the path anew from synthesis at 833 ps, so the ECO's pad goes away,
and hold is padded by repair beside the register. Spare delay cells are
placed beside the port-input registers, so that a later metal fix needs no
distant pad (design plan, section 12).

3.2 Link acknowledge into the credits
-------------------------------------

``l2_link_ack`` forms ``link_up_next``, which enables the credit increment,
the 5-bit credit adder and the send decision of the L2 port. The path has
11 levels and 10 of them are already SLVT, so the cause is logic depth, and
a flavour swap alone cannot close it. Synthesis at 833 ps maps the cone
again with the input late. If the class still fails at placement, the
credit update is split into two values computed from the registered count,
with and without the returned credit, and selected by ``l2_req_credit``
and ``link_up_next`` at the last level. That keeps every cycle.

3.3 Register port counters and notice unit count
------------------------------------------------

The event counters add a registered increment to a 32-bit count, and the
notice unit updates its array count from the head index. Both paths have 23
levels, mapped for 909 ps with a slow carry. The fix is synthesis at 833 ps
with SLVT in the carry chain and sizing by repair.

3.4 Clock gate enables
----------------------

``l2_fill_valid`` enables the clock gate of a fill slot, and request control
enables a queue entry's gate in the L2 port. A gate's clock arrives 95 to
130 ps before the registers' mean, so its enable has that much less time,
and on F11 the fill-slot gate lies 117 um from the north pin. Timing-driven
placement at 833 ps pulls the gate towards the pin, and the tree builder's
gate copies shorten the rest.

3.5 West inputs
---------------

``req_mask`` and ``req_valid`` reach request control after 117 um of wire
and 9 to 14 levels. Repair at placement and at global route sizes the
repeaters and swaps the flavour.

4 Plan
======

4.1 Fixes by kind
-----------------

The fixes chosen for the grade are listed below by kind.

===================  =========================================================
Kind                 Plan
===================  =========================================================
Cell flavour         LVT stays the main flavour. SLVT is used where
                     synthesis and repair need it, in the deep cones of the
                     register port, the notice unit, the link and credit
                     logic and the north and west input stages. Planned
                     share: under 10% of cells, against the ceiling of 28%.
Sizing               Repair at placement, after the tree and at global
                     route, as at 1.1 GHz.
Placement            Outline, macro places and pins of release 2.1. No
                     region or guide is planned, because the trials close
                     without one.
Clock latency        None on named registers. A port input's least delay is
                     0, so a later capture clock at its register costs the
                     same time in hold padding at FF, which delays the setup
                     path again. The port-register skew stays within 41.7 ps
                     of the mean.
RTL                  None unless a class fails at placement. The credit
                     split of section 3.2 is the reserve.
Hold                 10 ps at SS, TT and FF in both modes, 4 ps above the
                     goal, as room for later metal-only changes.
===================  =========================================================

4.2 Trials
----------

Each fix was judged on trial layouts before the final layout. Run G2 is the
flow of release 2.0 at 833 ps with hold padded to 6 ps (commit 409e692 with
the period at 833 ps). Run G3 adds the 10 ps hold margin (commit 4ce2447)
and is routed and extracted as sign-off extracts. Neither needed an RTL
change.

The figures of the trials are given below, on sign-off's extraction.

=======================  ==========  ==========  ==========
Figure                   F11 (G1)    G2          G3
=======================  ==========  ==========  ==========
Setup at SS, ps          -44.5       +25.0       +24.3
Failing ends             29          0           0
Hold at SS, ps           -           +11.0       +12.6
Hold at TT, ps           -           +9.2        +13.4
Hold at FF, ps           +6.05       +6.1        +10.0
Cells                    57,375      57,538      58,340
SLVT share               1.1%        4.4% at     6.9%
                                     placement
=======================  ==========  ==========  ==========

The failing classes of F11 on trial G3 are given below.

==========================  ==========  ==========  ==========  ==========
Class                       F11 WNS ps  G3 WNS ps   G3 levels   G3 SLVT
==========================  ==========  ==========  ==========  ==========
``reg_req`` to register     -44.5       +37.4       6           1
port
``l2_link_ack`` to L2 port  -27.2       +28.8       8           8
Register port to itself     -24.2       +83.2       22          22
Notice unit to itself       -22.9       +73.1       19          14
``l2_fill_valid`` to miss   -15.6       +29.5       2           2
tracker
``req_mask`` to request     -9.1        +78.7       7           7
control
Request control to L2 port  -2.2        +97.4       16          13
``l2_fill_valid`` to a      -1.0        +25.0       2           2
gate copy
``req_valid`` to request    -0.5        +103.0      4           4
control
==========================  ==========  ==========  ==========  ==========

On G3 the worst class is ``l2_fill_data`` into the miss tracker's fill
buffer (+24.3 ps, three levels, 84 um from the north pins), which was +40.5
ps on F11. All three cells of its worst path are delay cells, 210 of its
216 ps: two hold pads and the port's own input buffer, which hold repair
had turned into a delay cell, while the port's worst hold at FF is +29.4 ps,
19 ps over the margin. The same happened to 573 of 1,255 input port buffers,
and the notice inputs fell from +95.5 to +53.0 ps for it. The final layout
therefore holds the port buffers while delay cells pad hold, so that repair
adds pads behind them only as far as hold needs.

5 Checks on the final layout
============================

The final layout F12 is judged by these figures, each from the named check.
The final report times each mode in a session of its own, so that the
``shift`` figures come from its constraints alone.

==========================================  ==================  ==================
Figure                                      Bound               Check
==========================================  ==================  ==================
Setup in ``func`` at SS, every class        no negative slack   sign-off slack,
                                                                timing classes
Hold at SS, TT and FF, both modes           10 ps (flow), 6 ps  final report,
                                            (goal)              sign-off goals
Port-register skew                          41.7 ps of the      clock report,
                                            mean                sign-off clocks
Scan shift at 10 ns                         no negative slack   sign-off slack,
                                                                scan check
Notice forward stages                       3 cycles, north     bench, sign-off
                                            and south budgets   slack
SLVT share                                  10% (plan), 28%     final stage
                                            (ceiling)
Static IR drop at 3.3 and 1.65 mW a macro   3% per rail         sign-off ir
==========================================  ==================  ==================
