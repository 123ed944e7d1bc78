.. ----------------------------------------------------------------------------
.. eco_notice_filter.rst
.. Release 2.1 notice filter-off ECO plan
.. ----------------------------------------------------------------------------

===============================================
Brickwork-L1D release 2.1 notice filter-off ECO
===============================================

1 Change
========

Release 2.1 adds bit 2 of ``CONTROL``, notice filter off. While it is set,
the recent-region filter of notices drops no notice, so every recorded notice
reaches the notice buffer and the table writer, and ``NOTICES_FILTERED`` does
not count. The filter keeps remembering the notices that it passes, and an
accepted acquire still empties it. Reset clears the bit and the block never
clears it. The edge rules are given in the interface specification, section
9.4.

The change is a metal-only ECO on the routed layout of release 2.0 (commit
13e9d9e, layout F10). Every cell of 2.0 keeps its master and place, so the
base layers are unchanged and the change needs new metal and via masks only.
The released RTL, testbench, constraints and layout scripts stay as they
are. The function lies beside them as patches to copies (``eco/rtl.patch``,
``eco/tb.patch``) and the layout change as a scripted stage on 2.0's routed
database.

2 Logic
=======

The RTL change is listed below.

======================================  ===============================================
Item                                    Change
======================================  ===============================================
``notice_filter_off_q``                 new register in ``register_port``, 0 at reset,
                                        loaded from ``reg_wdata[2]`` by a write to
                                        ``CONTROL``
``reg_rdata`` bit 2 for ``CONTROL``     ``notice_filter_off_q``
``notice_unit`` drop condition          ``incoming & ~acquire_accept &``
                                        ``~notice_filter_off & (|filter_hit)``
======================================  ===============================================

The gates use nets of the 2.0 netlist, found by the script from their
drivers and loads (section 6). Every scan flop holds its value inverted on
``QN``, which the mapping below uses. *wc* is the ``CONTROL`` write strobe,
*rn* the inverted reset, *sel* the inverted ``CONTROL`` read select, *take*
the take register and *v*\ :sub:`e` the filter entry valid bits.

=========================  ====================================================  ================================
Spare                      Function                                              Replaces on its loads
=========================  ====================================================  ================================
``SDFHx1`` (bit)           ``QN`` = ~bit, ``D`` from the reset gate              new register
``INVx2`` (bit)            bit = ~``QN``                                         none
``AO22x1`` (load)          ~\ *wc* & bit | *wc* & ``reg_wdata[2]``               none
``AND2x2`` LVT (reset)     load & *rn*                                           none
``OA21x2`` (read)          (``QN`` | *sel*) & *take*                             *take* on the read-data
                                                                                 multiplexer's AO32 for bit 2
``HB1xp67`` (port)         ``reg_wdata[2]`` input buffer                         none
``NOR2x1`` x3 (filter)     ~\ ``QN``\ (*v*\ :sub:`e`) & ~bit, entries 0 to 2     *v*\ :sub:`e` on the entry's
                                                                                 compare gate (AO33 A1, B1)
``OR2x2`` (filter)         ``QN``\ (*v*\ :sub:`3`) | bit, entry 3                ~\ *v*\ :sub:`3` on the entry's
                                                                                 compare gate (AO221 C)
=========================  ====================================================  ================================

The qualifier is made on the valid bits where they enter the compare of each
entry, so every hit of the filter is 0 while the bit is set, as the RTL's
qualifier on the drop makes it. The valid bits' own next-state logic keeps
the ungated bits, so the filter still shifts in every notice that it
passes. The read-data multiplexer loads ``read_data_q[2]`` with the inverse of
its AO32 output at a take; a take with bit 2 set and ``CONTROL`` selected
forces the AO32's take term to 0, so bit 2 reads 1, and every other read is
unchanged. The load multiplexer and the reset gate repeat the logic of
``filter_off_q`` (bit 1), and use its strobe, its inverse and its reset net.

3 Spares
========

