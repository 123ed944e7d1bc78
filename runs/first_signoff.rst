.. ----------------------------------------------------------------------------
.. first_signoff.rst
.. First routed layouts and whole sign-off run
.. ----------------------------------------------------------------------------

================================================
Runs F1 to F5: first routed layouts and sign-off
================================================

1 Clock tree and hold
=====================

The stock tree put the 24 SRAMs on their own branch and the first trial
needed 10,698 hold cells at the tree stage alone, most of them on macro
inputs and on scan links between clock leaves. Three changes followed, each
from the hold endpoints by kind. The SRAM clock pins now leave the net while
the tree is built, and each SRAM then gets its own BUFx12 on the ungated tree
near the mean register arrival less 30 ps. The scan chains are reordered by
clock leaf inside each run of direct links, which cut links between leaves
from 4,315 to 1,102. Hold repair may use the HB delay cells.

=====  ==================================  ==============  ===========  ===========
Run    Change                              Hold cells      SS setup     FF hold
=====  ==================================  ==============  ===========  ===========
F1     own buffer per SRAM, skew bound     12,521          +62.1 ps     +1.2 ps
F3     scan chains reordered by leaf       10,513          +60.7 ps     +3.1 ps
F4     newer RTL                           9,974           +49.6 ps     +2.0 ps
F5     current RTL (commit 189bfd3)        10,263          +60.3 ps     +4.2 ps
=====  ==================================  ==============  ===========  ===========

Setup and hold are sign-off's, from `--only slack,electrical` on each
layout with extracted parasitics. Hold cells are still about a sixth of the
cells. What is left is mostly inputs with a zero minimum delay
(``l2_fill_data``, ``req_data``) into registers behind clock gates, clocked
35 to 45 ps after the reference pin once derated.

2 Whole sign-off run
====================

The whole run on layout F3 passed lock, placement, size, design, grid,
crossings, lvs, electrical, parasitics, corners, slack, equiv, rtl,
coverage, bench, power, ir, routing and macros. Antenna is not applicable in
ASAP7. Power was about 98 mW on the workload (an estimate, since the macro
powers are the specification's), and the static drop 0.79% on VDD and 0.75%
on VSS.

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
         fail drivers: 16 nets with drivers that can fight: scan_out[0], ...
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 396 of 'Max. vertical width of M6 : 640nm'
         fail rule/V7.M7.EN.1: 44 of 'Min. enclosure of V7 by M7 ...'
   FAIL  gatesim      18 of 20 items passed
         fail synth/test=acquires: ... load id 5f ... has no response after 16000 cycles

The failures and what followed are listed below.

===========  ==========================================  ===================================
Check        Cause                                       Fix or state
===========  ==========================================  ===================================
structure    the scan stitch left each scan output's     removed at stitching (669dc05);
             tie cell and buffer driving the port's      ``drivers`` passed on layout F4
             old net, and 37 inputs are never read       inputs listed with their reason
drc          grid via stacks from M5 to M8 leave narrow  open, in the pending list
             M6 and M7 pads at each M8 crossing
gatesim      the acquires run hung on both netlists in   the run was rewritten to the
             a case that held every tracker entry        specification (a full tracker also
             across an acquire. That form hangs on the   blocks acquires); on layout F5
             RTL too. The bench check of the run had     gatesim passes 20 of 20
             built an earlier form                       (run record of the F3 hang)
clocks       the port-register audit had not finished    stopped after 66 minutes, open
             after 66 minutes                            in the pending list
===========  ==========================================  ===================================

Not run on layout F5 as a whole: drc, lvs, structure, power, ir and clocks.
