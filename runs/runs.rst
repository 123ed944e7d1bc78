.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

====================
Brickwork-L1D runs
====================

1 Runs
======

Every run that decided something is listed below, failed ones too. Times are
in ps at the slow corner with the 5% derate and 27 ps of setup uncertainty.
Before the clock tree the clock is ideal. Utilization counts cells, taps and
macros over the core, as the floorplan check reports it. A dash marks a
figure that the stage does not give or that was not kept.

====  ===========  ============================  =========  ======  =====  =====  ========  ===  =====================
Run   RTL          Change                        Stage      WNS     TNS    Hold   Overflow  DRC  Area
====  ===========  ============================  =========  ======  =====  =====  ========  ===  =====================
P1    44f7d3a      first full RTL, 16 entries    placement  +85.3   0      -0.2   -         -    53.4% of 42,516 um2
P2    4dc5ca2      24 entries, 16-entry outline  placement  -       -      -      -         -    54.8% of 42,516 um2
P3    4dc5ca2      outline derived at 24         placement  +97.2   0      -1.0   -         -    53.3% of 43,653 um2
F1    4dc5ca2      designed tree, first route    routed     +62.1   0      +1.2   0         -    -
F3    1f89568      scan reordered by leaf        sign-off   +60.7   0      +3.1   0         440  -
F4    4f8d6bf      newer RTL                     routed     +49.6   0      +2.0   0         -    56% of 43,653 um2
F5    189bfd3      current RTL                   routed     +60.3   0      +4.2   0         -    -
F6    4f8d6bf      M6 and M7 grid straps         routed     +56.4   0      -13.4  0         -    56% of 43,653 um2
F7    4f8d6bf      routed port budgets, hold     sign-off   +62.8   0      +8.5   0         0    56% of 43,653 um2
                   ECO
F8    4f8d6bf      hold repair at its cause      sign-off   +36.5   0      +3.2   0         0    55% of 43,653 um2
E1    4f8d6bf and  filter-off ECO on F8: seven   routed     +37.0   0      +0.3   0         0    55% of 43,653 um2
      ECO patch    cells, 17 nets
E2    4f8d6bf and  hold to 6 ps on sign-off's    sign-off   +36.5   0      +6.05  0         0    55% of 43,653 um2
      ECO patch    extraction, 95 cells
R2    4f8d6bf and  release run of 1.1, clean     sign-off   +36.5   0      +6.05  0         0    55% of 43,653 um2
      ECO patch    clone of e0a555a
F9    25133c8      respin: spares, 1.1 pins,     routed     +48.8   0      +6.1   0         -    55% of 43,653 um2
                   hold on sign-off's
                   extraction; W7 failed slew
F10   25133c8      hold rounds mend slew first   sign-off   +48.7   0      +6.04  0         0    55% of 43,653 um2
                   (run W8)
R3    25133c8      release run of 2.0, clean     sign-off   +48.7   0      +6.04  0         0    55% of 43,653 um2
                   clone of 13e9d9e
F11   25133c8 and  notice filter-off ECO on      sign-off   +29.2   0      +6.05  0         0    55% of 43,653 um2
      ECO patch    F10: 14 spares, 41 nets
                   routed, held wires (run W9)
R4    25133c8 and  release run of 2.1 and 2.0,   sign-off   +29.2   0      +6.05  0         0    55% of 43,653 um2
      ECO patch    clean clone of c2b33c1
G1    25133c8 and  F11 at 833 ps: 29 ends fail   timing     -44.5   -368   -      -         -    55% of 43,653 um2
      ECO patch    in nine classes
G2    409e692      flow at 833 ps, hold to 6 ps  routed     +25.0   0      +6.1   0         -    54% of 43,653 um2
G3    4ce2447      hold to 10 ps, every corner   sign-off   +23.4   0      +10.0  0         0    54% of 43,653 um2
                   (dry sign-off run of the
                   1.2 GHz configuration)
G4    7e00622      port buffers held during      routed     +17.2   0      +10.0  0         -    54% of 43,653 um2
                   hold padding
F12   5f9e766      spares by logic density,      sign-off   +13.5   0      +9.71  0         0    55% of 43,653 um2
                   near ungated registers,
                   delay groups (runs W10)
R5    5f9e766      release run of 3.0 at both    sign-off   +13.5   0      +9.71  0         0    55% of 43,653 um2
                   grades, clean clone of
                   14a1482
W11   5f9e766      F12 rebuilt at 0f55c04 in an  sign-off   +13.5   0      +9.71  0         0    55% of 43,653 um2
                   empty build folder; views
                   trial without drivers
W12   5f9e766      F12 rebuilt at 65b0dbf; hold  sign-off   +13.5   0      +9.71  0         0    55% of 43,653 um2
                   report at the flow's margin
                   and corners, planted trees
====  ===========  ============================  =========  ======  =====  =====  ========  ===  =====================

2 Records
=========

The records of the runs above are kept beside this table:
``tracker_entries.rst`` (P1 to P3), ``first_signoff.rst`` (F1 to F5),
``grid_and_hold.rst`` (F6 and F7), ``signoff_f7.rst`` (the whole
sign-off run on F7 from a clean checkout), ``handoff_views.rst`` (the
hand-off views of F7 and their check, and the drivers trial of run W11 on
F12), ``own_check_faults.rst`` (the
faults planted for the project's own checks), ``acquires_hang_f3.rst``
(the hang of the acquires run on F3), ``equivalence_unknowns.rst`` (the
unknowns of the RTL and the strict equivalence proof), ``hold_repair.rst``
(the hold cells of F7 by cause, trials H0 to H13 and layout F8),
``signoff_f8.rst`` (the whole sign-off run W5 on F8) and
``release_1_0.rst`` (the release run R1 of release 1.0),
``eco_filter_off.rst`` (the filter-off ECO, layouts E1 and E2, and its whole
sign-off run W6), ``release_1_1.rst`` (the release run R2 of release 1.1)
and ``release_2_0.rst`` (the respin as release 2.0, layouts F9 and F10,
runs W7, W8 and R3), ``release_2_1.rst`` (the notice filter-off ECO as
release 2.1, layout F11 and its first round, runs W9 and R4) and
``release_3_0.rst`` (the 1.2 GHz grade as release 3.0, runs G1 to G4,
layout F12 and runs W10 and R5), ``hold_report_f12.rst`` (the hold-cell
report of F12 at the flow's margin and corners, run W12), and
``interface_points.rst`` (points of
the interface specification that probes of release 3.0's RTL showed wrong
or open).
``signoff.csv`` holds the figures of the whole runs W10 on F12 under
``brickwork_l1d_1200mhz`` (833 ps) and ``brickwork_l1d`` (909 ps), written
by the sign-off command (``signoff run ... --record``). The figures of
earlier releases are in the file at their commits. G1's figures are
``make timing_classes`` on F11's sign-off extraction, G2's and G4's the
flow's final report on sign-off's extraction, and G3's the sign-off
command's whole run on that trial, which failed only its record check
because no row of the configuration had been written. E1's figures are the ECO's own reading on
sign-off's extraction (``make eco_report``), and its overflow is that of
the incremental global route.
F9's WNS and hold are the flow's final report on sign-off's extraction,
since W7 was stopped before it wrote its figures. From F1 on, WNS and hold
are otherwise sign-off's at SS and FF with extracted parasitics, overflow is global routing's, and DRC counts the deck's markers
in the checked windows (the router's own checker found none).