Fourteen spares of four clusters are used, as listed below: ten for the
function and four ``HB1xp67`` hold pads (section 6). Cluster 02 lies 13 um
west of the register port, cluster 07 beside the filter's valid bits and
20 um south of its compare gates, cluster 00 on the way from the
``reg_wdata[2]`` pin and cluster 03 beside ``u_request_control.s0_data``.

=======  ==========================================================  =====
Cluster  Spares used                                                 Left
=======  ==========================================================  =====
00       ``hb1xp67_l_0`` (port buffer)                               25
02       ``sdfhx1_l_0``, ``invx2_l_0``, ``ao22x1_l_0``,              19
         ``and2x2_l_0``, ``oa21x2_l_0``, ``hb1xp67_l_0`` and
         ``hb1xp67_l_1`` (pads of ``address_q[8]`` and ``[4]``)
03       ``hb1xp67_l_1`` (pad of ``address_q[1]``), ``hb1xp67_l_0``  24
         (pad of ``s0_data[325]``)
07       ``nor2x1_l_0``, ``nor2x1_l_1``, ``nor2x1_l_2``,               22
         ``or2x2_l_1``
=======  ==========================================================  =====

After the ECO 688 of the 702 spares are free, and 23 of the 27 clusters are
whole. No cell is added, removed, moved or resized.

4 Clock and scan
================

The bit's flop joins ``clknet_leaf_117_clk``, the nearest leaf of the
ungated tree in the spare-cell report (9.7 um to its nearest sink, 16 sinks,
331.4 ps late arrival at SS). The leaf also clocks the register port's event
registers ``increments_q``. A 17th sink on its ``BUFx12`` adds one pin and
about 10 um of wire, and the ECO's timing run reports the leaf's arrival and
every path on it again.

The flop is spliced into the chain that holds ``increments_q[24]`` and
``increments_q[26]``, both on the same leaf, 10 um east of the flop. The
script takes the pair from the netlist: the scan input that
``increments_q[24]``'s ``QN`` drives must be that of ``increments_q[26]``.
``increments_q[26]`` holds a constant 0 in the RTL, but synthesis keeps it as
a scan flop, and it only passes the chain on. The scan
input of ``increments_q[26]`` is moved to the new flop's ``QN``, and the new
flop's scan input takes ``increments_q[24]``'s ``QN``. The flop's scan enable
joins the net of ``increments_q[26]``. That chain then holds 914 flops and
the others 913, one flop apart, and the chain inverts once more, which the
scan check's expected pattern follows from the netlist. The two new links
are timed in the ``shift`` mode too (section 6).

5 Wires
=======

Every net whose pins change is routed again in full, since the router
cannot extend a wire that it holds. The 41 touched nets are listed below by
group with their routed length on 2.0 and after the ECO (``eco/wires.py`` on
the ECO build of run W9). Every other net of 2.0 keeps its wiring exactly.

================================================  ======  ======  ===========================
Nets                                              2.0     2.1     Change
                                                  (um)    (um)
================================================  ======  ======  ===========================
``reg_wdata[2]`` pin to the port buffer (00)      0       41.3    new load on an unread port
port buffer to the load multiplexer (02)          0       90.7    new net
bit (``INVx2``) to the load multiplexer and the   0       131.1   new net
four filter gates (07)
load multiplexer, reset gate, ``QN``, read term   0       37.6    new nets
four filter gates to the compare gates            0       92.6    new nets
four hold pads to their registers                 0       83.9    new nets
write strobe and its inverse                      2.7     42.4    new load each
inverted reset (``net3233``), take (``net1233``)  91.4    130.0   new load each, take moved
inverted read select (``_029011_``)               45.2    63.1    new load
clock leaf ``clknet_leaf_117_clk``                22.9    32.4    17th sink
scan enable ``scan_en_net_0_455470``              27.6    38.8    new load
``increments_q[24]`` ``QN`` (``_014140_``)        2.4     12.6    scan input moved
four valid bits' ``QN``                           32.6    35.7    new load each, one removed
three valid inverters                             62.7    10.0    compare loads removed
four padded registers' data nets                  123.7   197.2   pad inserted
seven tie nets of clusters 00, 02, 03 and 07      49.6    43.4    loads removed
total                                             460.9   1,083
================================================  ======  ======  ===========================

