.. ----------------------------------------------------------------------------
.. release_3_0.rst
.. The 1.2 GHz grade of Brickwork-L1D as release 3.0
.. ----------------------------------------------------------------------------

=========================================
Release 3.0, the 1.2 GHz grade
=========================================

1 Sources
=========

Release 3.0 is laid out again from the RTL of release 2.0 with release
2.1's patch applied, so that ``register_port`` holds CONTROL bits 0 to 2,
and the testbench is the locked one with the twelve runs of 2.1 (commit
409e692). The ECO stage of 2.1 and its sign-off configuration left the
project and stay at commit c2b33c1. The limits of both grades are locked,
and ``signoff/brickwork_l1d_1200mhz.toml`` signs off the grade with its own
design file at 833 ps, while ``signoff/brickwork_l1d.toml`` signs off the
same layout at 909 ps. ``constraints/func.sdc`` takes its period from
``clock_period_ps``, which each configuration sets, and the flow builds at
833 ps. CI on that commit (``.ci/run`` in a clean clone, empty HOME) passed
in 6.2 minutes, with the bench of both grades at 70.41 and 76.83 GB/s.

No RTL was changed for timing. The credit split of the timing plan, section
3.2, stayed in reserve, because no class failed on the trials or on F12.

2 Timing at 833 ps
==================

2.1 Release 2.1 at the grade's period
-------------------------------------

Run G1 timed layout F11, release 2.1's final layout, at 833 ps on its
sign-off extraction with ``make timing_classes``. 29 ends fail in nine
classes, with a worst slack of -44.5 ps and a total of -368.3 ps in
``func`` at SS. The timing plan (the Brickwork-L1D 1.2 GHz timing plan)
gives each class's cause and fix, and its review found four minor faults
(rows T1 to T4 of the review table), which were fixed before F12.

2.2 Trials
----------

Four trial layouts judged the fixes before the final layout. Each ran the
whole flow from synthesis, which takes about six minutes, and was judged on
the final report on sign-off's extraction.

======  ==========================================  ========  ========  ======
Run     Change                                      Setup SS  Hold FF   Cells
                                                    (ps)      (ps)
======  ==========================================  ========  ========  ======
G2      flow of 2.0 at 833 ps, hold to 6 ps         +25.0     +6.1      57,538
G3      hold to 10 ps at every corner               +24.3     +10.0     58,340
G4      port buffers held during hold padding       +17.2     +10.0     58,685
F12     spares by logic density, near ungated       +15.4     +10.0     59,529
        registers, with delay groups
======  ==========================================  ========  ========  ======

