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
ASAP7. It runs on one clock, ``clk``, at 909 ps in the functional mode
``func`` and at 10 ns in the scan shift mode ``shift``.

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
``miss_tracker``     ``MISS_ENTRIES`` entries (16, range 8 to 24), line
                     address match, stale and closed marks, two-slot fill
                     buffer, fill responses
``l2_port``          one ordered request queue for reads and stores, link
                     handshake, request and fill credit counts
``notice_unit``      three forward registers, hash and stamp, recent-region
                     filter, 16-entry notice buffer
``region_table``     four region wrappers, two flags per entry in flops,
                     table writer, copy arbitration between writer and walk
``acquire_walk``     epoch counter, walk start, set sweep, region compare,
                     valid clear, full-invalidate flags
``register_port``    register decode, CONTROL, STATUS and event counters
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
0     request register                        request band    west pin              517
1     tag macros (set address)                tag column      register to macro     832
2     hit, way and victim register            beside tags     macro, compare        592
3     data macros of one bank (row, enables)  array           register to macro     832
4     column read register, bank selected     pair channels   macro to register     592
5     crossbar input register                 east band       channel to east band  882
6     crossbar output register                east band       dword multiplexers    882
7     ``rsp_`` output register                east edge       register to register  882
====  ======================================  ==============  ====================  ======

After edge 7 the east output has 472 ps to the pin. Stores and the reserved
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
all control state and must reach the control flops within one cycle (882 ps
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
``func``   909 ps  0            functional paths, scan ports excluded
``shift``  10 ns   1            scan paths and every gate open
=========  ======  ===========  ============================================

Setup is trivial in the ``shift`` mode. Its hold checks between neighbouring
scan flops on different gated branches are the ones that need repair.

8 Timing budgets
================

8.1 Derivation
--------------

The setup budget starts from 909 ps less 27 ps of setup uncertainty. Cells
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
register to register             909 - 27                882
register to macro input          909 - 27 - 50           832
macro output to register, or     909 - 27 - 240 - 50     592
to a macro input
west input (``req_``)            909 - 27 - 365          517
east output (``rsp_``)           909 - 27 - 410          472
north (``l2_``, ``ntc_in_``)     909 - 27 - 500          382
south (``ntc_out_``, ``reg_``,   909 - 27 - 455          427
``rst_n``)
===============================  ======================  ======

The tag read and its four-way compare of 35 bits, including the wire from the
tag column to the hit register, must fit in 592 ps before derate, which is
about 564 ps of path delay at the late derate. 50 ps is kept at the end of
that path for setup at the capture register. Port budgets are held by a
register within a short distance of each pin, with the register's setup
inside the budget.

8.2 Hold
--------

Hold needs 8 ps of uncertainty at the flops and the macros' 50 ps hold at
their inputs, at the fast corner with the early derate on the data
path.

Hold is repaired after the clock tree (by the setup repair, which mends
hold as well), after global routing with a 2 ps margin, and by ECO on the
routed database with a 6 ps margin, with the kit's HB delay cells allowed.
Sign-off extracts each corner on its own and reads hold at FF up to 3 ps
below the flow, which reads one extraction at both corners.
Only the ends that miss the margin are padded. In the ECO the fill is
removed, every routed cell is locked, delay cells go into the gaps, and only
the nets of new or changed cells are routed again. The port budgets count
from the mean register arrival, so each stage reads the constraints again
once the tree's wires have parasitics. The SRAM clocks lead the registers'
mean arrival by 50 ps at SS, which covers part of the macros' hold.

Layout F8 holds 2,226 hold cells, against 10,956 on F7. They are broken
down by cause in ``runs/hold_repair.rst``, where most of the rest are port
inputs into registers clocked after the mean.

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
``flow/layer_use.py`` on the final DEF of run F7, is 15.6% of the M6 tracks,
3.6% of M7 and 7.2% of M5, well below the estimate: the store slices and the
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
9.2, and the routed worst slack of each stage is listed in section 10.1.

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
and the bank is read at edge 3. It must cross the array in one cycle within 832 ps before derate, with its
fan-out to sixteen macros buffered in the four channels. The read-data hop
from edge 4 to edge 5 is the longest wide hop and has 882 ps before derate.

10.1 Routed slack by stage
--------------------------

The worst slack of each stage on the final layout of run F7 is listed
below, as ``make bus_report`` (``flow/bus_report.tcl``) reports it from the
flow's own extraction: setup at SS and hold at FF, in the ``func`` mode,
with the derates and uncertainties of the constraints. A stage runs from the
registers, macro pins or ports of its first station to those of the next.
The bank address and the region copies' address are timed from every start
that reaches the macro pins. Sign-off's worst slack on the same layout is
+62.8 ps for setup and +8.5 ps for hold, so none of these stages is the
block's worst path.

=============================  =======================================  ======  =========  ========
Bus                            Stage                                    Ends    Setup      Hold
                                                                                (ps)       (ps)
=============================  =======================================  ======  =========  ========
store data and mask            port to request register                 576     +135.1     +31.6
store data and mask            request register to station              576     +509.5     +15.7
store data and mask            station to pair channel                  576     +652.6     +17.5
store data and mask            pair channel to macros                   1,024   +295.3     +18.2
fill data                      fill slot to macros                      1,024   +464.2     +13.6
fill response                  fill slot to column read register        512     +628.5     +17.4
read data                      macros to column read register           512     +488.6     +150.9
read data                      column read register to crossbar input   513     +488.4     +16.1
read data                      crossbar input to crossbar output        513     +235.4     +15.7
read data                      crossbar output to response register     512     +694.0     +12.0
read data                      response register to port                512     +329.9     +20.3
lane selects and response tag  request register to crossbar             128     +614.7     +16.7
L2 request                     queue to port                            626     +217.6     +5.5
bank address and enables       to the data macros                       1,056   +164.7     +13.6
walk indices                   tag macros to walk                       570     +113.0     +156.2
walk indices                   to the region copies                     32      +341.5     +19.6
notice forward                 port to first register                   37      +123.5     +28.2
notice forward                 first to second register                 37      +542.0     +29.0
notice forward                 second to third register                 37      +746.0     +13.3
notice forward                 third register to port                   37      +223.3     +17.0
=============================  =======================================  ======  =========  ========

Every stage meets setup and hold. The narrowest are the tag macros' read
into the walk (+113.0 ps) and the store data from the ports (+135.1 ps,
most of which the port budget takes). The bank address crosses the array in
one cycle with +164.7 ps. The repeaters are those that the flow's repair
placed, and their places were not compared with the plan's.

11 Verification and sign-off
============================

11.1 Figures
------------

The self-checking testbench prints the figures below on the RTL and on the
final netlist, and the locked limits bound them under the keys shown.

=========================  ====================================  ============
Figure                     Limit key                             Bound
=========================  ====================================  ============
``load_hit_gbps``          ``bench_load_hit_gbps``               >= 70.0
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
hand-off views: pins, arcs, fast       Liberty, LEF and final netlist    every pin,
below slow                                                               every arc
=====================================  ================================  ==========

The scan shift, four-state reset, netlist latency, hand-off view and
floorplan checks each have a fault in the sign-off configuration (a cut
chain, a state register without reset, a late notice forward, a fast view
taken from the slow corner and a turned macro). The sign-off command plants
each in a copy of the project and requires the check to pass without it and
fail with it.
