.. ----------------------------------------------------------------------------
.. plan.rst
.. Specification with floorplan and clocking
.. ----------------------------------------------------------------------------

=========================
Brickwork-L1D design plan
=========================

1 Design
========

Brickwork-L1D is the vector L1 data cache of one compute unit. It holds
32 KB as 512 lines of 64 bytes in 4 ways of 128 sets, is write-through with
no dirty state, and invalidates at an acquire only the lines of 4 KB regions
that other agents wrote in the closing epoch. The block is one flat level,
``brickwork_l1d``, of about 48,000 standard cells and 24 SRAM macros in
ASAP7. It runs on one clock, ``clk``, at 833 ps (1.2 GHz) in the
functional mode ``func`` and at 10 ns in the scan shift mode ``shift``, and
the same layout is signed off at 909 ps (1.1 GHz) as well.

This document describes release 3.0, the 1.2 GHz grade. Release 1.1 added
bit 1 of CONTROL, filter off, by an ECO on the release 1.0 layout, release
2.0 held it in the RTL with spare cells (section 12), and release 2.1 added
bit 2, notice filter off, by a metal-only ECO on the spares. Release 3.0
holds bits 0 to 2 in the RTL and is laid out again at 833 ps with the same
units, pipelines, outline, macro places, pins and clocking. Its timing plan,
with the classes that 833 ps made fail on release 2.1's layout and their
fixes, is the Brickwork-L1D 1.2 GHz timing plan. Figures named for layouts
F11 and earlier were taken at 909 ps, and those of F8 and earlier are of
release 1.0.

What is seen at the ports and registers, the latency rule and the outcome
of requests that meet are given in the Brickwork-L1D interface specification
and are not repeated here. This document gives the
units, memories and pipelines that meet that specification, and the
floorplan, clocking and budgets that implement them.

2 Units
=======

2.1 Functions
-------------

The RTL has one module per file. The units are listed below.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
``request_control``  west input register, op decode, ``req_ready``, hazard
                     control, fill bubbles, arbitration of the tag and data
                     ports
``tag_array``        four tag wrappers, 512 valid and 384 pseudo-LRU flops,
                     four-way compare, victim choice, region index at fill
``data_array``       sixteen data wrappers, column write multiplexers,
                     partial-store merge, column read registers
``read_crossbar``    16-lane dword alignment, ``rsp_`` output register
``miss_tracker``     ``MISS_ENTRIES`` entries (24), line address match,
                     stale and closed marks, two-slot fill buffer, fill
                     responses
``l2_port``          one ordered request queue for reads and stores, link
                     handshake, request and fill credit counts
``notice_unit``      three forward registers, hash and stamp, recent-region
                     filter, 16-entry notice buffer
``region_table``     four region wrappers, two flags per entry in flops,
                     table writer, copy arbitration between writer and walk
``acquire_walk``     epoch counter, walk start, set sweep, region compare,
                     valid clear, full-invalidate flags
``register_port``    register decode, CONTROL bits 0 to 2, STATUS and event
                     counters
wrappers             ``sram_256x64``, ``sram_128x64``, ``sram_256x34``,
                     ``clock_gate``
===================  ==========================================================

2.2 Notice, region-table and walk boundary
------------------------------------------

The three units that record notices and run the walk share the region
copies and the flags, so their boundary is fixed before their RTL. The
notice unit owns the order of notices and their epoch stamps. The region
table owns the copies and the flags, and its writer decides each notice's
action, so that flags and copies change in one place. The walk owns the
epoch and the full-invalidate flags. The signal groups that
cross the boundary are listed below.

==================================  =========================================
From and to                         Signals
==================================  =========================================
notice unit to region table         head notice of the buffer: valid, index
                                    (8 bits), region tag (28 bits), epoch
                                    stamp (1 bit)
region table to notice unit         head taken, head waits for the walk end
region table to walk                table conflict for the acquire already
                                    accepted, table conflict for the next
                                    acquire, closing flag and region tag of
                                    the entry read for each way
walk to region table                index and read enable for each way,
                                    epoch advance, walk end (closing flags
                                    clear)
walk to notice unit                 epoch advance (stamps flip, filter
                                    clears), walk running
notice unit to walk                 closing-stamped notices still buffered,
                                    buffer overflow
notice unit to request control      buffered notice too old for the next
                                    acquire, wait expired
==================================  =========================================

The walk starts only when the notice unit reports no closing-stamped notice
in its buffer. A table conflict or an overflow sets the full-invalidate flag
of the acquire that closes the notice's epoch, which is the accepted acquire
for a closing-stamped notice and the next one otherwise.

3 Memories
==========

3.1 Macros
----------

All macros are the kit's fakeram views behind wrapper modules. They are
single-port, have no write mask, carry their signal pins on the west edge on
M4 and block M1 to M4. Their timing view is typical only, with 218 ps clock
to output and 50 ps setup and hold. The sizes below are the LEF outlines.

=========  ===================  =====  ==============  ========  ============
Use        Macro                Count  Size (um)       Area      Area in all
                                                       (um2)     (um2)
=========  ===================  =====  ==============  ========  ============
data       ``fakeram_256x64``   16     16.72 x 42.0    702.24    11,235.8
tag        ``fakeram7_128x64``  4      16.72 x 21.6    361.15    1,444.6
region     ``fakeram7_256x34``  4      8.93 x 42.0     375.06    1,500.2
total                           24                               14,180.7
=========  ===================  =====  ==============  ========  ============

Simulation uses the project's plain-overwrite models in tb/models, because
the kit's models OR a write into the old word, drive X when idle, or are
empty. Read data is used only in the cycle after an enabled read.

3.2 Data array
--------------

The data array is eight macros wide and two deep. Column *c* holds bits
[64c+63:64c] of each line. The line of way *w* in set *s* lies in bank
*w*\ [1] at row {*w*\ [0], *s*}, so a hit reads the eight macros of one bank
and leaves the other bank free.

3.3 Tag and region words
------------------------

Each tag word holds the line's region-table index beside its tag, so that
the walk sends the index from the tag macro straight to the region copy. The
index is computed once, when the fill writes the tag. The word layouts are
given below.

=============  ========  ====================================================
Word           Bits      Content
=============  ========  ====================================================
tag            [34:0]    tag, address [47:13]
tag            [42:35]   region index of the line's region
tag            [63:43]   zero
region         [27:0]    region tag, region number [35:8]
region         [33:28]   zero
=============  ========  ====================================================

The epoch of an entry's last notice is not kept in the region word. It is
kept as two flags per entry in flops (written in the current epoch, written
in the closing epoch), because reset must clear them, because the walk and
the writer read them for all four ways in one cycle, and because only the
closing epoch is ever invalidated. A notice then costs at most one macro
cycle, and the macros' power-up contents never matter. Valid and pseudo-LRU
bits are flops for the same reason.

4 Hit pipeline
==============

4.1 Stages
----------

Edge 0 is the edge at which the request is accepted. Latency is counted as
in the interface specification, section 2.3, so an output register that
loads at edge *k* gives a latency of *k* + 1. The ``rsp_`` output register
loads at edge 7 and the receiver samples it at edge 8, which is the bound.
There is no spare stage. The bus stations on the hit path are the
registers below, and the read data must cross from the array to the east
edge in the stages that load at edges 4 to 7.

The stages of a load hit are given below with the path that ends at each
edge and its budget before derate (section 8).

====  ======================================  ==============  ====================  ======
Edge  Loads at this edge                      Place           Path into it          Budget
                                                                                    (ps)
====  ======================================  ==============  ====================  ======
0     request register                        request band    west pin              441
1     tag macros (set address)                tag column      register to macro     756
2     hit, way and victim register            beside tags     macro, compare        516
3     data macros of one bank (row, enables)  array           register to macro     756
4     column read register, bank selected     pair channels   macro to register     516
5     crossbar input register                 east band       channel to east band  806
6     crossbar output register                east band       dword multiplexers    806
7     ``rsp_`` output register                east edge       register to register  806
====  ======================================  ==============  ====================  ======

