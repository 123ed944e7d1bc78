.. ----------------------------------------------------------------------------
.. hold_repair.rst
.. Hold cells of F7 by cause, and layout F8
.. ----------------------------------------------------------------------------

===========================================
Hold repair at its cause: F7 to layout F8
===========================================

1 Hold cells of F7
==================

Layout F7 held 10,956 hold cells (cells named ``hold*`` by the repair, 10,045
of them HB delay cells) among its 65,281 cells, against 46,453 synthesized.
``make hold_report`` (``flow/hold_report.tcl``) classes them. The cells form
trees, each headed by a hold cell whose input comes from no other hold cell.
A tree is classed by its source (a port, a register or logic, through plain
buffers) and by the first timing endpoint behind it. Its delay is the least
early arrival at its loads less that at its head, and an endpoint's hold
slack less that delay is its slack without the tree, on the layout's own
extraction and with the port budgets taken after it. A tree was asked for by
each corner at which an endpoint then misses. A tree that only the ECO's
margin of 6 ps asked for is counted as margin, and one that no corner asked
for as none. The kit's hold checks carry no scan-enable condition, so the
mode is that of the endpoint: shift links are timed in ``shift``, all other
ends in ``func``.

The breakdown of F7 is listed below. Fast counts the cells that the fast
corner alone asked for, slow those that the slow corner asked for too.

==========  ================  ======  =====  =====  ======  =====
Source      Endpoint          Cells   Fast   Slow   Margin  None
==========  ================  ======  =====  =====  ======  =====
register    shift link        4,491   1,899  63     1,335   1,194
logic       gated register    2,781   398    0      533     1,850
port        gated register    2,256   545    583    403     725
logic       SRAM input        1,304   1,082  0      120     102
logic       ungated register  67      12     3      24      28
port        ungated register  42      6      30     4       2
register    gated register    7       0      0      2       5
register    SRAM input        5       2      0      3       0
scan port   shift link        3       3      0      0       0
==========  ================  ======  =====  =====  ======  =====

More than half of the cells (3,906 none and 2,424 margin) were not needed
on the routed layout to meet hold with the margin. Four causes were found.

2 Causes and fixes
==================

**Padding kept in hand.** The repair's default pads ends that already meet
the margin as well as those that miss it, and it was run after the tree, on
global routes and by ECO with margins of 5, 5 and 3 ps. On trial H4 the
route stage found 829 ends under its margin and added 3,026 cells, and the
ECO on that layout found no end under 1 ps. The repair now pads only the
ends that miss (``-hold_missed_only``), with margins of 2 ps on global
routes and 3 ps by ECO on the routed database, and the setup repair after
the tree, which also mends hold, may use the HB delay cells. The route
stage of H8 found 287 ends and added 296 cells.

**Gated registers clocked apart from the ungated leaves.** Each clock gate
sat high in the tree with a subtree of up to three levels of its own, so
its registers arrived up to 40 ps off the ungated leaves at FF, and port
inputs and links into them needed padding. The tree builder now copies
gates towards their registers (132 copies on F8) and bounds the skew at 20 ps,
where 30 ps had let a 32-bit event counter's flops spread over copies 32 ps
apart and took setup to +10.8 ps (trial H9).

**Scan order by leaf stopped early.** The reorder after the tree walked
each chain through direct links only, and the inverters that placement
repair puts on a flop's output stopped the walk. It reordered 8,600 of the
14,607 flops, and its count of 1,189 links between leaves covered only the
runs that it walked. F7 had 4,747 such links. The walk now sees through
buffers and inverters, links every flop directly to its predecessor's QN,
removes the cells left without loads, and orders the leaf groups of a chain
by distance with a price of 3 um for each ps by which the next leaf is
clocked later. F8 has 2,027 links between leaves, 1,081 of them to a later
leaf.

**SRAM clock lead.** The macros need 50 ps of hold at every corner. Their
clocks now lead the registers' mean arrival by 50 ps in place of 30 at SS.
The write paths into the macros had 164 ps of setup slack or more.

3 Trials
========

Each trial was run through the final stage on the F7 netlist and placement,
with four threads. F7 rebuilt this way gave the same layout. Slack is the
flow's own on the final extraction, worst over both corners.

=====  ============================================  ======  ======  =====  =====
Trial  Change                                        Hold    Cells   Setup  Hold
                                                     cells           (ps)   (ps)
=====  ============================================  ======  ======  =====  =====
H0     F7 rebuilt                                    10,956  65,281  +60.5  +8.7
H1     gate copies                                   8,343   62,617  +16.3  +4.8
H2     H1, no hold repair step after the tree,       6,972   61,284  +29.5  +1.3
       ECO margin 1 ps
