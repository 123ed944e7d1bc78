.. ----------------------------------------------------------------------------
.. release_1_0.rst
.. Release run of Brickwork-L1D 1.0
.. ----------------------------------------------------------------------------

==================================
Release run of Brickwork-L1D 1.0
==================================

1 Run
=====

Run R1 checks release 1.0 against the release bars of the sign-off command.
It was made with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 6ef6d5d with an empty build folder, after run W5 had recorded
``runs/signoff.csv`` on the same layout. The run rebuilt layout F8 from the
committed files, ran the sign-off command with nothing open, and then the
project's own checks and the hand-off views, in 95.5 minutes in all.
The clone's layout equals that of W5 (the same DEF apart from its header).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  crossings    2 of 2 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 482 s
   PASS  bench        13 of 13 items passed, 570 s
   PASS  lvs          7 of 7 items passed, 688 s
   PASS  rtl          6 of 6 items passed, 840 s
   PASS  parasitics   3 of 3 items passed, 865 s
   PASS  electrical   13 of 13 items passed, 866 s
   PASS  corners      11 of 11 items passed, 869 s
   PASS  slack        36 of 36 items passed, 871 s
   PASS  power        3 of 3 items passed, 1375 s
   PASS  routing      6 of 6 items passed, 1485 s
   PASS  macros       15 of 15 items passed, 1533 s
   PASS  gatesim      20 of 20 items passed, 1591 s
   PASS  ir           2 of 2 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 2249 s
   PASS  mutants      2 of 2 items passed, 2346 s
   PASS  exceptions   3 of 3 items passed, 4124 s
   PASS  constrained  19 of 19 items passed, 4125 s
   PASS  clocks       10 of 10 items passed, 4125 s
   PASS  sdc          20 of 20 items passed, 4129 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 669 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2 Figures
=========

The figures of R1 are listed below by mode and corner, with the record check
comparing each recorded figure with W5's within 2%.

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

The latency bounds and the load-hit bandwidth were measured by the
testbench on the RTL (sign-off bench) and on the release's final netlist
(``make netlist-latency``), as listed below.

=============================  ==========  ========  =========
Figure                         Bound       RTL       Netlist
=============================  ==========  ========  =========
load-hit bandwidth (GB/s)      >= 70.0     70.41     70.41
hit latency (cycles)           <= 8        8         8
notice visibility (cycles)     <= 6        0         0
notice forward (cycles)        = 3         3         3
acquire completion (cycles)    <= 140      137       137
=============================  ==========  ========  =========

The record check found the 19 recorded figures within 2% of W5's, and the
figures that R1 printed equal W5's, among them
setup +36.5 ps, hold +3.2 ps, 157.6 mW on the workload at TT, 712 mm of
wire and a die of 45,555.5 um2 against the goal of 45,556 um2. The DRC deck
drew the same 99 of the 493 windows as W5 and found no judged marker,
leaving 64,235 markers of the rules that stock blocks break too. The DRC coverage of F8 by
ten draws is given in the record of run W5.

3 Hand-off views
================

``make views`` rebuilt the hand-off views from the release layout in the
clone (GDS, abstract LEF, Liberty for ``func`` and ``shift`` at SS and FF,
netlist, SPEF and the SDC of each mode), and ``make check_views`` passed.
The LEF equals W5's.

.. code-block:: text

   check_views: func: 2562 pins, 4952 delay arcs compared, late clock insertion 318.44 ps slow, 197.14 ps fast
   check_views: shift: 2562 pins, 4952 delay arcs compared, late clock insertion 318.44 ps slow, 197.14 ps fast
   check_views: PASS

The project's own checks passed on the same layout, with the figures of W5:
floorplan check, clock report (every port group within 25.7 ps of the mean),
bus report (narrowest +129.6 ps setup, +6.2 ps hold), bus build, hold report
(2,226 hold cells), reset report, port report (worst +35.9 ps setup at the
north inputs, +5.9 ps hold at the west inputs), layer use, scan shift,
four-state reset and netlist latency.

4 Not run or open
=================

Nothing is open, and the pending list is empty. The weaknesses that stay
listed are the sampled DRC, three surviving mutants that the equivalence
tool found not equal to the design, and the estimated power and IR drop of
macros without power views. The views were not read by a parent design.