After edge 7 the east output has 396 ps to the pin. Stores and the reserved
op take the same stages and leave their response at edge 7.

4.2 Stores and fills in the pipeline
------------------------------------

A full store writes the data macros at the data stage (edge 3), from store
data carried in station registers that load at edges 1 and 2. A partial
store reads the bank at edge 3, merges in the pair channel and writes two
cycles later. A fill is installed through a bubble. It writes its tag at the
bubble's edge 1 and its data at the bubble's edge 3, so each request in
flight sees the line's tag and data change at the same pipeline position. A
fill is held back while a partial store to the same set has been accepted
and has not yet written its merged word, and never shares a bubble with a
partial store's write. Fill responses take the bubble's data stage and pass
from the fill buffer through the column read registers of the pair channels,
so that no second 512-bit bus crosses the array.

5 Notice path
=============

5.1 Forwarding
--------------

Every notice sampled on ``ntc_in_`` passes through three forward registers,
loaded at edges *n*, *n* + 1 and *n* + 2. The third drives ``ntc_out_``, so
the unit below samples the notice at edge *n* + 3. The forward
registers have no reset, no enable and no clock gate, and nothing stalls
them. The first is placed under the ``ntc_in_`` pins, the second near the
middle of the block height and the third beside the ``ntc_out_`` pins.

5.2 Recording and visibility
----------------------------

The first forward register also feeds the recording side, which computes
the index and region tag, stamps the notice with the epoch current at edge
*n*, applies the recent-region filter and writes the notice buffer. A notice
sampled at edge *n* belongs to the epoch current at edge *n*. An acquire
accepted at edge *a* >= *n* closes that epoch, and the walk does not start
before every closing-stamped notice is in the table. A notice is therefore
planned to be visible to any acquire accepted at or after its sampling
edge, well within the 6-cycle bound of the interface specification, section
2.3. The testbench measures the least gap that always invalidates. The
actions of the table writer, and the rate and burst that the buffer absorbs,
are those of the interface specification, sections 7.2 and 7.3.

6 Acquire budget
================

An acquire is accepted only when no walk runs and no buffered notice is old
enough to delay the walk start beyond six cycles. After the previous
completion ``req_ready`` waits at most 32 cycles for the buffer to drain, and
then turns the buffered notices into the full-invalidate flag, so no acquire
is starved. The wait lies before acceptance and does not count against the
bound.

The 140 cycles from acceptance to the sampled completion are divided as
listed below.

=====================================  =======  ===================================
Part                                   Cycles   Content
=====================================  =======  ===================================
start                                  6        closing-stamped notices written
sweep                                  128      one set a cycle, four tag macros
walk pipeline and completion           6        index register, region copy read,
                                                compare and valid clear, ``rsp_``
                                                output register
total                                  140
=====================================  =======  ===================================

The walk pipeline is planned at four cycles, which leaves two of the six in
reserve. A full invalidate clears the 512 valid bits in one cycle and
completes well inside the bound.

7 Clocking, reset and scan
==========================

7.1 Clock
---------

There is one clock. ``clk`` enters on the south edge and drives a single
tree built after placement on M4 to M7. There is no generated, divided or
asynchronous clock. The ``shift`` mode uses the same tree at 10 ns.

7.2 Clock gates
---------------

Every clock gate is an instance of the ``clock_gate`` wrapper, which holds
the kit's ``ICGx1_ASAP7_75t_L`` with ``scan_en`` on its test enable, so all
gates are open in the ``shift`` mode. Gates are placed on the wide
registers. The gated groups are listed below.

=====================================  ======================================
Unit                                   Gated registers
=====================================  ======================================
``request_control``                    request register, store data stations
``data_array``                         column read registers, merge registers
``read_crossbar``                      crossbar input and output registers,
                                       ``rsp_`` data register
``miss_tracker``                       each tracker entry, each fill buffer
                                       slot
``l2_port``                            each request queue entry, request
                                       output register
``notice_unit``                        each notice buffer entry
``register_port``, ``acquire_walk``    event counters, epoch counter
=====================================  ======================================

The notice forward registers, the reset register, the valid bits and the
control state are not gated.

The tree builder copies each gate towards its registers where the copies can
be proved equal, so that gated registers are clocked within the tree's skew
bound of 20 ps of the ungated leaves. Layout F8 holds 219 gates, the 87 of
the netlist and 132 copies. 129 drive their registers directly, 63 through
one level of buffers and 27 through two or three.

7.3 Reset
---------

``rst_n`` enters on the south edge and is sampled by one reset register
there, which is itself not reset. Its output is the synchronous reset of
all control state and must reach the control flops within one cycle (806 ps
before derate). Registers that drive an output valid or ready are also ANDed
with a copy of the reset register for their edge (west, east and north), so
that no port completes a transfer at the edge after reset is sampled. What
reset clears, and what a reset of the block alone does at each port, is
given in the interface specification, sections 2.2 and 11.

The reset register's output has no tree of its own design. Placement and
timing repair buffer it like any other net with a high fanout, and the reset
paths meet timing with a wide margin. ``make reset_report``
(``flow/reset_report.tcl``) gives the result on the final layout, listed
below for layout F8. Endpoints are the register and macro pins that the
output reaches, leaves are the logic gates that the buffers drive, and
stages count buffers and inverters on the longest branch.

=================  =========  =======  ======  ======  ========  =======
Register           Endpoints  Buffers  Stages  Leaves  Setup SS  Hold FF
                                                       (ps)      (ps)
=================  =========  =======  ======  ======  ========  =======
``rst_n_q``        2,164      46       10      635     +166.2    +22.6
``rst_n_west_q``   2          0        0       2       +226.8    +19.7
``rst_n_east_q``   2          0        0       2       +185.2    +16.0
``rst_n_north_q``  45         1        1       5       +153.3    +22.0
=================  =========  =======  ======  ======  ========  =======

The 46 cells on ``rst_n_q`` are 24 buffers (BUFx2 to BUFx6f), 20 inverters
in pairs (INVx1 to INVx6) and 2 HB delay cells from hold repair.

7.4 Scan
--------

Every flop is a mux-D scan flop. Synthesis maps registers to
``DFFHQNx*`` cells only, and after the floorplan each is swapped for the
scan flop ``SDFHx1_ASAP7_75t_L``. The kit's scan flops have only an inverted
output and no asynchronous reset, which suits the synchronous reset. Sixteen
chains are stitched by location after the first global placement, between
``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge, with lengths
within one flop of each other. The macros are not in the chains.

After the clock tree is built, each chain's flops are grouped by clock leaf
and linked directly from QN to SI. The groups follow one another by distance,
with a price of 3 um for each ps by which the next leaf is clocked later,
and no link crosses a macro. Layout F8 has 2,027 links between leaves,
1,081 of them to a later leaf.

The two modes are listed below.

=========  ======  ===========  ============================================
Mode       Period  ``scan_en``  Timed paths
=========  ======  ===========  ============================================
``func``   833 ps  0            functional paths, scan ports excluded
``shift``  10 ns   1            scan paths and every gate open
=========  ======  ===========  ============================================

Setup is trivial in the ``shift`` mode. Its hold checks between neighbouring
scan flops on different gated branches are the ones that need repair.

8 Timing budgets
================

8.1 Derivation
--------------

The setup budget starts from 833 ps less 27 ps of setup uncertainty. Cells
and nets carry a 5% derate, late on the launch clock and data and early on
the capture clock, and the macros carry 10% because their view is typical
only, which makes their clock to output 218 x 1.10 = 240 ps. The derates
model local variation between launch and capture (On-Chip Variation
(OCV/AOCV/POCV) & CPPR, section Basic OCV: Opposite Derates). Clock
reconvergence pessimism removal gives back the derate on the part of the
clock tree that launch and capture share (same document, section Clock
Reconvergence Pessimism (CRPR / CPPR)), so only the branches below the
common point cost margin. Timing is graph-based, and no path-based recovery
is assumed.

