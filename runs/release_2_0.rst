.. ----------------------------------------------------------------------------
.. release_2_0.rst
.. Respin of Brickwork-L1D as release 2.0
.. ----------------------------------------------------------------------------

==========================================
Release 2.0 respin of Brickwork-L1D
==========================================

1 Layout F10
============

Release 2.0 is laid out again from the locked RTL, which now holds CONTROL
bit 1 (filter off) in ``register_port``. Layout F10 is what ``make final``
builds from commit ac7774c on. Three things differ from the release
1.1 layout.

* Spare cells. A stage after global placement and the scan stitch
  (``flow/spares.tcl``, database ``3_2_spares.odb``) creates 27 clusters of
  26 spare cells and 3 tie cells at the sites of the design plan, section
  12, and legalizes them with every other cell held. Gate inputs are tied
  low, outputs are open, and gates, ties and tie nets are dont_touch. The
  flops are tied on clock, data and scan pins, left free, and join no chain.
* Pins. Every signal pin is placed from ``signoff/release_1_1_pins.def``,
  which ``flow/frozen_pins.py`` writes from the release 1.1 layout rebuilt at
  commit e0a555a (``make release_pins``). The pin placer's own result moved
  1,367 pins of the first 2.0 layout, which the views check found.
* Hold in the flow. The routed database is extracted as sign-off extracts
  it (``flow/extract.tcl``), and ``flow/hold.tcl`` times both modes at SS,
  TT and FF on that SPEF, mends slew, pads every end under 6 ps to 7 ps
  with the missed-only repair and routes the new cells. A second round on
  a new extraction mends what the first round's routing took. No stage pads
  hold beyond that.

The stamps of the stages no longer hold the thread count. F10 built at four
threads (``build/try``) and at eight (``build/flow``) gave the same
``3_place.def``, ``5_route.def`` and ``6_final.def`` apart from the header.
Each make writes its stamp through a file of its own and runs a stage under
a lock, so two makes on one build no longer share a temporary file.

2 Runs W7 and W8
================