The new nets are routed on M2 to M7 as the rest of the block, clocks on M4
to M7. Wires and vias change on M1 to M7 and V1 to V6, because the touched
nets leave some of their old wires on M6 and M7 and some new ones reach
them. M8, M9, V7 and V8 carry only the grid and are unchanged, so a respin
of metal needs the masks of M1 to M7 and V1 to V6.

6 Timing
========

The worst slack through each touched pin on 2.0's routed layout F10, from
the sign-off parasitics in the ``func`` mode, is listed below with the leaf
arrivals that decide hold at the bit's flop.

============================================  ========  =======  =======  =======
Pin                                           Setup SS  Hold FF  Hold TT  Hold SS
                                              (ps)      (ps)     (ps)     (ps)
============================================  ========  =======  =======  =======
entry 0 compare gate, valid input             +220.3    +149.7   +201.4   +291.0
entry 1 compare gate, valid input             +242.7    +132.2   +179.6   +262.1
entry 2 compare gate, valid input             +255.1    +129.3   +176.3   +256.1
entry 3 compare gate, valid input             +305.1    +112.9   +155.8   +230.6
``filter_off_q`` load, write strobe input     +506.1    +59.7    +84.9    +127.4
read-data AO32, take input                    +676.0    +65.1    +89.7    +131.6
``read_data_q[2]`` ``D``                      +367.5    +40.8    +59.4    +89.5
``increments_q[24]`` to ``[26]`` scan link    +780.6    +19.7    +29.9    +46.7
``reg_wdata[1]`` port buffer, for comparison  +192.1    +32.4    +52.0    +83.0
============================================  ========  =======  =======  =======

The notice unit's worst path (+53.1 ps, design plan section 12.6) runs
through the region compare and not through the valid bits, which have
+220 ps. The new term from the bit's flop reaches a compare gate about
100 ps later than a valid bit does (130 um of wire and two gates), so those
paths keep about +120 ps. The read path gains one gate on the take input,
which has +676 ps. The new flop's data comes from ``reg_wdata[2]`` through
the port buffer, two gates and 130 um of wire, against 84 um and two gates
for bit 1, whose flop sits on ``clknet_leaf_115_clk``. The scan links are timed in
the ``shift`` mode as well as in ``func``.

Every touched path must meet 6 ps of hold at SS, TT and FF in both modes and
setup at SS after the ECO. A 17th sink on ``clknet_leaf_117_clk`` and the
rerouted nets of the register port delayed the clock of four port-input
registers by up to 0.25 ps, and left them 0.1 to 0.25 ps under 6 ps at FF
in the first ECO round (``address_q[8]`` +5.91, ``s0_data[325]`` +5.94,
``address_q[4]`` +6.00, ``address_q[1]`` +6.03 ps, against +6.09 to +6.24 on
2.0). Each gets an ``HB1xp67`` spare at ``D`` as a hold pad, which costs the
``address_q`` inputs up to 103 ps of their setup room (+134.5 to +31.5 ps on
``address_q[1]``, whose pad lies 31 um away). The final report and the
touched-path report of the ECO give the figures after it.

7 Checks
========

The ECO is signed off with its own configuration, whose frozen check starts
from 2.0's final DEF and keeps the base layers, ports, pins, pin order,
outline, the clock tree (the new sink excepted) and the layers V7, M8, V8
and M9. Its goals hold the added, removed, moved and resized cells at 0 and
the rerouted nets at 41.
The equivalence checks compare the ECO netlist with the patched RTL and its
synthesis. The testbench's twelve runs, the notice filter-off run among
them, pass on the patched RTL, its synthesis and the ECO's final netlist, as
do the scan shift of every chain and the four-state reset check. The
notice filter-off run covers reset alone in traffic with the bit set, a
write of the bit in the first cycle after reset, writes loaded one edge
before, at and after the sampling edge of a notice that the filter would
drop, in both directions, writes during a walk, and the bounds measured
with the bit set under repeated regions.