The budgets before derate are derived below.

===============================  ======================  ======
Path                             Derivation              Budget
                                                         (ps)
===============================  ======================  ======
register to register             833 - 27                806
register to macro input          833 - 27 - 50           756
macro output to register, or     833 - 27 - 240 - 50     516
to a macro input
west input (``req_``)            833 - 27 - 365          441
east output (``rsp_``)           833 - 27 - 410          396
north (``l2_``, ``ntc_in_``)     833 - 27 - 500          306
south (``ntc_out_``, ``reg_``,   833 - 27 - 455          351
``rst_n``)
===============================  ======================  ======

The tag read and its four-way compare of 35 bits, including the wire from the
tag column to the hit register, must fit in 516 ps before derate, which is
about 491 ps of path delay at the late derate. 50 ps is kept at the end of
that path for setup at the capture register. Port budgets are held by a
register within a short distance of each pin, with the register's setup
inside the budget.

8.2 Hold
--------

Hold needs 8 ps of uncertainty at the flops and the macros' 50 ps hold at
their inputs, at the fast corner with the early derate on the data
path.

Hold is repaired after the clock tree (by the setup repair, which mends
hold as well), after global routing with a 2 ps margin, and in two rounds
on the routed database with a 10 ps margin at SS, TT and FF, with the kit's
HB delay cells allowed. The goal is 6 ps, the room that a parent's flat
timing takes, and the 4 ps above it is kept for later metal-only changes.
The port buffers are held while delay cells pad hold, so that repair pads
behind them rather than turning them into delay cells. Each round reads parasitics extracted as sign-off
extracts them, since the layout tool's own extraction read hold at FF up
to 3 ps higher, and mends slew before it pads hold.
Only the ends that miss the margin are padded. In each round the fill is
removed, every routed cell is locked, delay cells go into the gaps, and only
the nets of new or changed cells are routed again. The port budgets count
from the mean register arrival, so each stage reads the constraints again
once the tree's wires have parasitics. The SRAM clocks lead the registers'
mean arrival by 50 ps at SS, which covers part of the macros' hold.

Layout F8 holds 2,226 hold cells, against 10,956 on F7. They are broken
down by cause in the run record of the hold repair, where most of the rest are port
inputs into registers clocked after the mean. Release 2.0's layout F10
holds 2,915, because the 6 ps margin is now closed at every corner on
sign-off's extraction (record of the release 2.0 respin). Release 3.0's
layout F12 holds 4,873 for the 10 ps margin (record of release 3.0), and
the record of run W12 classes them by the corner that asked for them.

8.3 Threshold voltage
---------------------

LVT is the main flavour and is not limited. SLVT may be used on at most 28%
of the cells, which is about 13,400 at the planned size. SLVT is expected on
the tag compare, the bank address fan-out and the read-data hop to the east
band.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of about 1.8:1, long side west to east, at 52%
starting utilization counting the macros at their LEF area. The cell area is
that of the first synthesis with ``MISS_ENTRIES`` at 24 (46,303 cells, of
which 14,607 are flops), with each flop counted at the area of the scan flop
that replaces it after the floorplan (0.3645 um2 for ``SDFHx1`` against
0.2916 um2 for ``DFFHQNx1``). The outline is frozen at RTL freeze.

The derivation is given below.

=================================  ==============================  ====================
Quantity                           Derivation                      Value
=================================  ==============================  ====================
macro area                         section 3.1                     14,181 um2
cell area as synthesized           synthesis area less macros      7,454 um2
scan flop growth                   14,607 x (0.3645 - 0.2916)      1,065 um2
cell area at start                 7,454 + 1,065                   8,519 um2
core area at 52%                   (14,181 + 8,519) / 0.52         43,654 um2
core height                        sqrt(43,654 / 1.8), 577 rows    155.79 um
core width                         43,654 / 155.79, 5,189 sites    280.206 um
utilization of that core           22,700 / 43,653                 52.0%
macro share of the core            14,181 / 43,653                 32%
die                                core + 2.16 um each side        284.526 x 160.11 um
=================================  ==============================  ====================

The floorplan check measured 52.0% on the floorplan and 53.3% after global
placement, where timing repair and the scan-enable tree have added cells.

9.2 Macro placement
-------------------

The floorplan follows the three 512-bit buses. Requests enter on the west,
fills and stores leave and enter on the north above their columns, and read
data leaves on the east. All macros have their pins on the west edge, so a
macro in R0 faces west and one in MY faces east. The macros are found by
master name and their bank, column, way or copy index is read from the
instance path.

The tag column stands just east of the request logic, with the four ways
stacked south to north in R0, so that their pins face the request register.
Ways 0 and 1 lie beside bank 0 and ways 2 and 3 beside bank 1. The four
region copies stand above the tag column, towards the north edge where
notices enter, as two mirrored pairs. Each pair faces a channel that holds
the copies' address multiplexers and compare.

The data array fills the centre and east as two rows (bank 0 south, bank 1
north) of eight columns. Columns 2\ *p* and 2\ *p* + 1 form pair *p*. Column
2\ *p* is placed MY and column 2\ *p* + 1 in R0, so that both face the
channel between them, which holds their write multiplexers, merge registers
and column read registers. Pairs stand back to back with a narrow gap.

The planned starting positions, measured from the core's south-west corner,
are listed below.

==============  ===============  ==============  ==========================================
Region          x (um)           y (um)          Content
==============  ===============  ==============  ==========================================
request band    0 to 30          0 to 155.8      request register, hazard control, walk
                                                 index register, notice forward
tag column      30 to 46.7       13 to 102.6     four ways, 1.08 um apart
region copies   13.4 to 63.3     106.9 to 148.9  two pairs facing 6 um channels
data array      51.0 to 239.3    13 to 98.0      four pairs of 45.44 um with 12 um
                                                 channels, 2.16 um back gaps
north band      63.3 to 280.2    98 to 155.8     L2 port, request queue, fill buffer and
                                                 tracker, sliced by column
east band       239.3 to 280.2   0 to 155.8      crossbar, ``rsp_`` register
south band      0 to 280.2       0 to 13         reset register, register port, notice
                                                 forward
==============  ===============  ==============  ==========================================

The array spans 188.2 um, of which 133.8 um is macro width. The east band of
about 42 um holds the two 512-bit crossbar registers, the ``rsp_`` register
and 512 16-to-1 dword multiplexer bits.

9.3 Pins
--------

Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges. The counts by edge are listed below.

=====  ===================================================  =======
Edge   Ports                                                Signals
=====  ===================================================  =======
west   ``req_``                                             700
east   ``rsp_``                                             523
north  ``l2_`` outputs 627, ``l2_`` inputs 520,             1,184
       ``ntc_in_`` 37
south  ``clk``, ``rst_n``, ``ntc_out_`` 37, ``reg_`` 83,    155
       ``scan_`` 33
total                                                       2,562
=====  ===================================================  =======

On the north edge the ``l2_fill_data``, ``l2_req_data`` and ``l2_req_mask``
slices of column *c* (data [64c+63:64c], mask [8c+7:8c]) are spread over the
width of column *c* and the half of its pair channel that its pins face, so
that fill and store slices run straight down into that channel. This puts 136
pins over about 22.7 um, one in about 0.17 um, alternating M5 and M7, against
tracks at 48 nm and 64 nm. The ``ntc_in_`` pins are spread above the west
pair of region copies and the ``ntc_out_`` pins directly below them on the
south edge, so the three forward registers stand in one vertical strip. The
``clk`` pin is at the middle of the south edge on M5. The remaining ports are
placed on their edge by the pin placer.

9.4 Layers
----------