Run W7 (``make signoff SIGNOFF_FLAGS=--record`` on layout F9, commit
a2ce3b0 with the review's mix) failed the electrical check at SS, and was
stopped after 22 checks had passed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 243 s
           fail slew/func/SS: 6 pins over; worst hold10273/Y 0.3303 ns (at most 0.32), hold10271/Y 0.3277 ns (at most 0.32)

The six pins are ``HB1xp67`` delay cells that the routing stage put on the
write data of the data macros. Their loads are macro pins on the macro's
west edge, and the wire that detailed routing gave them was longer than the
global route's. The hold rounds had read them with sign-off parasitics but
repaired hold only. Each round now counts slew and capacitance violations
first and runs the design repair with the delay cells free to be sized up
(commit ac7774c). In F10 the first round found 9 and the second round 1,
and the final report, which now fails on any, reads none.

Run W8 (``make signoff SIGNOFF_FLAGS=--record`` on F10) is recorded in
section 6.

3 Spare cells
=============

The spare cells of F10 are listed below by master, with their area from the
LEF and their leakage at TT with every input low, as the ties hold them
(``make spare_figures``).

=======================  =====  ==========  ============
Master                   Cells  Area (um2)  Leakage (nW)
=======================  =====  ==========  ============
``AND2x2`` LVT           27     2.36        31.3
``AND2x2`` SLVT          27     2.36        323.2
``AO21x1`` LVT           27     2.36        32.3
``AO21x1`` SLVT          27     2.36        325.5
``AO22x1``               54     7.09        39.9
``BUFx2``                54     3.94        71.2
``HB1xp67``              54     3.15        26.9
``INVx2``                81     4.72        84.3
``NAND2x1``              81     7.09        30.6
``NOR2x1``               81     7.09        84.4
``OA21x2``               54     5.51        65.4
``OR2x2``                54     4.72        90.0
``SDFHx1``               54     19.68       149.2
``TIELOx1``              81     3.54        0.2
``XOR2x1``               27     4.72        54.4
total                    783    80.70       1,408.6
=======================  =====  ==========  ============

The spares take 0.8% of the cell area and 1.4% of the cells. The two SLVT
masters give 46% of their leakage. Every figure of the block counts them.

4 Hold cells
============

Release 1.1 held 2,321 hold cells, 2,226 from the release 1.0 flow (layout
F8) and 95 from the ECO's padding step. F10 holds 2,915, all from the flow:
222 from the clock-tree stage, 1,821 from the routing stage (margin 2 ps on
global routes), 865 from the first hold round and 7 from the second. The
classes of ``make hold_report`` are listed below beside F8's. A class is
the source of a tree of hold cells and its first endpoint, and the report
reads the layout tool's own timing.

==========  ================  =====  =====
Source      Endpoint          F8     F10
==========  ================  =====  =====
port        gated register    1,093  1,542
register    shift link        547    555
logic       gated register    343    437
logic       SRAM input        127    285
port        ungated register  62     36
logic       ungated register  51     34
register    SRAM input        2      16
register    gated register    0      9
scan port   shift link        1      1
==========  ================  =====  =====

The growth is in the three classes that the 6 ps margin at every corner
asks for. Release 1.0 closed hold at 6 ps on the layout tool's extraction,
which sign-off read 3 ps lower, and release 1.1 padded only the 85 ends that
sign-off's extraction put under 6 ps. F10 closes 6 ps on sign-off's
extraction from the start, at TT as well, so every end that lay between 3
and 6 ps at sign-off now has padding, and the port inputs, as before, carry
most of it (section 4 of the hold repair record gives their cause).

The hold rounds of F10 read the figures below (ps, worst of both modes).

=====  ======  ==============  ==============  ============================
Round  Corner  Before setup    Before hold     Repair
=====  ======  ==============  ==============  ============================
1      SS      +48.9           -0.3            865 cells, 15 resized or
1      TT      +140.7          -3.0            moved, 1,678 nets routed
1      FF      +189.4          -8.4            again, 9 slew violations
2      SS      +48.8           +12.1           7 cells, 1 resized, 14 nets,
2      TT      +140.6          +8.8            1 slew violation
2      FF      +189.4          +5.8
=====  ======  ==============  ==============  ============================

5 Before and after
==================

The figures of release 2.0 are those of run W8 on F10 and those of release
1.1 those of its release run R2 (slack in ps, shift setup in ns).

=================================  ==================  ==================
Figure                             Release 1.1 (R2)    Release 2.0 (W8)
=================================  ==================  ==================
cells (flow's count)               56,797              57,375
spare and tie cells                0                   783
hold cells                         2,321               2,915
SLVT share                         2.3%                1.1% (604)
cell area (sign-off)               9,594.8 um2         9,665.3 um2
late insertion, SS / FF (views)    325.46 / 203.25 ps  334.94 / 209.63 ps
port-register skew (sign-off)      22.3 ps             22.5 ps
func setup SS / TT / FF            +36.5 / +139.5 /    +48.7 / +144.2 /
                                   +191.7              +192.1
func hold SS / TT / FF             +10.3 / +8.3 /      +9.6 / +8.8 / +6.04
                                   +6.05
shift setup SS / TT / FF (ns)      +9.119 / +9.231 /   +9.140 / +9.235 /
                                   +9.283              +9.283
shift hold SS / TT / FF            +10.3 / +8.3 /      +9.6 / +8.8 / +6.04
                                   +6.05
power on the workload, TT          157.6 mW            157.7 mW
IR drop VDD / VSS                  1.01% / 1.15%       1.01% / 1.15%
routed wire                        712,362 um          711,757 um
=================================  ==================  ==================

Setup gained 12 ps at SS, because the new placement puts the link state
nearer ``l2_link_ack``, which is still the worst path. Hold stays at the
6 ps margin at FF and gained a little at TT. The tree is 6 to 10 ps later,
because it drives the same flops from a placement with the spares and the
new repair. Power and drop are unchanged within 0.1 mW and 0.01 points,
and the spares' leakage (1.4 uW at TT) is below the figures' resolution.

6 Run W8
========

Run W8 (``make signoff SIGNOFF_FLAGS=--record`` on F10, commit ac7774c
with the report changes of 2c57a79 in the working tree)
passed every check but one and recorded the figures of
``runs/signoff.csv``. The faults check failed on the project's own fault
for a missing spare cluster, whose expected text also appeared in the
floorplan check's passing output. Its text now names the miss alone
(``holds 0 of 26 spare cells``), and ``signoff run --only faults`` then
passed all six faults. The layout and its other checks are unchanged by
that fix, and the release run R3 runs every check again.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  slack        36 of 36 items passed, 200 s
   PASS  drc          3 of 3 items passed, 1070 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR faults       5 of 6 items passed, 344 s
           error spare_cluster_removed: the command prints 'spare cluster 05' without the fault too
   SIGNOFF FAIL brickwork_l1d (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The frozen check found no change of ports, pins, pin order or outline
against release 1.1. The goal ``hold_slack_ns`` read 0.00604 against 0.006,
at the shift link ``u_data_array.station_data[369]`` to
``u_request_control.s2_lanes[59]`` at FF. The DRC deck found no judged
marker in the 99 windows that it drew, and left 61,779 markers of the 13
rules that stock blocks break too.

The project's own checks passed on F10: the floorplan check of the
floorplan, placed and routed DEFs (27 of 27 clusters whole, 702 spare
cells, chains of 913 flops), the final report (setup, slew and hold of
6 ps or more in both modes at SS, TT and FF), the clock report (every port
group within 22.5 ps of the mean), the bus report and bus build, the hold,
reset and port reports, layer use (M6 16.5% over the data macros), scan
shift through all 16 chains, the four-state reset check on the RTL and the
final netlist, netlist latency, and the views check with the pins compared
with release 1.1.

7 Release run R3
================

Run R3 checks release 2.0 against the release bars of the sign-off command.
It was made with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 13e9d9e with an empty build folder, after run W8 had recorded
``runs/signoff.csv``. It rebuilt the layout, built the hand-off views, ran
the sign-off command with nothing open and then the project's own checks,
in 45.3 minutes in all. Its ``6_final.def`` and final netlist equal W8's
apart from the header.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 123 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       6 of 6 items passed, 325 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of R3 equals W8's (record check 19 of 19), so the figures of
sections 5 and 6 are R3's too. The own checks passed as listed in section
6, with these lines among them.

.. code-block:: text

   corners_report: PASS setup, slew and capacitance met and hold 6 ps or more in both modes at every corner
   scan-shift: PASS 16 chains of 913 to 913 flops, 14608 in all, 784 bits each
   netlist-latency: PASS 11 runs on build/flow/6_final.v; hit 8, visible 0, forward 3, acquire 137, load_hit_gbps 70.41
   check_views: 2562 signal pins compared with signoff/release_1_1_pins.def, 0 differ
   check_views: PASS

Continuous integration (``.ci/run`` in a clean clone with an empty home)
passed in 430 s, run with four jobs and threads beside R3.

8 Not run or open
=================

Nothing is open, and the pending list is empty. The equivalence tool left
the routed netlist undecided at 1,200 s (tools notes, section 3), so it
rests on the sign-off command's ``equiv`` and ``rtl`` checks. Hold at FF
meets the 6 ps goal by 0.04 ps. The spare flops of eight east-side clusters
lie 34 to 98 um from a flop on an ungated leaf (design plan, section 12.5).
The DRC deck of each run draws 99 of the die's 493 windows. After R3, six
more draws on F10 (``signoff run --only drc --seed N`` for N = 2 to 7, each
passing with no judged marker) took about 266 windows together with W8's
(54%), counted by the centre of the shapes in each window layout on a 2 um
grid, which merges a few windows of a draw. The whole die was not checked.
Three mutants survive, power and IR drop are estimates, and the views were
not read by a parent design.
