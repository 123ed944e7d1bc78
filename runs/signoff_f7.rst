.. ----------------------------------------------------------------------------
.. signoff_f7.rst
.. Whole sign-off runs on layout F7
.. ----------------------------------------------------------------------------

=================================
Whole sign-off runs on layout F7
=================================

1 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` was run three times, each in a fresh
clone with its own build folder, so that each run rebuilt the block from the
committed files to a GDS and then ran the sign-off command and the
project's own checks. Every clone rebuilt layout F7 to the same DEF as the
working tree.
The block is one flat level, so the sign-off command's timing is the flat
timing of the whole block.

=====  ========  =========================================  =====================
Run    Commit    Pending list                               Verdict
=====  ========  =========================================  =====================
W1     2a19e80   drc and clocks rows from layout F3         FAIL, on the two rows
W2     b87c12d   empty                                      PASS, 28 checks
W4     6555077   empty                                      PASS, 29 checks
=====  ========  =========================================  =====================

W1 failed only because nothing failed under its two pending rows any more.
The rows were removed and W2 passed every check, in 88 minutes of sign-off
after 5 minutes of layout, most of it in the audit of the constraints at the
slow corner (clocks, sdc, constrained and exceptions):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2924 s
         fail pending/*: nothing fails under the pending row brickwork_l1d:drc: remove the row
   FAIL  clocks       10 of 11 items passed, 5882 s
   SIGNOFF FAIL brickwork_l1d (not signed off): 26 passed; failed: drc, clocks;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 2789 s
   PASS  clocks       10 of 10 items passed, 5258 s
   SIGNOFF PASS brickwork_l1d: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

W2 wrote ``runs/signoff.csv`` (``--record``), whose figures the record check
of later runs compares within 2%.

W4 ran on the commit that added the testbench cases of commit b20919c, the
hand-off views and the faults planted for the project's own checks
(run record of the faults of the own checks). It passed every check, the faults included, in
99.5 minutes from the clean checkout to the end of the own checks, and its
``--record`` wrote the same ``runs/signoff.csv`` as W2. A run W3 on the
commit with the hand-off views but before the faults was stopped during
sign-off, since W4 would replace it, and gave no verdict.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 533 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brickwork_l1d: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, record

2 Figures
=========

The figures of W2 are listed below by mode and corner, and W1 and W4 gave
the same. Setup and hold are
the worst over every path class (registers, inputs, outputs, clock gates).

=====  ======  ==========  ==========  =======  =======
Mode   Corner  Setup       Hold        TNS      DRC
=====  ======  ==========  ==========  =======  =======
func   SS      +62.8 ps    +18.4 ps    0        0
func   TT      +148.8 ps   +15.3 ps    0        0
func   FF      +192.4 ps   +8.5 ps     0        0
shift  SS      +9.154 ns   +18.4 ps    0        0
shift  TT      +9.240 ns   +15.3 ps    0        0
shift  FF      +9.283 ns   +8.5 ps     0        0
=====  ======  ==========  ==========  =======  =======

The worst setup path runs from ``l2_fill_valid`` to the enable of a fill
slot's clock gate, and the worst hold path from ``req_data`` into the
request register. The DRC count is of the deck's markers in the 99 of 493
windows that the run drew, apart from the 13 rules that stock blocks break
too (63,917 such markers), which sign-off does not judge. Nine more draws
of 99 windows (``--seed 2`` to ``10``, with ``--only drc`` on the same
layout) found none either. DRC does not depend on the mode or corner, and
the column repeats it.

The ten draws together took 299 of the die's 493 windows (61%), counted
from the window layouts that each draw left in its folder and placed on
the grid of 29 by 17 windows. Each further draw added fewer new windows
(from 58 for the second to 7 for the tenth), because the draw favours
windows with many shapes. The windows that no draw took lie mostly over the
data macros, which hold the grid straps and the M5 to M7 routing over the
array.

The remaining figures are listed below.

==============================  ==========================================  ==========
Figure                          Value                                       Bound
==============================  ==========================================  ==========
static IR drop, VDD             1.01% (7.09 mV, at tag way 3)               3%
static IR drop, VSS             1.15% (8.07 mV, at tag way 1)               3%
power on the workload, TT       157.8 mW, of which 135.0 mW in the macros   recorded
clock insertion, SS             277 ps mean                                 reported
port-register skew, SS          19.8 ps from the mean                       45.5 ps
clock-pin slew, TT              24.2 ps                                     60 ps
lines and branches covered      100% and 100%                               90%
mutants caught                  27 of 30, 16 of 20 control (W2); 29 of 30,  85%, 70%
                                17 of 20 (W4)
synthesized cells               46,453                                      96,000
wire length                     707 mm, none above M7                       -
==============================  ==========================================  ==========

The power and IR figures are estimates. The macros have typical timing views
only and no power views, so their power is what their Liberty files and the
specification's macro powers give. The drop is fed over the 26 supply pin
shapes on M9 of each rail. The earlier figure of about 98 mW on layout F3
came from an older run whose breakdown was not kept, and the two were not
compared.

3 Own checks
============

After the sign-off command, ``make signoff`` runs the project's own checks on
the same layout. Their results in W2 are listed below. W4 and the working
tree gave the same, and W4 also ran the check of the hand-off views.

=================  =====================================================  ======
Check              Result                                                 State
=================  =====================================================  ======
floorplan check    52.0% on the floorplan, 53.3% after placement          pass
clock report       every port group within 21.2 ps of the mean (SS)       pass
bus report         every stage met, narrowest +113.0 ps setup, +5.5 ps    pass
                   hold
layer use          15.6% of the M6 tracks over the data macros            pass
scan shift         16 chains of 912 to 913 flops, 14,607 in all           pass
four-state reset   no control output unknown after reset, RTL and         pass
                   netlist
netlist latency    10 runs: hit 8, visible 0, forward 3, acquire 137,     pass
                   70.41 GB/s
SLVT share         808 of 65,281 cells (1.2%), final stage                pass
hand-off views     2,562 pins, 4,952 delay arcs, fast below slow (W4)     pass
=================  =====================================================  ======

4 Not run or open
=================

The DRC deck ran on sampled windows, ten draws that together took 299 of
the 493 windows, and not on the whole die. Seven mutants survived W1
(three of 30 and four of 20).
They led to the cases of commit b20919c, which catch three of them, and a
run of the function checks on that commit (design, bench, coverage,
mutants, gatesim on the F7 netlists) passed with 29 of 30 and 17 of 20
mutants caught, as did W4. The other four are listed with the reasons in
the testbench plan. W2 ran on the commit before these cases.