Signals use M1 to M7. M8 and M9 carry only the power grid. Above the macros,
which block M1 to M4, M6 is the only east-west layer. The two bank rows span
85 um, which gives about 1,300 M6 tracks at 64 nm pitch. The busiest
east-west cut crosses the array with about 620 signals. At any cut the store
slices for the columns east of it and the read slices from the columns west of
it add up to the 512 data bits, and the lane selects, ids, masks and the bank
address make up the rest. M6 use over the array is therefore about 50% at most. The grid's M6 straps
(section 9.5) cover 5.5% of the area over the data macros and take about 7%
of its M6 tracks. East-west buses use M4 and M6 in the channels and bands,
and north-south slices use M5 and M7.

The routed use over the sixteen data macros' outlines, measured by
``flow/layer_use.py`` on the final DEF of layout F8 (run W5), is 15.7% of
the M6 tracks, 4.5% of M7 and 8.0% of M5, well below the estimate: the store slices and the
read slices mostly cross at the north and south edges of the array and in the
pair channels instead of over the macros.

9.5 Power grid
--------------

The grid is carried by M8 and M9 and fed at the block's supply pins on M9.
M5 straps join the standard cells' M1 and M2 rails and the macros' horizontal
M4 supply stripes. A narrow M6 strap under each M8 strap and a narrow M7
strap under each M9 strap carry the current between M5 and M8. A bare via
stack from M5 to M8, as first built, left M6 and M7 pads as tall as the M8
strap, which breaks the deck's maximum M6 width of 640 nm and its V7
enclosure (run F5 in the run record). The M6 and M7 straps are 0.288 um wide,
an odd multiple of the minimum width as the deck asks, and take about 7% of
each layer's tracks, so most of M6 and M7 stays free for the buses. The
straps are listed below.

=====  =================  ========  ============================================
Layer  Width (um)         Pitch     Serves
                                    (um)
=====  =================  ========  ============================================
M1/M2  0.018, follow-pin  row       standard-cell rails
M5     0.12 a strap       5.4       rails to M6, about 6% of M5 tracks
M5     0.12 a strap       2.7       over each macro, to its M4 stripes, about
                                    12% of M5 tracks
M6     0.288 a strap      10.8      under each M8 strap, M5 to M7, about 7% of
                                    M6 tracks
M7     0.288 a strap      10.8      under each M9 strap, M6 to M8, about 7% of
                                    M7 tracks
M8     1.6 a strap        10.8      horizontal grid
M9     1.6 a strap        10.8      vertical grid and supply pins
=====  =================  ========  ============================================

The power densities are derived below from the macro powers
that the specification gives for IR analysis, which are estimates because the
macros have no power views.

=========================  ===================  ============
Quantity                   Derivation           Value
=========================  ===================  ============
data macro                 3 mW / 702.24 um2    4.3 W/mm2
tag macro                  1.5 mW / 361.15 um2  4.2 W/mm2
region macro               1.5 mW / 375.06 um2  4.0 W/mm2
all macros                 16 x 3 + 8 x 1.5     60 mW
macros over the core       60 mW / 43,886 um2   1.4 W/mm2
current of a data macro    3 mW / 0.63 V        4.8 mA
drop limit, slow corner    3% of 0.63 V         19 mV
drop limit, typical        3% of 0.70 V         21 mV
=========================  ===================  ============

The grid is sized for above 4 W/mm2 over the data array and the tag and
region cluster, not for the core average, and the drop must stay within 3% on
each of VDD and VSS. The block is signed off flat, so the whole 3% is this
level's. The floorplan step analyses the static drop of both supplies with
these macro powers at the slow corner before any cell is placed, where the
macros are the only load, and sign-off judges it again on the routed block at
the typical corner with the workload's power.

10 Bus plan
===========

Every bus longer than 100 um has the stations, layers and repeaters listed
below. A station is a pipeline register that the architecture already has,
and no bus gains a stage. Lengths are planned from the floorplan in section
9.2. The routed worst slack of each stage is listed in section 10.1, and the
stations, repeaters and layers that the layout holds in sections 10.2 to 10.4.

=====================  =====  ==================================  ===============  ==============  ==============
Bus                    Bits   Stations (edge or register, place)  Longest hop      Layers          Repeaters
=====================  =====  ==================================  ===============  ==============  ==============
store data and mask    576    0 request band, 1 east side of the  1 to 2, about    M6 over the     pair channels
                              request band, 2 pair channel        190 um           cluster and
                                                                                   array, M4 in
                                                                                   channels
fill data              512    fill buffer slice under its pins,   about 90 um      M5, M7          north band,
                              channel write multiplexer at the                                     pair channels
                              bubble's edge 3
fill response          512    fill buffer slice, column read      about 90 um      M5, M7          north band,
                              register at the bubble's edge 4                                      pair channels
read data              512    4 pair channel, 5 and 6 east band,  4 to 5, about    M6 over the     pair channels
                              7 east edge                         170 um           array
lane selects and       74     1 to 5 along the hit path           about 60 um      M6              request band,
response tag                                                                                       channels
L2 request             625    request queue slice under its       about 60 um      M5, M7          north band
                              pins, ``l2_`` output register
bank address and       30     2 hit and way register, 3 data      about 180 um     M6, M4 in       pair channels
enables                       macros                                               channels
walk indices           32     tag macro, walk index register,     about 100 um     M5, M7          request band
                              region copy address
notice forward         37     three forward registers             about 70 um      M5, M7          request band
=====================  =====  ==================================  ===============  ==============  ==============

The bank address (row, bank and column enables, about 30 signals) has no
station between edge 2 and edge 3, because the way is known only at edge 2
and the bank is read at edge 3. It must cross the array in one cycle within
756 ps before derate, with its
fan-out to sixteen macros buffered in the four channels. The read-data hop
from edge 4 to edge 5 is the longest wide hop and has 806 ps before derate.

10.1 Routed slack by stage
--------------------------