G2 closed 833 ps with no other change. Synthesis at 833 ps mapped the deep
cones again with SLVT where they needed it (4.7% of the synthesized cells,
against 1.1% of release 2.1's layout), and the respin removed the hold pad
of 2.1's ECO. G3's worst class, ``l2_fill_data`` into the fill buffer,
spent 210 of 216 ps in delay cells: hold repair had turned 573 input port
buffers into delay cells. G4 held the port buffers while delay cells padded
hold, which took ``l2_fill_data`` from +24.3 to +48.1 ps and the notice
inputs from +53.0 to +75.5 ps. Its worst end moved to the enable of a fill
slot's clock gate (+17.2 ps), whose clock arrives about 130 ps before the
port budgets' reference and whose gate cell has 45 to 70 ps of setup.

F12 adds the spare cells of the design plan, section 12. Its hold rounds
added 2,071 cells, against 1,524 in G4. No port buffer of F12 is a delay
cell (1,800 of 2,492 were on G3), yet ``l2_fill_data`` is back at +18.0 ps
with three hold pads on its worst path (180 ps at SS). Those pads are more
than the routed layout needs: the path's register reads +65.3 ps of hold
at FF behind 87 ps of pads there, and 388 of the 512 bits read over 20 ps
of hold at FF on every register that they reach. A pass that takes out the
pads whose ends keep the margin without them would give this time back,
and was not written for this release. The difference lies in where
placement put the port registers and their pads, which shifted with the new
sites. Every class meets 833 ps, and the tightest four are north inputs
between +15.4 and +19.2 ps.

2.3 Classes on F12
------------------

The failing classes of F11 and the plan's named classes on F12 are listed
below, from ``make timing_classes`` at 833 ps.

==============================  ==========  ==========  ========  ======
Class                           F11 (ps)    F12 (ps)    Levels    SLVT
==============================  ==========  ==========  ========  ======
``reg_req`` to register port    -44.5       +38.7       6         1
``l2_link_ack`` to L2 port      -27.2       +16.9       10        9
Register port to itself         -24.2       +85.8       19        8
Notice unit to itself           -22.9       +36.3       20        19
``l2_fill_valid`` to miss       -15.6       +15.4       3         3
tracker
``req_mask`` to request         -9.1        +63.3       9         8
control
Request control to L2 port      -2.2        +53.9       16        15
``l2_fill_valid`` to a gate     -1.0        +19.2       2         2
copy
``req_valid`` to request        -0.5        +87.6       11        10
control
``l2_fill_data`` to miss        +40.5       +18.0       4         0
tracker
``ntc_in_region`` to notice     +95.5       +88.9       2         0
unit
Tag read into the walk          +85.2       +65.4       13        4
Notice unit to region copies    +19.5       +66.8       14        11
Walk to region copies           +156.7      +242.9      7         1
==============================  ==========  ==========  ========  ======

At 909 ps the worst class on F12 is +91.4 ps.

3 Layout F12
============

Layout F12 is what ``make final`` builds from commit 5f9e766 on: the flow
at 833 ps with the port buffers held during hold padding, hold padded to
10 ps at SS, TT and FF in both modes on sign-off's extraction, and the
spare cells of the design plan, section 12. Those are 22 clusters sited at
the density-weighted centres of the regions that hold logic, each with its
two flops within 20 um of an ungated register where one lies within reach,
and 71 groups of two delay cells beside the port registers, each port
register within 8.5 um of one. Five clusters, in the crossbar band and two
corners, hold gates only, because no ungated register lies within their
reach. Built twice, the flow gave the same layout.

Stage stamps now read a SPEF without its ``*DATE`` line, and the extraction,
GDS and picture stages are stamped by content, so a fresh checkout reruns
nothing that it already built.

4 Runs W10
==========

Run W10 signed off F12 with both configurations, ``--record`` (``signoff run
signoff/brickwork_l1d_1200mhz.toml`` and ``signoff/brickwork_l1d.toml``, 8
and 6 jobs). Both ended in SIGNOFF PASS with 30 checks, the lock, frozen
check against release 2.1's pins, goals and six planted faults included.
The lines that judge the grade are these, from the 1.2 GHz run:

.. code-block:: text

   setup/func/SS        0.013537 ns (at least 0), l2_fill_valid to u_miss_tracker.fill_slot[0].data_gate.gate/ENA
   hold/func/FF         0.009707 ns (at least 0), u_miss_tracker.fill_slot[1].data_q[257]$_DFF_P_/QN to u_data_array.column[4].bank[0].memory.macro/wd_in[1]
   port_skew/func/SS    0.020006 ns (at most 0.04165), 0 of 3150 port registers over
   drop/VDD             1.1054 % (at most 3)
   drop/VSS             1.2619 % (at most 3)
   power total          172.5 mW on the run test=workload, mode func, corner TT
   power period/clk     the workload test=workload runs clk at 0.833 ns, and the mode func signs it off at 0.833 ns
   frozen               ports, pins, pin_order, outline: 0 changes
   SIGNOFF PASS brickwork_l1d_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off reads hold at FF as +9.71 ps at a data macro's write data, where
the flow's final report reads +10.0 ps. The goal of 6 ps is met, and the
room left for later metal-only changes is 3.7 ps on sign-off's reading, not
the 4 ps that the plan states.

The 1.1 GHz run read setup at SS as +89.5 ps on the same path, hold as in
the 1.2 GHz run, 70.41 GB/s on the bench at 909 ps, 157.8 mW and a drop of
1.01% on VDD and 1.16% on VSS.

5 Figures beside release 2.1
============================

The figures of F12 in W10 are set beside those of release 2.1's layout F11
in its release run R4 below. Hold cells are counted by ``make
hold_report`` and F11's is release 2.0's count, to which 2.1 added four
pads.

==============================  ======================  ======================
Figure                          F11 (release 2.1, R4)   F12 (release 3.0, W10)
==============================  ======================  ======================
Setup at SS, 909 ps             +29.2 ps                +89.5 ps
Setup at SS, 833 ps             -44.5 ps (run G1)       +13.5 ps
Hold at SS, TT and FF           +9.5, +8.8, +6.05 ps    +16.0, +14.2, +9.71 ps
Cells in the final layout       57,375                  59,529
Cells synthesized               46,477                  46,432
Hold cells                      2,915                   4,873
Spare cells                     702 and 81 ties, 14     704 and 132 ties, none
                                used                    used
SLVT share                      1.1%                    5.7%
Cell area                       9,665.3 um2             9,867.3 um2
Power at TT, 909 ps             157.7 mW                157.8 mW
Power at TT, 833 ps             -                       172.5 mW
Static IR drop, VDD and VSS,    1.01%, 1.15%            1.01%, 1.16%
909 ps
Static IR drop, VDD and VSS,    -                       1.11%, 1.26%
833 ps
Clock insertion, SS late        334.94 ps (2.0 views)   355.99 ps
Port-register skew              22.5 ps                 20.0 ps
Wire length                     712,380 um              706,638 um
==============================  ======================  ======================

The hold cells grew by 1,958, most of them on port inputs into gated
registers (2,227 against 1,875 on G3) and on shift links (1,269), because
every end is padded to 10 ps at every corner and the inputs' least delay
is 0. The SLVT share stays well under the plan's 10%.

6 Own checks
============

The project's own checks ran on F12 at commit 0bf1ab6 and passed. Their
results are listed below.

===============================  =============================================
Check                            Result on F12
===============================  =============================================
final report                     setup +15.4 ps at SS, hold at least +10.0
                                 ps at every corner of both modes, no slew
                                 or capacitance violation
timing classes                   every class met at 833 ps, worst +15.4 ps;
                                 +91.4 ps at 909 ps
floorplan check (routed)         all targets met; 71 of 71 delay groups
                                 whole, port registers within 8.5 um of a
                                 delay cell
clock report                     every port group within 20.0 ps of the
                                 mean, against 41.7 ps
port report                      every group met; north inputs +15.4 ps
bus report                       every stage met
scan shift                       16 chains of 913 to 914 flops, 14,609 flops
four-state reset                 pass on the RTL and the final netlist
netlist latency, 833 ps          12 runs pass on the synthesized and the
                                 final netlist; hit 8, visible 0, forward
                                 3, acquire 137, 76.83 GB/s
views and their check            pass; 2,562 pins equal to release 2.1's
equivalence tool, final          pass in 19 s, 157 gate copies folded
netlist
===============================  =============================================

7 Not checked
=============

The DRC deck ran on 99 of the die's 493 windows in each W10 run. Power and
IR drop rest on the macro estimates of the limits. The views were not read
by a parent design. The equivalence tool's proof of the routed netlist
assumes that the copies of a clock gate power up alike.

8 Release run R5
================

Release 3.0 is commit 14a1482. Run R5 was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of that commit beside the
project, with an empty build folder, at the default of 8 threads and 8
jobs. It rebuilt the flow from synthesis, the views, both sign-off runs and
the project's own checks in 4,115 s (68.6 minutes) and ended with exit 0.
Its ``6_final.def``, ``6_final.v`` and ``1_synth.v`` equal those of W10.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d_1200mhz: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brickwork_l1d: 31 passed; not applicable: antenna, rebuilt, levels
   scan-shift: PASS 16 chains of 913 to 914 flops, 14609 in all, 784 bits each
   netlist-latency: PASS 12 runs on build/flow/6_final.v at 0.833 ns; hit 8, visible 0, forward 3, acquire 137, load_hit_gbps 76.83
   netlist-latency: PASS 12 runs on build/flow/1_synth.v at 0.833 ns; hit 8, visible 0, forward 3, acquire 137, load_hit_gbps 76.83
   check_views: PASS

Every figure of both configurations equals W10's, as the record checks
show, and the final report, the floorplan, clock, port and bus reports, the
four-state reset check and the equivalence tool on the final netlist passed
as on W10.

9 Rebuild W11
=============

Run W11 rebuilt layout F12 at commit 0f55c04 (documents only changed since
14a1482) in an empty build folder with ``make signoff`` at 8 threads and
8 jobs, under sign-off 1.6d, in 83 minutes beside other work. Both
configurations ended in SIGNOFF PASS with 31 checks, and each record check
found every figure equal to W10's. The project's own checks, the views
check and the equivalence tool on the final netlist passed as in R5. The
same commit passed continuous integration (``.ci/run`` from a clean clone,
4 threads and 4 jobs) in 7.7 minutes with "test: 6 passed, 0 failed".
W11 also repeated the trial of the views without port drivers
("Hand-off views of layouts F7 and F12", section 3): the Liberty views did
not change.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d_1200mhz: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d: 31 passed; not applicable: antenna, rebuilt, levels
   check_views: PASS
