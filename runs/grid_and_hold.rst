.. ----------------------------------------------------------------------------
.. grid_and_hold.rst
.. Grid straps, port budgets on routed wires, hold ECO
.. ----------------------------------------------------------------------------

==========================================================
Runs F6 and F7: grid straps, routed port budgets, hold ECO
==========================================================

1 Grid
======

The DRC deck of the whole run on layout F3 found 396 M6.W.2 and 44
V7.M7.EN.1 markers, all on the grid's via stacks from M5 to M8. pdngen built
each stack with M6 and M7 pads as tall as the 1.6 um M8 strap, which is
more than the deck's maximum M6 width of 640 nm. A narrow M6 strap now runs
under each M8 strap and a narrow M7 strap under each M9 strap, both 0.288 um
(an odd multiple of the minimum width, as the deck asks), joined by the
kit's wide power vias at a 78 nm cut pitch.

The deck was first run on the floorplan's GDS alone (``signoff run --only
drc`` on the floorplan DEF and a stream of it), where it found neither rule.
The only markers were those of the four rules that stock blocks break too
(V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2), which sign-off does
not judge. The straps take 5.5% of the area over the data macros on M6 and
on M7 (``make layer_use``).

2 Hold on the request inputs
============================

Layout F6, the first with the new grid, met setup at sign-off by +56.4 ps
but missed hold on 40 to 62 endpoints at every corner, all port inputs into
registers behind clock gates:

.. code-block:: text

   fail hold/func/FF: -0.012831 ns (at least 0), req_data[444] to
        u_request_control.s0_data[444]$_DFF_P_/D; 62 of 30828 endpoints miss

The flow's own report of the same layout gave -0.5 ps. The difference is
the port budgets' reference: the SDC helper takes the mean register arrival
when the SDC is read, and the route and final stages read it before the
routed wires had parasitics. Read again after extraction, the input
external delay of this path moved from 162.1 ps to 150.0 ps and the flow
reported -12.7 ps, as sign-off did. The route stage now reads the SDC again
after global routing, and the final stage after extraction.

Detailed routing still took a few ps from the global route's hold estimate
(-1.1 ps at the start of the final stage), so the final stage now mends hold
by ECO on the routed database. It removes the fill, adds delay cells with a
3 ps margin into the gaps with every routed cell locked, destroys the wires
of the 3,726 nets whose pins changed, and routes them again incrementally
before the fill goes back.

.. code-block:: text

   eco: routed worst slack, setup 60.4 ps, hold -1.1 ps
       0 |       0 |       0 |    0 |    +0.0% |  -1.096 |  -1.096 | u_request_control.s0_lanes\[1\]$_DFF_P_/D
   final |      90 |    1815 |    0 |    +0.4% |   8.684 |   0.000 | u_notice_unit.slot\[14\].word\[34\]$_DFF_P_/SI
   eco: 1905 cells new or changed, 3726 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

3 Results
=========

Setup and hold below are sign-off's (``--only slack,electrical,parasitics``),
the worst over both modes and all corners.

=====  ==========================================  =========  =========  ===========  ==========
Run    Change                                      Setup      Hold       Hold cells   SLVT share
=====  ==========================================  =========  =========  ===========  ==========
F5     previous layout                             +60.3 ps   +4.2 ps    10,263       1.4%
F6     M6 and M7 grid straps                       +56.4 ps   -13.4 ps   -            -
F7     SDC read on routed wires, hold ECO          +62.8 ps   +8.5 ps    10,956       1.2%
=====  ==========================================  =========  =========  ===========  ==========

The worst setup path of F7 runs from ``l2_fill_valid`` to the enable of a
fill slot's clock gate. A clean checkout rebuilt layout F7 to the same DEF.