The worst slack of each stage on layout F12 at 833 ps is listed below, as
``make bus_report`` (``flow/bus_report.tcl``) reports it from the flow's own
extraction in run W12: the worst setup and hold over SS, TT and FF, in the
``func`` mode, with the derates and uncertainties of the constraints. A stage runs from the
registers, macro pins or ports of its first station to those of the next.
The bank address (the data macros' ``addr_in``, ``ce_in`` and ``we_in``) and
the region copies' address are timed from every start that reaches the macro
pins. The sign-off command's slack check reads +13.5 ps of setup and +9.71 ps
of hold as the worst slack of the same layout (run W10).

=============================  =======================================  ======  =========  ========
Bus                            Stage                                    Ends    Setup      Hold
                                                                                (ps)       (ps)
=============================  =======================================  ======  =========  ========
store data and mask            port to request register                 576     +127.5     +10.2
store data and mask            request register to station              576     +380.1     +10.5
store data and mask            station to pair channel                  576     +518.1     +10.2
store data and mask            pair channel to macros                   1,024   +243.6     +10.5
fill data                      fill slot to macros                      1,024   +402.0     +10.2
fill response                  fill slot to column read register        512     +556.6     +10.5
read data                      macros to column read register           512     +469.3     +130.0
read data                      column read register to crossbar input   513     +379.6     +10.2
read data                      crossbar input to crossbar output        513     +245.6     +11.5
read data                      crossbar output to response register     512     +587.8     +10.1
read data                      response register to port                512     +208.0     +28.8
lane selects and response tag  request register to crossbar             128     +594.4     +10.6
L2 request                     queue to port                            626     +93.5      +11.8
bank address and enables       hit and way register to macros           160     +161.9     +12.1
walk indices                   tag macros to walk                       570     +65.4      +115.8
walk indices                   walk to region copies                    32      +242.9     +14.9
notice forward                 port to first register                   37      +88.9      +10.6
notice forward                 first to second register                 37      +490.8     +31.6
notice forward                 second to third register                 37      +677.6     +15.1
notice forward                 third register to port                   37      +215.4     +13.7
=============================  =======================================  ======  =========  ========

Every stage meets setup and hold at 833 ps. The narrowest setup is on the
tag macros' read into the walk (+65.4 ps), followed by the notice input and
the L2 request queue to its port (+88.9 ps and +93.5 ps). The bank address
crosses the array in one cycle with +161.9 ps. The block's worst setup
(+13.5 ps at sign-off) lies on a north input that no bus stage holds, the
enable of a fill slot's clock gate.

The narrowest hold is on the read data from the crossbar output to the
response register (+10.1 ps). Every stage holds at least the 10 ps margin
of the hold rounds (section 8.2), and sign-off reads +9.71 ps as the
block's worst, at a data macro's write data.

Sections 10.2 to 10.4 describe the stations, repeaters and layers of
layout F8 as built at 909 ps.

10.2 Stations as built
----------------------

Layout F8 is read by ``make bus_build`` (``flow/bus_build.tcl``), which
takes the final database and writes ``reports/bus_build.rpt``, with every
cell it counts in ``reports/bus_build_cells.rpt``. The regions are those of
section 9.2, bounded by the placed macros. A cell belongs to the region that
holds its centre. The region copies take precedence over the request band
where the two overlap, and a copy channel is the 6 um channel of a pair of
copies. The north band runs east of the region copies above the array.

The stations' registers are placed as listed below, against the places of
section 10 and section 4.1.

============================  ===============  ==========================================
Station (registers)           Planned          As built
============================  ===============  ==========================================
request register, data and    request band     north band 310, region cluster 84,
mask (576)                                     request band 77, pair channels 39, south
                                               band 30, beside tags 25, copy channels 11
store station (576)           east side of     north band 457, pair channels 94, region
                              request band     cluster 18, copy channels 6, beside tags 1
channel store register        pair channel     north band 464, pair channels 95, region
(576)                                          cluster 17
fill slot data (1,024)        north band       pair channels 687, north band 337
column read register (512)    pair channel     pair channels 404, north band 108
crossbar input (513)          east band        north band 306, pair channels 144, east
                                               band 61, south band 2
crossbar output (513)         east band        east band 512, north band 1
response register (512)       east band        east band 512
lane registers (128)          request band     north band 127, south band 1
L2 request queue (2,496)      north band       north band 2,485, region cluster 11
walk registers (570)          request band     copy channels 204, request band 163,
                                               region cluster 95, beside tags 91, others
                                               17
notice forward registers      request band     first: request band 21, copy channels 16.
(37 each)                                      second and third: request band 36, beside
                                               tags 1
============================  ===============  ==========================================

Where a station is built away from its planned place, the built place
stands, as follows.

* The store path's registers stand near the columns. The request register
  and the store station lie mostly in the north band (310 and 457 of 576)
  instead of in the request band and at its east side. The channel store
  register also lies mostly in the north band (464 of 576), with 95 in the
  pair channels.
* The fill slots stand mostly in the pair channels (687 of 1,024) rather
  than in the north band under their pins.
* The crossbar input register stands in the north band and the pair
  channels (450 of 513), so the crossbar itself, not the hop from the column
  read register, spans the array.
* The lane registers stand in the north band instead of the request band.
* The walk registers lie mostly in the copy channels, the region cluster and
  beside the tags (390 of 570), with 163 in the request band.
* The first forward register has 16 of its 37 bits in the copy channels.

The column read register (404 of 512 in the pair channels), the L2 queue,
the crossbar output and response registers, and the second and third
forward registers stand where the plan puts them.

10.3 Repeaters as built
-----------------------

A stage's nets are those on a path from its first station to the next,
through logic but not through registers or macros, and its cells are those
that drive these nets. Repeaters are the buffers and inverters that the
layout steps added, as named by setup repair (``rebuffer``), slew repair
(``load_slew``, ``remap``) and port buffering (``input``, ``output``,
``port_buffer``). A repeater that a later step resized to an HB delay cell
keeps its name and is counted as a repeater. Hold delay cells are the cells
that hold repair added, which are named ``hold``, and are counted apart. The
inverters from synthesis count as logic. A cell on the write data after the
column write multiplexer serves both the store and the fill stage, and one
before the column read register both the fill response and the read stage.
Such a cell is counted in each stage.

The repeaters and hold cells of each stage are listed below, beside the
plan's repeater places. Sizes give the three most common cells.

======================================  ==============  ===================================  ===============================  ==============================
Stage                                   Planned         Repeaters built                      Placed                           Hold cells
======================================  ==============  ===================================  ===============================  ==============================
store, port to request register         pair channels   938: INVx1 276, BUFx2 265, HB1xp67   request band 541, north band     151: request band 90, north
                                                        192 (464 port buffers)               236, region cluster 62, others   band 34, others 27
                                                                                             99
store, request register to station      pair channels   72: BUFx2 22, INVx2 12, BUFx3 12     north band 26, south band 23,    44: north band 31, pair
                                                                                             pair channels 12, others 11      channels 13
store, station to pair channel          pair channels   none                                 \-                               182: north band 151, region
                                                                                                                              cluster 17, pair channels 14
store, pair channel to macros           pair channels   45: INVx1 35, BUFx2 5, HB1xp67 3     north band 30, pair channels 15  91: pair channels 91
fill data, slot to macros               north band,     none                                 \-                               91: pair channels 91
                                        pair channels
fill response, slot to column register  north band,     none                                 \-                               none
                                        pair channels
read, macros to column register         pair channels   none                                 \-                               none
read, column register to crossbar       pair channels   121: BUFx2 41, INVx1 27, BUFx3 21    pair channels 82, north band 39  5: pair channels 5
read, crossbar input to output          pair channels   1,315: INVx1 672, BUFx2 186, INVx2   north band 666, east band 422,   none
                                                        185                                  pair channels 217, south
                                                                                             band 10
read, crossbar output to response       pair channels   1: INVx1                             east band 1                      none
read, response register to port         pair channels   512: HB1xp67 (port buffers)          east band 512                    none
lane selects, to crossbar               request band,   10: INVx1 8, BUFx3 1, HB1xp67 1      north band 9, south band 1       27: north band 27
                                        pair channels
L2 request, queue to port               north band      624: HB1xp67 619, BUFx2 5 (port      north band 621, region cluster   none
                                                        buffers)                             3
bank address, to data macros            pair channels   121: INVx1 29, BUFx3 23, BUFx2 20,   pair channels 78, north band 43  none
                                                        up to BUFx16f
walk, tag macros to walk                request band    30: INVx1 18, BUFx2 5, INVx2 3       request band 30                  none
walk, to region copies                  request band    19: INVx2 5, BUFx2 3, BUFx3 3, up    request band 18, copy channels   38: copy channels 38
                                                        to BUFx10                            1
notice, port to first register          request band    37: BUFx2 20, HB1xp67 16, HB2xp67 1  copy channels 19, region         58: copy channels 31, request
                                                        (port buffers)                       cluster 14, request band 4       band 27
notice, first to second register        request band    49: INVx2 16, BUFx3 12, INVx3 10     request band 43, copy channels   none
                                                                                             6
notice, second to third register        request band    none                                 \-                               none
notice, third register to port          request band    37: HB1xp67 (port buffers)           request band 36, south band 1    none
======================================  ==============  ===================================  ===============================  ==============================

Across the twenty stages the layout holds 3,931 repeaters and 596 hold
cells, each counted once. The 91 hold cells before the macros' write data
are shared by the store and fill stages. The block holds 2,226 hold cells
in all.

Where the plan and the layout differ, the layout stands, as follows.

* Store data and mask. No repeater was planned outside the pair channels,
  but the long hop is now the one from the west pins to the spread request
  register, with 474 repair repeaters beside the 464 port buffers. The port
  buffers stand in the request band, and about half of the repair repeaters
  (236) in the north band. The request register to station hop carries 72
  repeaters and the station to pair channel hop none. Of the 45 repeaters
  before the macros, 15 are in the pair channels as planned and 30 in the
  north band above them. The four hops also carry 151, 44, 182 and 91 hold
  cells, which the plan does not show.
* Fill data and fill response. Repair placed none of the north band and
  channel repeaters that the plan gives these buses. The fill slots stand in
  the pair channels and just above them, and the longest net is 65.8 um.
  Hold repair added 91 delay cells in front of the macros' write data, all
  in pair channel 0 and all shared with the store stage, and none in front
  of the column read register.
* Read data. The column read register to crossbar hop has 121 repeaters, 82
  of them in the pair channels as planned, and 5 hold cells. The crossbar,
  planned inside the east band without repeaters, spreads over the north
  band and holds 1,315 repeaters (666 in the north band, 422 in the east
  band). The 512 cells in the east band after the response register are the
  port's output buffers, all HB1xp67 delay cells. No other read stage has
  hold cells.
* Lane selects and response tag. The registers (127 of 128) and 9 of the 10
  repeaters stand in the north band, not in the request band or the
  channels, with 27 hold cells beside them.
* L2 request. The 624 repeaters are the port's output buffers, 621 of them
  in the north band as planned.
* Bank address and enables. Of 121 repeaters, 78 stand in the pair channels
  as planned, 68 of them in pairs 1 and 2, and 43 in the north band. The
  stage has no hold cells.
* Walk indices. Both stages have their repeaters in the request band as
  planned, except one in a copy channel. The region copies' address also
  has 38 hold cells in the copy channels.
* Notice forward. The second and third registers and 43 of the 49 repeaters
  between the first and second stand in the request band as planned. The
  first register and the port buffers (17 of them HB delay cells) lie
  partly in the copy channels and the region cluster, under the ``ntc_in_``
  pins, and 58 hold cells follow the port, 31 in the copy channels and 27
  in the request band.

10.4 Layers as built
--------------------

The routed length of each stage's nets on each layer is listed below in um,
beside the layers that the plan gives the bus. The length is that of the
whole nets, so a station's outputs include their scan links. M2 and M3 carry
the pin access and short local hops of every stage. No stage uses M1, M8 or
M9. The share on the plan's layers is taken of the total.

======================================  ========  =======  =======  =======  =======  =======  =======  ========  =======
Stage                                   Plan           M2       M3       M4       M5       M6       M7     Total  On plan
======================================  ========  =======  =======  =======  =======  =======  =======  ========  =======
store, port to request register         M4, M6      4,715    3,085   12,690    6,595   31,172    5,515    63,771    68.8%
store, request register to station      M4, M6      4,750    2,469   14,464    3,503   13,348    1,789    40,322    69.0%
store, station to pair channel          M4, M6      1,151    1,512      925      288      176        4     4,056    27.1%
store, pair channel to macros           M4, M6      2,220   12,710    2,721   21,818    1,846    9,755    51,069     8.9%
fill data, slot to macros               M5, M7      2,137    9,872    2,008   11,527      782    7,003    33,328    55.6%
fill response, slot to column register  M5, M7      1,614    6,219    1,254    1,489      143        2    10,720    13.9%
read, macros to column register         M6            313    4,236    2,314   27,306      823    7,201    42,193     1.9%
read, column register to crossbar       M6          3,425    3,553    6,745    4,432   14,864      526    33,546    44.3%
read, crossbar input to output          M6          9,532    7,736   18,772    5,382   16,697    1,751    59,870    27.9%
read, crossbar output to response       M6          1,191      958    3,191      199      253        0     5,792     4.4%
read, response register to port         M6          1,566      817    2,073       62      160        1     4,678     3.4%
lane selects, to crossbar               M6            304      478      353      351       12        0     1,498     0.8%
L2 request, queue to port               M5, M7        899    4,876    1,612      874      371       81     8,713    11.0%
bank address, to data macros            M4, M6        999    1,487    1,677    2,121    4,624      990    11,897    53.0%
walk, tag macros to walk                M5, M7        988    2,397    1,473    5,661    1,218    2,051    13,788    55.9%
walk, to region copies                  M5, M7        211      299      205      446      431      377     1,968    41.8%
notice, port to first register          M5, M7         31      366      121    1,223       61      414     2,216    73.9%
notice, first to second register        M5, M7        172      565      407      974      139      944     3,202    59.9%
notice, second to third register        M5, M7         44      138       17        0        0        0       199     0.0%
notice, third register to port          M5, M7         49      346       81      935       35      285     1,731    70.5%
======================================  ========  =======  =======  =======  =======  =======  =======  ========  =======

M4 and M6 run east-west and M5 and M7 north-south. The router chose the
layers by direction, so a stage follows the plan where its long run has the
planned direction. Where the routed layers differ from the plan, the routed
layers stand, as follows.

* Store data and mask. The two hops from the west pins to the station run
  east-west on M6 and M4 (69% each) as planned, although M4 carries more
  than the channels alone would need (12,690 um and 14,464 um). The hop from
  the station to the channel register is short and local (4,056 um in all).
  The last hop into the macros runs north-south from the north band down the
  channels, on M5, M3 and M7, and only 9% lies on M4 and M6.
* Fill data. Over half the length (56%) is on M5 and M7 as planned, and M3
  takes most of the rest. The fill response hops are short, mostly on M3
  and M2 (14% on M5 and M7).
* Read data. The hop from the column read register to the crossbar uses M6
  for 44% and M4 for 20%. The macros' read runs north-south to the column
  read register, on M5 (65%) and M7, not on M6. The crossbar uses M4 a
  little more than M6 (18,772 um against 16,697 um). The two stages in the
  east band use M4 more than any other layer.
* Lane selects and response tag. The 1,498 um of routing are local, and
  only 12 um lie on M6.
* L2 request. The queue sits under the pins, so the nets are short and M3
  carries 56% of them. M5 and M7 take 11%.
* Bank address and enables. 53% lies on M4 and M6, M6 alone 39%, as
  planned. M5 takes 18% for the drop to the two bank rows.
* Walk indices. 56% of the walk's read and 42% of the region copies'
  address lie on M5 and M7, and M6 takes 22% of the latter.
* Notice forward. The port and forward hops use M5 and M7 for 60% to 74%
  as planned. The second to third register hop is local (199 um) and lies
  almost wholly on M2 to M4.

11 Verification and sign-off
============================

11.1 Figures
------------

The self-checking testbench prints the figures below on the RTL and on the
final netlist, and the locked limits bound them under the keys shown.

=========================  ====================================  ============
Figure                     Limit key                             Bound
=========================  ====================================  ============
``load_hit_gbps``          ``bench_load_hit_gbps``               >= 76.5
                                                                 (70.0 at
                                                                 1.1 GHz)
``hit_latency_cycles``     ``bench_max_hit_latency_cycles``      <= 8
``notice_visible_cycles``  ``bench_max_notice_visible_cycles``   <= 6
``notice_forward_cycles``  ``bench_min_notice_forward_cycles``,  = 3
                           ``bench_max_notice_forward_cycles``
``acquire_cycles``         ``bench_max_acquire_cycles``          <= 140
=========================  ====================================  ============

The load-hit figure comes from the sustained workload run, which also gives
the activity for power. The latencies are the worst over all runs.

11.2 Project checks
-------------------

The sign-off command judges function, equivalence, timing, layout, the grid,
IR drop and the decks. The project's own scripts measure what it does not,
as listed below.

=====================================  ================================  ==========
Check                                  Measured on                       Bound
=====================================  ================================  ==========
utilization, keep-outs, pin sides,     placed design and flow settings   52% start
macro orientation, chains, routing
layers
SLVT share                             final netlist                     <= 28%
port-register skew and clock           routed block                      reported
insertion delay
scan shift through every chain         final netlist, ``shift`` mode     16 chains
four-state reset check                 final netlist                     no unknown
                                                                         control
                                                                         output
latencies and bandwidth                final netlist                     section
                                                                         11.1
routed slack of each bus stage         routed block                      no negative
                                                                         slack
routed M6 use over the data macros     routed block                      <= 50%
port groups' worst setup and hold      routed block                      no negative
                                                                         slack
hold cells by endpoint class and the   routed block                      reported;
corner that asked for them, at the                                       fails
flow's margin                                                            without
                                                                         the SPEF
planted hold trees: one that only the  routed block, hold check raised   filed as
margin and one that only TT asks for   at TT on one register             stated
reset registers' fanout, stages and    routed block                      reported
slack
repeaters and routed layers of each    routed block                      reported
bus stage
hand-off views: pins, arcs, fast       Liberty, LEF and final netlist    every pin,
below slow                                                               every arc
=====================================  ================================  ==========

The scan shift, four-state reset, netlist latency, hand-off view,
floorplan and hold-cell checks have faults in both sign-off
configurations: a cut chain, a state register without reset, a late notice
forward, a fast view taken from the slow corner, a turned macro, a removed
spare cluster, a missing SPEF, and the hold report set back to 6 ps at SS
and FF, which the planted hold trees must catch. The sign-off command
plants each in a copy of the project and requires the check to pass without
it and fail with it.

12 Spare cells
==============

12.1 Purpose
------------

The block is placed 228 times, so a fix after tape-out that needs new base
layers is costly. The block holds spare cells in its base layers, so that a
small logic fix can be made by changing metal and via masks only. A fix
disconnects a spare's inputs from their tie, wires them and its output to
the nets of the fix, and reroutes the touched nets.

Release 3.0 places the spares by logic density. Clusters of mixed spares sit
where the cells of each region of the core are dense, and their flops sit
near registers of the ungated clock tree. Small groups of delay cells sit
beside the registers that the signal inputs feed, for hold fixes on those
registers.

12.2 Mix and count
------------------

Each cluster holds the cells below. Most are LVT, the flavour of most of the
logic, in the drives that repair uses most, so that a spare can take the
place of a logic cell on a short net without a buffer. One ``AND2x2`` and one
``AO21x1`` of each cluster are SLVT, for a qualifier on a critical path such
as the tag compare, which is planned in SLVT (section 8.3).

============  =======  =====  ========================================================
Cell          Flavour  Count  Reason
============  =======  =====  ========================================================
``INVx2``     LVT      3      inverted control output or enable, polarity of a new term
``BUFx2``     LVT      2      rebuffering a net that a fix loads or lengthens
``HB1xp67``   LVT      2      hold delay on a new short path inside the block
``NAND2x1``   LVT      3      any two-input function with the inverters
``NOR2x1``    LVT      3      as ``NAND2x1``, for terms active low, and a flop's load
``AND2x2``    LVT      1      qualifying an enable with a new term, a synchronous clear
``AND2x2``    SLVT     1      as above, on a critical path
``OR2x2``     LVT      2      adding a condition to a valid, clear or select
``AO21x1``    LVT      1      extra term in a hit, match or ready condition
                              (``a & b | c``), a read multiplexer input
``AO21x1``    SLVT     1      as above, on a critical path
``OA21x2``    LVT      2      extra qualifier on an OR-ed condition (``(a | b) & c``)
``AO22x1``    LVT      2      two-way selection, such as a load multiplexer
``XOR2x1``    LVT      1      compare or parity bit, polarity under control
``SDFHx1``    LVT      2      a new state bit, such as a register bit, or a retimed signal
============  =======  =====  ========================================================

That is 26 spare cells and 3 tie cells a cluster. A cluster that has no
ungated register within reach (section 12.3) holds the same mix without the
two flops and their tie, because its flops could not join the ungated tree.
Each delay group holds two ``HB1xp67`` and one tie. The counts on the routed
layout at 833 ps are listed below.

=============================  =====  ===========  =====  =====
Kind                           Count  Spare cells  Flops  Ties
=============================  =====  ===========  =====  =====
Cluster with flops             17     442          34     51
Cluster without flops          5      120          0      10
Delay group                    71     142          0      71
Total                          93     704          34     132
=============================  =====  ===========  =====  =====

The 836 cells are 1.4% of the 59,529 cells of layout F12. The spares count
in every figure (cells, area, leakage, power and utilization).

A new read-write CONTROL bit that reset clears takes one ``SDFHx1``, one
``NOR2x1`` and one ``AO21x1`` for the load (the flop has only ``QN``), one
``AND2x2`` for the clear, and one ``INVx2`` with one ``AO21x1`` into the read
multiplexer, plus one gate in the unit that the bit controls. One cluster
serves two such bits. A fix finds the CONTROL write strobe and read select
as the nets that drive the CONTROL register's load and the read-data
register's input, checked by their drivers, as the release 1.1 change did.

12.3 Sites
----------

The sites are taken from the globally placed cells. The core is cut into a
grid of 7 columns and 4 rows at a pitch of 40.0 x 38.9 um, and the rules
below place the clusters.

* A region that holds at least 150 logic cells gets one cluster. Five
  regions hold fewer (1 to 88 cells, four in the south row and one in the
  north-east corner), and their cells lie within reach of a neighbour's
  cluster.
* The cluster's centre is the density-weighted centre of the region's cells
  (the mean of their centres), moved to the nearest spot clear of the
  macros, their halo and half a cluster's size.
* A cluster holds flops where a clear spot within 20 um of that centre lies
  within 15 um of an ungated register, and it then takes the nearest such
  spot. Otherwise it holds no flops and stays at the centre.
* A site within 12 um of an earlier one is dropped, so the channel between
  data columns 2 and 3, split by a region edge, has one cluster.

An ungated register is a register whose clock pin hangs on the clock port's
net, through buffers alone once the tree is built, and not behind a clock
gate. Every spare flop must lie within 20 um of one, so that it can join a
leaf of the ungated tree (section 12.5). The bound is two thirds of the
30 um diameter that the tree builder allows a leaf, so the joined flop stays
inside the span of a leaf as the builder makes it. At the kit's M3
estimates (36 ohm/um, 0.154 fF/um) 20 um of wire adds about 3.5 fF to the
leaf with the flop's clock pin and about 1.5 ps from the leaf to that pin.
The site is held to 15 um, because legalization spreads a cluster's cells up
to about 5 um from its site.

The crossbar band on the east edge, the band north of data columns 6 and 7
and the north-west corner by the west pins hold only registers behind clock
gates. No spot within 20 um of the centres of their five regions lies within
15 um of an ungated register (the nearest lie 39 to 58 um from their
sites), so their clusters hold no flops. The 22 sites are listed below in
die coordinates, with the region (column, row) from the south-west corner.

====  =============  ======  =======  ====  =============  ======  =======
Site  x, y (um)      Region  Flops    Site  x, y (um)      Region  Flops
====  =============  ======  =======  ====  =============  ======  =======
00    21.0, 28.1     0,0     2        11    102.7, 108.8   2,2     2
01    115.5, 10.0    2,0     2        12    138.9, 107.7   3,2     2
02    129.7, 9.7     3,0     2        13    178.9, 104.1   4,2     2
03    18.5, 61.2     0,1     2        14    219.8, 102.4   5,2     none
04    73.9, 71.2     1,1     2        15    260.9, 98.2    6,2     none
05    122.4, 71.2    2,1     2        16    11.4, 144.5    0,3     none
06    171.3, 70.8    4,1     2        17    70.7, 139.7    1,3     2
07    218.9, 72.0    5,1     2        18    101.6, 136.4   2,3     2
08    263.9, 76.5    6,1     none     19    140.4, 136.6   3,3     2
09    22.6, 97.6     0,2     2        20    179.7, 139.2   4,3     2
10    70.1, 103.2    1,2     2        21    217.7, 140.8   5,3     none
====  =============  ======  =======  ====  =============  ======  =======

On the routed layout the 34 spare flops lie 0.3 to 13.0 um from the nearest
sink of an ungated leaf (median 4.4 um). On layout F10 of release 2.0, with
the uniform grid, the median was 9.7 um and the flops of eight east-side
clusters lay 34 to 98 um away.

The floorplan check measures, for each unit, the distance from the centroid
of its cells to the nearest site and the share of its cells within 30 um of
one. Only registers carry their unit's name in the flat netlist, so each
unit is judged on its registers, and the last row counts every logic cell
of the block. The table below gives the figures of the routed layout F12.

=====================  ==============  ==========================
Unit                   Centroid to     Within 30 um of a site
                       nearest site
=====================  ==============  ==========================
``register_port``      6.2 um          99.3% of 414 registers
``request_control``    9.1 um          100% of 1,262
``tag_array``          18.4 um         100% of 921
``miss_tracker``       21.3 um         100% of 4,209
``l2_port``            8.4 um          100% of 2,514
``notice_unit``        3.6 um          99.1% of 893
``region_table``       3.5 um          100% of 551
``acquire_walk``       12.0 um         100% of 570
``data_array``         3.9 um          98.8% of 1,720
``read_crossbar``      19.6 um         99.5% of 1,638
every logic cell       3.7 um          99.5% of 58,825 cells
=====================  ==============  ==========================

Delay groups sit beside the port registers. A port register is a register
whose data input is reached from a signal input (not ``clk`` or the scan
ports) through buffers, inverters and delay cells and at most one other
gate. The gate covers the load multiplexer that synthesis puts before an
enabled register, such as ``address_q`` of the register port. Every such
input has a minimum delay of 0 ps, so these registers are the ones that hold
repair pads and that a later change of the clock tree can push under the
hold margin again.

The groups are sited greedily on the globally placed port registers. The
register with the most uncovered port registers within 8 um takes a group,
until every port register is covered. A group's cells take free sites
beside that register. The groups by the edge of the port that feeds their
register are listed below, with the distance on the routed layout from each
port register to the nearest free spare delay cell, whose bound is 12 um.

======  ======  ==============  ==============  ==============
Edge    Groups  Port registers  Median (um)     Worst (um)
======  ======  ==============  ==============  ==============
west    38      693             3.6             8.5
north   30      1,073           3.3             7.9
south   3       23              2.9             5.6
======  ======  ==============  ==============  ==============

The north registers are mostly the fill-data registers of the miss tracker,
fed from the L2 fill pins, which lie in the data-column channels and the band
above the data array. ``address_q[1]`` of the register port, whose pad in the
release 2.1 ECO lay 31 um away and cost 19.5 ps of setup, now has a delay
cell 1.1 um away. The 12 um bound is the group radius of 8 um with the
spread of legalization. A pad at that distance needs no detour, and its wire
adds about 2 fF. Without the groups, with only the clusters' delay cells,
the port registers lay up to 30.5 um from one (median 16.2 um on the west
edge).

12.4 Ties, scan and the clock
-----------------------------

Every input of a spare gate is tied low through a ``TIELOx1`` of its own
cluster or delay group, at most 25 inputs a tie, and every output is open.
The gates, the ties and the tie nets are dont_touch, so repair neither
sizes, removes nor splits them. Each cluster's flops have a tie of their own
on clock, data, scan enable and scan input. The flops are not dont_touch,
since the tree builder stops on a dont_touch flop, and they are in no scan
chain.

The spares are created after global placement and the scan stitch, placed
at their site by legalization with every other cell held, and then held
FIRM so that later legalization does not spread them. The spare stage
writes its sites to ``3_2_spares.sites`` beside its database, because they
depend on the placement, and the floorplan check and the spare-cell report
read them from there. The stage fails if a spare flop lies more than 20 um
from an ungated register. The floorplan check, on the placed and the routed
layout, fails on a cluster or group that lacks a cell of its mix, on a spare
flop beyond 20 um of an ungated register and on a port register beyond
12 um of a free spare delay cell.

The hand-off views include a spare-cell report that gives the sites, each
spare's name, master, location and nearest unit, for each spare flop the
nearest leaf of the ungated clock tree with the distance to its nearest
sink and its late arrival at SS, and the distance from the port registers
of each edge to the nearest free spare delay cell.

12.5 Rules for a fix
--------------------

A fix follows the rules below, which the cases of the spare-cell review
(design review, section 3) showed.

* A spare flop's clock pin joins the nearest leaf of the ungated tree in the
  spare-cell report, never a leaf behind a clock gate, which would load the
  bit only while the gate is enabled. Every spare flop lies within 20 um of
  such a leaf's nearest sink. A fix in the crossbar band, the band north of
  data columns 6 and 7 or the north-west corner takes its gates from the
  local cluster and its flop from the nearest cluster with flops. One more
  sink on a leaf of up to 24 sinks adds one pin and a short wire to a
  ``BUFx12`` net, and the fix's timing run must show the leaf's arrival and
  every path on it again.
* A polarity fix of a port valid or ready goes into the register's input
  behind the reset term (an ``INVx2`` and an ``AND2x2``), never after the
  register, which would drive the port high in the first cycle after
  reset. The first-cycle-after-reset run and the four-state reset check
  are run again.
* Every path that a fix touches meets the block's hold margin of 6 ps at
  SS, TT and FF on sign-off parasitics. A port register is padded with a
  cell of its delay group, and a path inside the block with the
  ``HB1xp67`` spares of the nearest cluster. Setup is met at SS.
* The chains hold 913 and 914 flops. A spare flop spliced into a chain of
  913 keeps the lengths one flop apart, as the scan check allows, and one
  spliced into a chain of 914 needs the ECO to name a spread of two flops.
* The signal pins are those of release 2.1, which the parent holds. A fix
  cannot move a pin, so a new bit from an unread ``reg_wdata`` input starts
  at that input's pin.

12.6 Timing around the spares
-----------------------------

A fix adds delay to the paths that it touches, so the room on each path
decides which fixes can close. The routed worst setup at SS and hold at FF
of each port group of layout F10 are listed below, from the port report on
sign-off parasitics in the ``func`` mode.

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

The block's worst setup path is ``l2_link_ack`` into the link state of
``l2_port`` (+48.8 ps). Inside the block the worst setup by unit pair is
listed below (final report, 2,000 worst ends at SS).

=============================  =============================  ========
Start                          End                            Setup SS
=============================  =============================  ========
``notice_unit``                ``notice_unit``                +53.1 ps
``register_port``              ``register_port``              +54.4 ps
``l2_fill_valid`` port         ``miss_tracker``               +60.4 ps
``request_control``            ``l2_port``                    +73.8 ps
``miss_tracker``               ``request_control``            +80.3 ps
``notice_unit``                ``region_table``               +95.6 ps
``request_control``            ``tag_array``                  +126.8 ps
``request_control``            ``data_array``                 +148.2 ps
=============================  =============================  ========

The hit stage (tag macros to the hit and way register) and the bus stages
are not among the 2,000 worst ends, and the bus report gives +172.1 ps for
the bank address and enables and +161.4 ps for the tag read into the walk.
Every path of the block holds at least +6.1 ps of hold at FF. A fix on the
register port or the notice unit has about 50 ps of setup room, one gate and
a short detour, and a fix on the tag compare about 125 ps.

12.7 Use in release 2.1
-----------------------

Release 2.1 adds ``CONTROL`` bit 2, notice filter off, as the first
metal-only change on the spares of release 2.0 (release 2.1 notice
filter-off ECO plan), whose cluster numbers this section uses. It takes 14
spares of clusters 00, 02, 03 and 07: the bit's flop, its load, reset and
read gates and the ``reg_wdata[2]`` input buffer in clusters 00 and 02, the four qualifiers of the filter's compare in cluster 07, and four
``HB1xp67`` hold pads on port-input registers in clusters 02 and 03. The
flop joins ``clknet_leaf_117_clk``, the nearest ungated leaf of the
spare-cell report, as the rule of section 12.5 asks. 688 spares stay free
and 23 clusters whole. The adding of one sink and the rerouting of 41 nets
delayed the clock of the register port's address registers by up to
0.25 ps, which the FF hold margin of 2.0 (+0.04 ps over the goal) could not
absorb, so a fix near a port-input register should expect to pad it. The
delay groups of section 12.3 hold the cells for such pads.
