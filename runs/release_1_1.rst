.. ----------------------------------------------------------------------------
.. release_1_1.rst
.. Release run of Brickwork-L1D 1.1
.. ----------------------------------------------------------------------------

==================================
Release run of Brickwork-L1D 1.1
==================================

1 Run
=====

Run R2 checks release 1.1 against the release bars of the sign-off command.
It was made with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit e0a555a with an empty build folder, after run W6 had recorded the
ECO configuration's rows of ``runs/signoff.csv``. The run rebuilt the
release 1.0 layout from the frozen scripts, applied the patches and the ECO,
built the hand-off views, ran the sign-off command on the ECO configuration
with nothing open, and then the project's own checks on the ECO layout, in
81.4 minutes in all. The rebuilt release DEF equals that of R1, and the ECO
DEF, netlist and LEF equal those of W6.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  frozen       9 of 9 items passed, 337 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        36 of 36 items passed, 355 s
   PASS  corners      11 of 11 items passed, 356 s
   PASS  crossings    2 of 2 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 529 s
   PASS  bench        14 of 14 items passed, 1175 s
   PASS  power        3 of 3 items passed, 1183 s
   PASS  routing      6 of 6 items passed, 1396 s
   PASS  macros       15 of 15 items passed, 1396 s
   PASS  rtl          6 of 6 items passed, 1427 s
   PASS  gatesim      22 of 22 items passed, 1581 s
   PASS  ir           2 of 2 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  mutants      2 of 2 items passed, 2138 s
   PASS  exceptions   3 of 3 items passed, 3219 s
   PASS  clocks       10 of 10 items passed, 3220 s
   PASS  constrained  19 of 19 items passed, 3220 s
   PASS  sdc          20 of 20 items passed, 3223 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 595 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d_eco: 31 passed; not applicable: antenna, rebuilt, levels

An earlier start of R2 on commit 33017b9 stopped at the design check,
because ``make signoff`` built the ECO's layout but not its patched sources
and their synthesis, which the sign-off command reads and which the working
tree of W6 already held. ``make eco`` now makes them (commit e0a555a), and
R2 was started again from a new clone.

2 Figures
=========

The figures of R2 are listed below by mode and corner, with the record check
finding all 19 recorded figures equal to W6's (slack in ps, shift setup in
ns).

=====  ======  ==========  ==========  =======  =======
Mode   Corner  Setup       Hold        TNS      DRC
=====  ======  ==========  ==========  =======  =======
func   SS      +36.5 ps    +10.3 ps    0        0
func   TT      +139.5 ps   +8.3 ps     0        0
func   FF      +191.7 ps   +6.05 ps    0        0
shift  SS      +9.119 ns   +10.3 ps    0        0
shift  TT      +9.231 ns   +8.3 ps     0        0
shift  FF      +9.283 ns   +6.05 ps    0        0
=====  ======  ==========  ==========  =======  =======

The frozen check against the rebuilt release layout gave 102 cells added,
none removed, resized or moved, and 209 nets rerouted. The goals held
``cells_moved`` at 0, ``hold_slack_ns`` at 0.006049 against 0.006 and the
die at 45,555.5 um2. Power on the workload was 157.6 mW at TT (135.0 mW of
it the macros' estimate), IR drop 1.01% on VDD and 1.15% on VSS, and
port-register skew 22.3 ps. The DRC deck found no judged marker in its 99
windows, leaving 64,231 markers of the rules that stock blocks break too.

The latency bounds and the load-hit bandwidth were measured by the patched
testbench on the patched RTL (sign-off bench) and on the ECO's final netlist
(``make eco_checks``), with all 11 runs, the filter-off run included,
passing on both.

=============================  ==========  ========  =========
Figure                         Bound       RTL       Netlist
=============================  ==========  ========  =========
load-hit bandwidth (GB/s)      >= 70.0     70.41     70.41
hit latency (cycles)           <= 8        8         8
notice visibility (cycles)     <= 6        0         0
notice forward (cycles)        = 3         3         3
acquire completion (cycles)    <= 140      137       137
=============================  ==========  ========  =========

3 Own checks and views
======================

The project's own checks passed on the ECO layout: floorplan check (chains
of 912 to 914 flops, the spread of two allowed), clock report (every port
group within 22.2 ps of the mean at SS), bus report (narrowest +128.9 ps
setup, +6.2 ps hold), bus build, hold report (2,321 hold cells), reset
report, port report (worst +36.3 ps setup at the north inputs, +6.1 ps hold
at the west inputs), layer use, scan shift through all 16 chains, four-state
reset on the patched RTL and the ECO netlist, and netlist latency. ``make
eco_views`` rebuilt the views and their check passed.

.. code-block:: text

   check_views: func: 2562 pins, 4952 delay arcs compared, late clock insertion 325.46 ps slow, 203.25 ps fast
   check_views: PASS
   netlist-latency: PASS 11 runs on build/eco/8_final.v; hit 8, visible 0, forward 3, acquire 137, load_hit_gbps 70.41

4 Not run or open
=================

Nothing is open, and the pending list is empty. The equivalence tool's own
check of the routed ECO netlist is not part of the run, because it was left
undecided in five settings (tools notes, section 3); the sign-off command's
``equiv`` and ``rtl`` checks prove the netlist. The weaknesses that stay
listed are the sampled DRC, three surviving mutants that the equivalence
tool found not equal to the design, and the estimated power and IR drop of
macros without power views. The views were not read by a parent design.
