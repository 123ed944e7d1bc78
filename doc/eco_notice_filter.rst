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
``NOR2x1`` x3 (filter)     ~\ ``QN``\ (*v*\ :sub:`e`) & ~bit, entries 0 to 2       *v*\ :sub:`e` on the entry's
                                                                                 compare gate (AO33 A1, B1)
``OR2x2`` (filter)         ``QN``\ (*v*\ :sub:`3`) | bit, entry 3                  ~\ *v*\ :sub:`3` on the entry's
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

Ten spares of three clusters are used, as listed below. Cluster 02 lies
13 um west of the register port, cluster 07 beside the filter's valid bits
and 20 um south of its compare gates, and cluster 00 on the way from the
``reg_wdata[2]`` pin.

=======  ==========================================================  =====
Cluster  Spares used                                                 Left
=======  ==========================================================  =====
00       ``hb1xp67_l_0``                                             25
02       ``sdfhx1_l_0``, ``invx2_l_0``, ``ao22x1_l_0``,              21
         ``and2x2_l_0``, ``oa21x2_l_0``
07       ``nor2x1_l_0``, ``nor2x1_l_1``, ``nor2x1_l_2``,               22
         ``or2x2_l_1``
=======  ==========================================================  =====

After the ECO 692 of the 702 spares stay in place, and every cluster but 00,
02 and 07 is whole. No cell is added, removed, moved or resized. If a hold
or slew fix is needed, it takes the ``HB1xp67`` and ``BUFx2`` spares of the
same clusters.

4 Clock and scan
================

The bit's flop joins ``clknet_leaf_117_clk``, the nearest leaf of the
ungated tree in the spare-cell report (9.7 um to its nearest sink, 16 sinks,
331.4 ps late arrival at SS). The leaf also clocks the register port's event
registers ``increments_q``. A 17th sink on its ``BUFx12`` adds one pin and
about 10 um of wire, and the ECO's timing run reports the leaf's arrival and
every path on it again.

The flop is spliced into the chain that holds ``increments_q[24]`` and
``increments_q[26]``, both on the same leaf, 10 um east of the flop. The scan
input of ``increments_q[26]`` is moved to the new flop's ``QN``, and the new
flop's scan input takes ``increments_q[24]``'s ``QN``. The flop's scan enable
joins the net of ``increments_q[26]``. That chain then holds 914 flops and
the others 913, one flop apart, and the chain inverts once more, which the
scan check's expected pattern follows from the netlist.

5 Wires
=======

The nets touched are listed below with their estimated routed length
(Manhattan, from the 2.0 placement). Every other net of 2.0 keeps its
wiring.

=================================================  ======  ==========================
Net                                                Length  Change
=================================================  ======  ==========================
``reg_wdata[2]`` pin to the port buffer (00)       40 um   new load on an unread port
port buffer to the load multiplexer (02)           90 um   new net
write strobe and its inverse                       20 um   new load each
bit (``INVx2``) to the load multiplexer and the    130 um  new net
four filter gates (07)
load multiplexer to reset gate to ``D``            2 um    new nets
inverted reset (``rebuffer3233``)                  16 um   new load
``QN`` of the bit to ``INVx2``, ``OA21x2`` and     12 um   new net
``increments_q[26]`` ``SI``
``increments_q[24]`` ``QN`` to the flop's ``SI``   11 um   load moved
inverted read select, take                         17 um   new load each
``OA21x2`` to the AO32                             23 um   new net
clock leaf, scan enable                            10 um   new load each
four valid bits to their filter gates              5 um    new load each
three valid inverters, valid 3 ``QN``              0 um    loads removed
four filter gates to the compare gates             20 um   new nets
tie nets of clusters 00, 02 and 07                 0 um    loads removed
=================================================  ======  ==========================

That is 33 nets and about 450 um of new wire. The touched nets are routed
again in full, on M2 to M5, with every other wire of the block held as it
is. M6 to M9 and the vias V5 to V8 are unchanged, so a respin of metal needs
the masks of M1 to M5 and V1 to V4 only.

6 Timing
========

The worst slack through each touched pin on 2.0's routed layout F10, from
the sign-off parasitics in the ``func`` mode, is listed below.

============================================  ========  =======  =======
Pin                                           Setup SS  Hold FF  Hold TT
                                              (ps)      (ps)     (ps)
============================================  ========  =======  =======
entry 0 compare gate, valid input             +220.3    +149.7   +201.4
entry 1 compare gate, valid input             +242.7    +132.2   +179.6
entry 2 compare gate, valid input             +255.1    +129.3   +176.3
entry 3 compare gate, valid input             +305.1    +112.9   +155.8
``filter_off_q`` load, write strobe input     +506.1    +59.7    +84.9
read-data AO32, take input                    +676.0    +65.1    +89.7
``read_data_q[2]`` ``D``                      +367.5    +40.8    +59.4
``increments_q[24]`` to ``[26]`` scan link    +780.6    +19.7    +29.9
``reg_wdata[1]`` port buffer, for comparison  +192.1    +32.4    +52.0
============================================  ========  =======  =======

The notice unit's worst path (+53.1 ps, design plan section 12.6) runs
through the region compare and not through the valid bits, which have
+220 ps. The new term from the bit's flop reaches a compare gate about
100 ps later than a valid bit does (130 um of wire and two gates), so those
paths keep about +120 ps. The read path gains one gate on the take input,
which has +676 ps. The new flop's data comes from ``reg_wdata[2]`` through
the port buffer, two gates and 130 um of wire, against 84 um and one gate
for bit 1 (+32.4 ps hold at FF), and its chain link is about 20 um longer
than the link that it splits. Every touched path must meet 6 ps of hold at
SS, TT and FF and setup at SS after the ECO; the final report gives them.

7 Checks
========

The ECO is signed off with its own configuration, whose frozen check starts
from 2.0's final DEF and keeps the base layers, ports, pins, pin order,
outline, the clock tree (the new sink excepted) and the layers M6 to M9.
The equivalence checks compare the ECO netlist with the patched RTL and its
synthesis. The testbench's twelve runs, the notice filter-off run among
them, pass on the patched RTL, its synthesis and the ECO's final netlist, as
do the scan shift of every chain and the four-state reset check.
