.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for placing the block in a compute unit
.. ----------------------------------------------------------------------------

=================================
Brickwork-L1D integration notes
=================================

1 Design
========

``brickwork_l1d`` is one flat hard block, 284.526 x 160.11 um, placed once
in each compute unit. Requests enter on the west, read data leaves on the
east, the L2 port and incoming notices are on the north, and the notice
forward, register port, clock, reset and scan are on the south. The block
is meant to be placed unrotated (R0), so that each group of ports faces its
neighbour. Ports, registers and behaviour are specified in the interface
specification, and the floorplan, clocking and spare cells in the plan.
These notes describe release 3.0, the 1.2 GHz grade: the function of
release 2.1 (``CONTROL`` bits 0 to 2) in the RTL, laid out again and closed
at 833 ps, and signed off on the same layout at 909 ps as well.

1.1 Replacing release 2.1 by release 3.0
----------------------------------------

Release 3.0 keeps the die, the core, the signal pins (name, layer, shape
and place) and their order, the port budgets in picoseconds, the layers,
the function and every cycle count of release 2.1. The views check
compares every signal pin of the 3.0 abstract with the 2.1 layout (0 of
2,562 differ), and the sign-off command's frozen check holds ports, pins,
pin order and outline to it at both grades. A parent keeps its floorplan,
its placement of the block, its pin access and its power connection, and
reads the items below again, because the block is a new layout.

==============================  ==============================================
Item                            Why it must be read again
==============================  ==============================================
timing views (each mode and     new layout; ``func`` views at 833 ps and at
grade, SS and FF)               909 ps; clock insertion 21 ps later at SS
netlist and parasitics          new placement, tree, hold cells and spares
abstract (LEF)                  same pins, new obstructions
layout (GDS)                    new layout on M1 to M9
spare-cell report               22 clusters and 71 delay groups, none used
power                           higher at 1.2 GHz (section 5)
==============================  ==============================================

Releases 2.1 and earlier were built for 1.1 GHz only. A part that runs at
1.2 GHz must carry release 3.0.

2 Views
=======

``make views`` writes the hand-off views into ``build/flow/views`` from the
final database, and ``make check_views`` checks them against each other,
the netlist and release 2.1's pins. The files are listed below.

==================================  ==========================================
File                                Content
==================================  ==========================================
``brickwork_l1d.gds``               layout, macros as LEF views (see 2.2)
``brickwork_l1d.lef``               abstract: outline, pins, obstructions on
                                    M1 to M9
``brickwork_l1d.v``                 final netlist, with scan and hold cells
``brickwork_l1d.spef``              parasitics of the final layout
``brickwork_l1d_func_slow.lib``     timing view, ``func`` at 833 ps, SS
                                    0.63 V 100 C
``brickwork_l1d_func_fast.lib``     timing view, ``func`` at 833 ps, FF
``brickwork_l1d_func_1100mhz_*``    the same at 909 ps: ``_slow.lib``,
                                    ``_fast.lib`` and ``.sdc``
``brickwork_l1d_shift_slow.lib``    timing view, ``shift``, SS 0.63 V 100 C
``brickwork_l1d_shift_fast.lib``    timing view, ``shift``, FF
``brickwork_l1d_func.sdc``          block constraints of ``func`` at 833 ps,
                                    written
                                    with each port budget's reference
                                    register named
``brickwork_l1d_shift.sdc``         block constraints of ``shift``
``brickwork_l1d_spares.rpt``        spare cells: sites, name, master,
                                    location, nearest unit and use, for
                                    each spare flop the nearest leaf of the
                                    ungated tree, the delay cells beside
                                    the port registers by edge, and the
                                    spares used and left
==================================  ==========================================

2.1 Timing views
----------------

Each timing view is written in a session that holds only its own corner and
mode. With both corners loaded, a fast view can take the slow corner's
clock-to-output delays, which would hide hold misses at the parent. The check
therefore requires every clock-to-output and clock tree delay of the fast
view to be below the slow view's.

The views include the block's clock tree. Clock-to-output arcs run from the
``clk`` pin through the tree to the port, and the setup and hold arcs of the
inputs allow for it. The insertion delay that the views state is given below
for the sharpest clock edge in their tables. The two grades share one tree,
so their views state the same insertion.

=========  ===================  ===================
Corner     Release 3.0 (ps)     Release 2.0 (ps)
           early / late         early / late
=========  ===================  ===================
SS         265.41 / 355.99      255.27 / 334.94
FF         161.85 / 222.27      155.44 / 209.63
=========  ===================  ===================

The 3.0 tree is 13 to 21 ps later than 2.0's, which release 2.1 kept. A
parent that balanced its tree to 2.1's views must balance it again.

The macros' own timing views are typical only and are derated by 10% in the
block's constraints, so every figure that passes through a macro is an
estimate.

2.2 Layout view
---------------

The GDS holds the standard cells, the routing and the grid. The kit's SRAM
macros have no layout, so they stay as references to their LEF views
(``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_256x34``), which the
chip's merge must supply.

3 Pins and abutment
===================

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on
the north and south edges. No signal is routed above M7. The notice
forward outputs ``ntc_out_*`` on the south edge lie at exactly the x
positions and layers of the notice inputs ``ntc_in_*`` on the north edge, so
blocks stacked in a column join with straight vertical wires. The notice
path has three registers in every instance, so the forward latency is the
same everywhere.

