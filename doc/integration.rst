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
These notes describe release 2.1, a metal-only change of release 2.0 that
adds ``CONTROL`` bit 2, notice filter off, built from 2.0's spare cells.
Release 2.0 was laid out again from its own RTL with spare cells and
replaced release 1.1 in the parent without a change to the parent's
floorplan.

1.1 Replacing release 2.0 by release 2.1
----------------------------------------

Release 2.1 keeps every cell of release 2.0 with its master and place, the
fill, the die, the core, the signal pins and their order, the supply
straps, the clock tree's cells and the layers V7, M8, V8 and M9 (the frozen
check of its sign-off configuration against 2.0's final layout). Only the
wiring on M1 to M7 and the vias V1 to V6 change, on 41 nets, so a respin
needs new masks for those layers only. A parent keeps its floorplan, its
placement of the block, its pin access and its power connection, and reads
the items below again.

==============================  ==============================================
Item                            Why it must be read again
==============================  ==============================================
timing views (each mode,        ``reg_wdata[2]`` gains setup and hold arcs,
SS and FF)                      and the arcs of the register port change
netlist and parasitics          14 spares wired, 41 nets routed again
abstract (LEF)                  same pins, obstructions of the new wiring
layout (GDS)                    new wiring on M1 to M7
spare-cell report               14 spares marked as used, 688 left
==============================  ==============================================

Software sees a new bit (interface specification, section 9.4), and
``reg_wdata[2]`` is read from release 2.1 on, so it must be driven like the
other register port inputs.

1.2 Replacing release 1.1 by release 2.0
----------------------------------------

Release 2.0 keeps the die, the core, the signal pins (name, layer, shape
and place) and their order, and the supply straps of release 1.1. The views
check compares every signal pin of the 2.0 abstract with the 1.1 layout,
and the sign-off command's frozen check holds ports, pins, pin order and
outline to it. A parent keeps its floorplan, its placement of the block,
its pin access and its power connection. It must read the items below
again, because the cells, the tree and the wiring inside the block are new.

==============================  ==============================================
Item                            Why it must be read again
==============================  ==============================================
timing views (each mode,        clock-to-output, setup and hold arcs of every
SS and FF)                      port change with the new tree and paths
clock insertion delay           see section 2.1, 6 to 10 ps later than 1.1
netlist and parasitics          new cells, spares included, and new wiring
abstract (LEF)                  same pins, new obstructions of the wiring
layout (GDS)                    new base layers and wiring
spare-cell report               new view, for fixes in metal only
==============================  ==============================================

The function is that of release 1.1. CONTROL bit 1, filter off, is in the
RTL and no longer an ECO, so software sees no change.

2 Views
=======

``make views`` writes the hand-off views of release 2.0 into
``build/flow/views`` from the final database, and ``make eco_views`` those of
release 2.1 into ``build/eco/final/views`` from the ECO's database, with the
same files; ``make check_views`` and ``make eco_check_views`` check them, the
second against 2.0's pins. The files are listed below.

==================================  ==========================================
File                                Content
==================================  ==========================================
``brickwork_l1d.gds``               layout, macros as LEF views (see 2.2)
``brickwork_l1d.lef``               abstract: outline, pins, obstructions on
                                    M1 to M9
``brickwork_l1d.v``                 final netlist, with scan and hold cells
``brickwork_l1d.spef``              parasitics of the final layout
``brickwork_l1d_func_slow.lib``     timing view, ``func``, SS 0.63 V 100 C
``brickwork_l1d_func_fast.lib``     timing view, ``func``, FF
``brickwork_l1d_shift_slow.lib``    timing view, ``shift``, SS 0.63 V 100 C
``brickwork_l1d_shift_fast.lib``    timing view, ``shift``, FF
``brickwork_l1d_func.sdc``          block constraints of ``func``, written
                                    with each port budget's reference
                                    register named
``brickwork_l1d_shift.sdc``         block constraints of ``shift``
``brickwork_l1d_spares.rpt``        spare cells: name, master, location,
                                    nearest unit and use, for each spare
                                    flop the nearest leaf of the ungated
                                    tree, and the spares used and left by
                                    cluster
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
for the sharpest clock edge in their tables.

=========  ===================  ===================
Corner     Release 2.0 (ps)     Release 1.1 (ps)
           early / late         early / late
=========  ===================  ===================
SS         255.27 / 334.94      243.24 / 325.46
FF         155.44 / 209.63      151.68 / 203.25
=========  ===================  ===================

Both releases' views are written on parasitics extracted as sign-off
extracts them. The 2.0 tree is built anew over the spare cells and the
repair of a new placement, and is 6 to 12 ps later.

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

The block holds 27 clusters of spare cells (design plan, section 12), tied
and unconnected at their outputs, of which release 2.1 uses 14 in clusters
00, 02, 03 and 07. A later fix in metal only may connect them
to any net of the block, so the parent should not rely on the block's
internal timing or cell count beyond the views of the release it reads.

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
that stands for the mean. The worst slack of each group on the release 2.0
layout F10 is listed below, from the port report of run W8, with parasitics
extracted as sign-off extracts them, in the ``func`` mode.

======  =========  =====  ========  ========  =======
Edge    Direction  Ports  External  Setup SS  Hold FF
                          (ps)      (ps)      (ps)
======  =========  =====  ========  ========  =======
west    in         699    365       +66.9     +6.1
west    out        1      365       +170.7    +88.9
east    out        523    410       +175.4    +37.7
north   in         557    500       +48.9     +6.2
north   out        627    500       +101.8    +25.1
south   in         51     455       +108.4    +6.1
south   out        70     455       +148.5    +40.3
======  =========  =====  ========  ========  =======

The north inputs hold the block's worst setup path (``l2_link_ack`` to the
link state). Inputs meet hold by padding inside the block, so a parent that
keeps each neighbour's launch at or after the block's mean arrival needs no
hold cells at these ports.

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
The parent connects them on M9. The block's static drop, fed at these
straps, is 1.01% on VDD and 1.15% on VSS of 0.70 V at the typical corner
(run W8 on the release 2.0 layout, with the macro powers of the
specification, an estimate). The drop of the parent's grid to these straps
adds to it, so the parent must stay within 1.99% on VDD and 1.85% on VSS to
keep the whole within the specification's 3%. The block draws 157.7 mW at
the typical corner on the sustained workload (run W8), of which 135.0 mW is
the macros' estimate. The spare cells leak 1.4 uW of it.

6 Hold at the parent
====================

Release 2.0 leaves a hold margin of 6 ps inside the block, as release 1.1
did. Every endpoint reads at least +6.04 ps of hold slack at FF, +8.8 ps at
TT and +9.6 ps at SS, in both modes (run W8). The flat timing of a parent
reads hold inside a block of this kind 4 to 6 ps worse than the block
alone, because the parent's clock tree and its extraction of the block's
clock pin differ from the block's own, and the block is placed 228 times,
so the margin is kept in the block rather than left to the parent. The flow
closes it on parasitics extracted as sign-off extracts them.

Hold at the ports depends on the parent's clock arrival at ``clk`` relative
to its neighbours' launching registers, and is checked at the parent with
the fast view.

7 Known limits
==============

The views carry the limits of the sign-off that they come from:

* The SRAM macros have typical timing views only. Every path through a
  macro is derated by 10% at every corner and is an estimate.
* The macros have no power views, so the block's power and IR drop use the
  macro powers of the specification and are estimates.
* The DRC deck of the sign-off command ran on windows that it drew, not on
  the whole die (99 of 493 windows in run W8).
* The views were checked against each other and the netlist, and were not
  read by a parent design.