H3     H2, SRAM lead 50 ps                           7,406   61,704  +13.0  +6.9
H4     H2, whole-chain scan walk                     6,287   60,608  +25.2  +2.5
H5     H4 without gate copies                        8,009   62,483  +59.7  +2.2
H6     H4, route margin 0 ps                         5,660   59,980  +22.5  +3.5
H7     H4, no hold step on global routes             5,761   60,082  +22.5  +3.3
H8     H4, padding of missed ends only, route        3,575   57,896  +22.4  +1.1
       margin 2 ps
H9     H8, delay cells after the tree, lead 50 ps,   1,516   55,864  +10.8  +3.1
       leaf order priced, ECO margin 3 ps
H10    H9, no hold margin in the setup repair after  1,516   55,864  +10.8  +3.1
       the tree (the same layout as H9)
H11    H9, skew bound 20 ps                          1,904   56,373  +35.9  +3.1
H12    H9, skew bound 15 ps (the same tree as H11)   1,904   56,373  +35.9  +3.1
H13    H11, ECO margin 6 ps (layout F8)              2,226   56,695  +35.9  +5.9
=====  ============================================  ======  ======  =====  =====

In H3 the lead cut the cells at the macro inputs from 1,528 to 982, while
the ECO that its routed layout needed added 1,232 cells elsewhere. H7 left
all hold to the ECO on the routed database and was no better than H6,
since the repair then still padded ends that met. The setup repair after
the tree mends hold by its own rule, which a hold margin does not change
(H10).

Sign-off read H11 at +37.2 ps of setup and +0.5 ps of hold at FF
(``--only slack,electrical,parasitics``), 2.6 ps of hold below the flow's
own figure, because it extracts each corner on its own while the flow reads
one extraction at both. The ECO margin was therefore raised from 3 to 6 ps
(H13), and sign-off read +36.5 ps and +3.2 ps.

4 Layout F8
===========

F8 is H13, rebuilt at eight threads to the same result. Its hold cells are
listed below.

==========  ================  ======  =====  =====  ======  =====
Source      Endpoint          Cells   Fast   Slow   Margin  None
==========  ================  ======  =====  =====  ======  =====
port        gated register    1,093   101    839    108     45
register    shift link        547     207    5      327     8
logic       gated register    343     124    0      146     73
logic       SRAM input        127     91     16     20      0
port        ungated register  62      1      58     3       0
logic       ungated register  51      20     1      22      8
register    SRAM input        2       2      0      0       0
scan port   shift link        1       0      1      0       0
==========  ================  ======  =====  =====  ======  =====

The classes that remain have these reasons:

* Port inputs (1,155 cells) are the 512-bit request data and the fill data
  of both slots, with their masks. The locked budgets give every input a
  minimum delay of 0 at the registers' mean arrival. The capturing registers
  lie up to 26 ps after the mean at SS, within the 45.5 ps allowed, and the
  late derate on the capture clock (about 16 ps at SS) and 8 ps of hold
  uncertainty must then be covered by the input buffer and its wire, at
  both corners. Clocking these registers ahead of the mean would remove
  most of them, and was not tried.
* Shift links (548 cells) run between leaves. 1,081 links still go to a
  later leaf where the next group is much nearer, and the derates of both
  branches count below their common point.
* Internal paths into registers (394 cells) are short paths between
  registers of different leaves, mostly of the same gate's copies.
* SRAM inputs (129 cells) are those where the lead at FF (about 14 ps) and
  the data path's own delay do not cover the 50 ps hold.

Of the margin cells, most were added by the ECO to lift ends from 3 to 6 ps
for sign-off's extraction. The 134 cells that no corner asked for were
needed on the estimates after the tree or on global routes and not on the
routed layout.

5 Before and after
==================

The sign-off figures of F7 are those of run W4, those of F8 those of run W5
(the record of the whole sign-off run on F8).

====================  ==========  ==========
Figure                F7 (W4)     F8 (W5)
====================  ==========  ==========
Hold cells            10,956      2,226
Cells, final          65,281      56,695
Cell area             10,097 um2  9,588 um2
Setup, SS             +62.8 ps    +36.5 ps
Hold, FF              +8.5 ps     +3.2 ps
Power, TT             157.8 mW    157.6 mW
====================  ==========  ==========

The clock tree's insertion delay rose from about 277 to 318 ps at SS (mean
register arrival), because the bound of 20 ps builds a deeper tree. Power
stayed within 0.2 mW, as the macros take 135.0 mW of it.
