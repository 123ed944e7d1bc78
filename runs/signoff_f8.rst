.. ----------------------------------------------------------------------------
.. signoff_f8.rst
.. Whole sign-off run on layout F8
.. ----------------------------------------------------------------------------

================================
Whole sign-off run on layout F8
================================

1 Run
=====

Run W5 was made with ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 79820d9 with an empty build folder. It rebuilt layout F8 from the
committed files to a GDS in 5 minutes, ran the sign-off command and then the
project's own checks and the hand-off views, in 98.5 minutes in all.
The clone's layout equals the working tree's (same DEF apart from its
header). The limits include the frozen outline's goal on ``die_area_um2``
(at most 45,556 um2), and the pending list was empty. The block is one flat
level, so the sign-off command's timing is the flat timing of the whole
block.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  crossings    2 of 2 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 511 s
   PASS  coverage     3 of 3 items passed, 594 s
   PASS  rtl          6 of 6 items passed, 595 s
   PASS  equiv        6 of 6 items passed, 619 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  electrical   13 of 13 items passed, 628 s
   PASS  slack        36 of 36 items passed, 631 s
   PASS  corners      11 of 11 items passed, 631 s
   PASS  macros       15 of 15 items passed, 1085 s
   PASS  bench        13 of 13 items passed, 1091 s
   PASS  routing      6 of 6 items passed, 1335 s
   PASS  gatesim      20 of 20 items passed, 1470 s
   PASS  power        3 of 3 items passed, 1764 s
   PASS  ir           2 of 2 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  mutants      2 of 2 items passed, 2280 s
   PASS  exceptions   3 of 3 items passed, 4125 s
   PASS  clocks       10 of 10 items passed, 4127 s
   PASS  constrained  19 of 19 items passed, 4127 s
   PASS  sdc          20 of 20 items passed, 4133 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 798 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brickwork_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

W5 wrote ``runs/signoff.csv`` (``--record``), whose figures the record check
of later runs compares within 2%.

2 Figures
=========

The figures of W5 are listed below by mode and corner. Setup and hold are
the worst over every path class (registers, inputs, outputs, clock gates).

=====  ======  ==========  ==========  =======  =======
Mode   Corner  Setup       Hold        TNS      DRC
=====  ======  ==========  ==========  =======  =======
func   SS      +36.5 ps    +4.2 ps     0        0
func   TT      +139.7 ps   +6.5 ps     0        0
func   FF      +192.2 ps   +3.2 ps     0        0
shift  SS      +9.119 ns   +4.2 ps     0        0
shift  TT      +9.231 ns   +6.5 ps     0        0
shift  FF      +9.283 ns   +3.2 ps     0        0
=====  ======  ==========  ==========  =======  =======

The worst setup path runs from ``l2_link_ack`` to the L2 port's link state
register, within the north inputs' budget, and the worst hold path from the
request register into the store station (``s0_data[67]`` to
``station_data[67]``). Setup fell from +62.8 ps on F7, because the copied
clock gates spread some registers' clocks and the tree is deeper (section 3
of the hold repair's run record), and hold from +8.5 ps, because hold is no
longer padded beyond the ECO's margin.

The DRC count is of the deck's markers in the 99 of 493 windows that the run
drew, apart from the 13 rules that stock blocks break too, which sign-off
does not judge. DRC does not depend on the mode or corner, and the column
repeats it. The run left 64,235 markers of those rules. Nine more draws on
F8 with ``--only drc`` (``--seed 2`` to ``10``) found no judged marker
either, and the ten draws together took 298 of the 493 windows (60.4%),
counted from the window layouts that each draw left in its folder. Each
further draw added fewer new windows (57 for the second, 5 for the tenth).

The remaining figures are listed below.

==============================  ==========================================  ==========
Figure                          Value                                       Bound
==============================  ==========================================  ==========
static IR drop, VDD             1.01% (7.1 mV, at tag way 3)                3%
static IR drop, VSS             1.15% (8.08 mV, at tag way 1)               3%
power on the workload, TT       157.6 mW, of which 135.0 mW in the macros   recorded
clock insertion, SS             318 ps mean                                 reported
clock skew, SS                  51.5 ps over all registers                  reported
port-register skew, SS          22.3 ps from the mean                       45.5 ps
clock-pin slew                  27.4 ps                                     60 ps
lines and branches covered      100% and 100%                               90%
mutants caught                  29 of 30, 18 of 20 control                  85%, 70%
synthesized cells               46,453                                      96,000
cells, final                    56,695, of which 2,226 hold cells           -
die area                        45,555.5 um2                                45,556
wire length                     712 mm, none above M7                       -
==============================  ==========================================  ==========

The power and IR figures are estimates. The macros have typical timing views
only and no power views, so their power is what their Liberty files and the
specification's macro powers give.

3 Own checks
============

After the sign-off command, ``make signoff`` runs the project's own checks on
the same layout. Their results in W5 are listed below.

=================  =====================================================  ======
Check              Result                                                 State
=================  =====================================================  ======
floorplan check    52.0% on the floorplan, 53.3% after placement          pass
clock report       every port group within 25.7 ps of the mean (SS,       pass
                   west)
bus report         every stage met, narrowest +129.6 ps setup, +6.2 ps    pass
                   hold
bus build          repeaters and layers of the 20 stages                  pass
hold report        2,226 hold cells in 2,008 trees                        pass
reset report       2,164 endpoints of ``rst_n_q``, +153.3 ps setup        pass
layer use          15.7% of the M6 tracks over the data macros            pass
scan shift         16 chains of 912 to 913 flops, 14,607 in all           pass
four-state reset   no control output unknown after reset, RTL and         pass
                   netlist
netlist latency    10 runs: hit 8, visible 0, forward 3, acquire 137,     pass
                   70.41 GB/s
SLVT share         1,295 of 56,695 cells (2.3%), final stage              pass
hand-off views     2,562 pins, 4,952 delay arcs, fast below slow          pass
=================  =====================================================  ======

The port report (``make port_report``) was added after W5 and ran on the
working tree's identical layout (integration notes, section 4.1).

4 Not run or open
=================

The DRC deck ran on sampled windows and not on the whole die. Three mutants
survive, each found not equal to the design by the equivalence tool and
listed in the test plan, section 7. The power and IR drop are
estimates. Nothing else is open, and the pending list is empty.