Thirty-five inputs are never read and have no timing arcs:
``req_addr[5:0]`` (a request is a whole line) and ``reg_wdata[31:3]``
(only bits 0 to 2 of CONTROL are writable). They may be tied or left
driven. ``reg_wdata[1]`` is read from release 1.1 on and ``reg_wdata[2]``
from release 2.1 on, so both must be driven like the other register port
inputs.

The block holds 22 clusters of spare cells and 71 groups of two spare
delay cells beside the port registers (design plan, section 12), tied and
unconnected at their outputs, none of them used. A later fix in metal only
may connect them to any net of the block, so the parent should not rely on
the block's internal timing or cell count beyond the views of the release
it reads.

Software that turns the region filter off writes 2 to CONTROL, and writes 3
rather than 1 to force one full invalidate while keeping the filter off.
Every write sets all three bits, so software that keeps the notice filter
off adds 4 to each value. A reset of the block clears all three bits
(interface specification, sections 9.3 and 9.4).

4 Clock, reset and scan
=======================

``clk`` enters on the south edge on M5 at x = 142.28 um. The parent's tree
should deliver it with its own skew budget. The port budgets of the
interface specification, section 12, count from the mean arrival at the
block's port registers, which the timing views already include.

4.1 Port budgets as timed
-------------------------

Each port group is timed against the external delay of the interface
specification, section 12, counted from the mean arrival at the block's
registers, with a minimum delay of 0. The written SDC names the register
that stands for the mean. The worst slack of each group on layout F12 at
833 ps is listed below, from the port report of the release 3.0 layout,
with parasitics extracted as sign-off extracts them, in the ``func`` mode.
At 909 ps every setup figure is 76 ps larger and hold is the same.

======  =========  =====  ========  ========  =======
Edge    Direction  Ports  External  Setup SS  Hold FF
                          (ps)      (ps)      (ps)
======  =========  =====  ========  ========  =======
west    in         699    365       +52.5     +10.2
west    out        1      365       +184.4    +73.4
east    out        523    410       +118.9    +28.8
north   in         557    500       +15.4     +10.5
north   out        627    500       +85.6     +11.8
south   in         51     455       +38.7     +14.8
south   out        70     455       +79.3     +13.7
======  =========  =====  ========  ========  =======

The north inputs hold the block's worst setup path (``l2_fill_valid`` to
the enable of a fill slot's clock gate). Inputs meet hold by padding inside
the block, so a parent that keeps each neighbour's launch at or after the
block's mean arrival needs no hold cells at these ports.

4.2 Reset and scan
------------------

``rst_n`` is synchronous and active low, and must be held low for at least
three cycles at power-up with ``ntc_in_valid`` low. ``scan_en`` must be held
low outside scan shift. The 16 scan chains run from ``scan_in[15:0]`` to
``scan_out[15:0]`` on the south edge and shift at up to 100 MHz. Their flops
have an inverting output, so a chain inverts once for each flop.

5 Power
=======

``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide over the whole
height of the core, each net's straps 10.8 um apart and between the other's.
The parent connects them on M9. At 1.2 GHz the block's static drop, fed at
these straps, is 1.11% on VDD and 1.26% on VSS of 0.70 V at the typical
corner (run W10 on layout F12, with the macro powers of the grade's limits,
an estimate). The drop of the parent's grid to these straps adds to it, so
the parent must stay within 1.89% on VDD and 1.74% on VSS to keep the whole
within the specification's 3%. The block draws 172.5 mW at the typical
corner on the sustained workload at 833 ps (run W10), of which 81.6 mW is
the macros' Liberty power, 66.0 mW the limits' macro estimate and 24.9 mW
the logic. At 1.1 GHz the same layout draws 157.8 mW and drops 1.01% on
VDD and 1.16% on VSS (run W10 at 909 ps). The spare cells leak 1.2 uW.

6 Hold at the parent
====================

Release 3.0 leaves a hold margin of 10 ps inside the block, against the
6 ps of releases 2.1 and earlier. Every endpoint reads at least +10.0 ps of
hold slack at FF, +14.3 ps at TT and +16.0 ps at SS, in both modes. The
flat timing of a parent reads hold inside a block of this kind 4 to 6 ps
worse than the block alone, because the parent's clock tree and its
extraction of the block's clock pin differ from the block's own, and the
block is placed 228 times, so 6 ps is kept in the block for the parent, and
the 4 ps above it for later changes in metal only that move a clock
arrival. The flow closes it on parasitics extracted as sign-off extracts
them.

Hold at the ports depends on the parent's clock arrival at ``clk`` relative
to its neighbours' launching registers, and is checked at the parent with
the fast view. The views hold no driver: their arcs were the same with and
without the constraints' BUFx4 drivers. The block's input hold is signed
off with those drivers and a minimum input delay of 0 ps; with an ideal
driver it reads +2.6 ps at FF, on ``req_data[399]`` into request control
(run W11; "Hand-off views of layouts F7 and F12", section 3).

7 Known limits
==============

The views carry the limits of the sign-off that they come from:

* The SRAM macros have typical timing views only. Every path through a
  macro is derated by 10% at every corner and is an estimate.
* The macros have no power views, so the block's power and IR drop use the
  macro powers of the specification and are estimates.
* The DRC deck of the sign-off command ran on windows that it drew, not on
  the whole die (99 of 493 windows in run W10).
* The views were checked against each other and the netlist, and were not
  read by a parent design.
