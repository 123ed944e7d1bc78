.. ----------------------------------------------------------------------------
.. release_2_1.rst
.. Notice filter-off ECO as release 2.1
.. ----------------------------------------------------------------------------

==============================================
Release 2.1 notice filter-off ECO of the block
==============================================

1 Layout F11
============

Release 2.1 adds ``CONTROL`` bit 2, notice filter off, as a metal-only
change of release 2.0's routed layout F10 (commit 13e9d9e). Layout F11 is
what ``make eco`` builds from F10 in ``build/eco``. The function is the RTL
patch of the release 2.1 notice filter-off ECO plan, applied to copies of
the locked RTL and testbench with the testbench patch. The layout stage
runs in five steps.

* ``eco/connect.tcl`` reads F10's final database, finds the write strobe,
  its inverse and the inverted reset on bit 1's load gate, the take and the
  inverted read select on the read multiplexer of bit 2, and the compare
  input of each filter entry from its valid register, checking each net by
  its driver, and stops on anything else. It wires 14 spares, takes them
  off their ties and writes the list of the 41 nets that it touched with
  their wires removed (``7_1_connect.def``).
* ``eco/hold_wires.py`` writes a copy in which every other net is special
  wiring with the same shapes, each segment drawn out by half its width.
* ``eco/route.tcl`` routes the 41 nets there, globally and in detail on M2
  to M7, with the held wires as fixed shapes (0 violations after three
  passes, 0 antenna violations, 1,083 um, 5 s).
* ``eco/splice.py`` puts the routed entries of the 41 nets into the edited
  DEF, after checking that each connects the same pins.
* ``eco/final.tcl`` reads the result, fails on a connected net without
  wires or on an antenna violation, and writes ``7_final.odb``, ``.def``
  and ``.v``. Extraction as sign-off extracts it and the GDS follow.

The first round wired only the ten spares of the function. Its final report
read setup +48.8 ps at SS and hold +5.9 ps at FF. Four port-input registers
had lost up to 0.25 ps of hold against F10, because their clock arrived
later once the leaf ``clknet_leaf_117_clk`` took a 17th sink and the
register port's nets were routed again.

==================================  ======  ========
Endpoint (hold at FF, ps)           F10     round 1
==================================  ======  ========
``address_q[8]``                    +6.16   +5.91
``s0_data[325]``                    +6.10   +5.94
``address_q[4]``                    +6.21   +6.00
``address_q[1]``                    +6.24   +6.03
==================================  ======  ========

Each of the four got an ``HB1xp67`` spare at its ``D`` input in the same
script, the nearest free ones in clusters 02 and 03. That is layout F11.

2 Spares used
=============

The 14 spares of F11 are listed below (``build/eco/spares_used.txt``, which
the floorplan check and the spare-cell report read).

========================  ============  =======  =============================================
Spare                     Master        Cluster  Function
========================  ============  =======  =============================================
``sdfhx1_l_0``            ``SDFHx1``    02       bit 2 register, on ``clknet_leaf_117_clk``
``invx2_l_0``             ``INVx2``     02       bit 2 true output, to cluster 07
``ao22x1_l_0``            ``AO22x1``    02       load multiplexer
``and2x2_l_0``            ``AND2x2``    02       reset
``oa21x2_l_0``            ``OA21x2``    02       read-back on the read multiplexer's take
``hb1xp67_l_0``           ``HB1xp67``   00       ``reg_wdata[2]`` input buffer
``nor2x1_l_0`` to ``_2``  ``NOR2x1``    07       qualifiers of filter entries 0 to 2
``or2x2_l_1``             ``OR2x2``     07       qualifier of filter entry 3
``hb1xp67_l_0``           ``HB1xp67``   02       hold pad of ``address_q[8]``
``hb1xp67_l_1``           ``HB1xp67``   02       hold pad of ``address_q[4]``
``hb1xp67_l_1``           ``HB1xp67``   03       hold pad of ``address_q[1]``
``hb1xp67_l_0``           ``HB1xp67``   03       hold pad of ``s0_data[325]``
========================  ============  =======  =============================================

The floorplan check of F11 reads 702 spare cells, 14 used and 688 left, 23
of 27 clusters whole, with every used spare driven and loaded by logic and
every other spare on its tie; the chains hold 913 to 914 flops.

3 Wires and masks
=================

The 41 touched nets hold 460.9 um of wire on F10 and 1,083.0 um on F11
(``eco/wires.py``); the release 2.1 notice filter-off ECO plan, section 5,
lists them by group. No other net's wiring differs. Wires or vias change on
M1 to M7 and V1 to V6. M8, M9, V7 and V8 are unchanged, which the sign-off
command's frozen check confirms, and a check with M7 held failed on four
``VIA67`` changes, so the check can fail. A respin of metal needs the masks
of M1 to M7 and V1 to V6.

4 Touched paths
===============

``make eco_paths`` times every touched net and the paths on the bit's clock
leaf on F10 and F11, from the sign-off parasitics of each. Some rows are
listed below (ps, ``func`` mode; the ``shift`` mode gives the same hold).

==============================================  ======================  ======================
Path                                            F10 setup SS / hold FF  F11 setup SS / hold FF
==============================================  ======================  ======================
through valid 0 ``QN`` (``_013923_``)           +220.3 / +16.7          +207.1 / +23.7
through the bit to the filter gates             -                       +113.2 / +64.8
through the bit's ``QN``                        -                       +113.2 / +22.3
through ``reg_wdata[2]``'s buffer               -                       +198.3 / +25.9
through the read-back term                      -                       +426.3 / +59.2
scan link into the bit (``_014140_``)           +71.9 / +19.7           +51.8 / +25.9
through ``address_q[1]``'s data (padded)        +134.5 / +6.2           +31.5 / +53.7
through ``s0_data[325]``'s data (padded)        +369.2 / +6.1           +343.3 / +22.8
to the other sinks of ``clknet_leaf_117_clk``   +122.8 / +16.6          +121.9 / +15.5
from the other sinks of that leaf               +55.0 / +14.3           +51.8 / +16.0
==============================================  ======================  ======================

Every touched path meets hold by at least 14.5 ps at FF and setup by at
least +31.5 ps at SS in this report (+29.2 ps in sign-off). The pad of ``address_q[1]`` lies 31 um from its register and
takes 103 ps of its setup room, which makes it the block's worst setup path
(``reg_req`` to ``address_q[1]``, +29.2 ps in sign-off against +48.7 ps on
F10).

5 Run W9
========

Run W9 (``signoff run signoff/brickwork_l1d_eco.toml --record`` on F11,
commit 15a256e) ended in SIGNOFF PASS with 30 checks passed, in 38 minutes.

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 191 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       6 of 6 items passed, 370 s
   SIGNOFF PASS brickwork_l1d_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures are listed below beside those of R3, the release run of 2.0.

===========================  ==================  ==================
Figure                       R3 (2.0, F10)       W9 (2.1, F11)
===========================  ==================  ==================
setup at SS                  +48.7 ps            +29.2 ps
hold at FF, TT, SS           +6.04, +8.8, +9.6   +6.05, +8.8, +9.5
scan shift setup at SS       +9.14 ns            +9.12 ns
port-register skew           22.5 ps             22.5 ps
static IR drop VDD, VSS      1.01%, 1.15%        1.01%, 1.15%
power at TT                  157.7 mW            157.7 mW
cells                        57,375              57,375
frozen                       4 of 4 (vs 1.1)     11 of 11 (vs 2.0)
goals                        8 of 8              13 of 13
faults                       6 of 6              6 of 6
coverage lines, branches     100%, 100%          100%, 100%
mutants all, control         29 of 30, 18 of 20  29 of 30, 18 of 20
bench runs                   11                  12
bounds (hit, visible,        8, 0, 3, 137,       8, 0, 3, 137,
forward, acquire, GB/s)      70.41               70.41
DRC windows                  99 of 493           99 of 493
===========================  ==================  ==================

The bench, gate simulation and netlist latency check pass all twelve runs on
the patched RTL, its synthesis and F11's netlist; the notice filter-off run
measures the bounds with bit 2 set. The equivalence checks of the sign-off
command compare F11's netlist with the patched RTL and its synthesis and
pass. The same three mutants survive as in 2.0.

The project's own checks on F11 passed: the final report (hold +6.1 ps at
FF, no slew or capacitance violation), the floorplan check, the clock,
bus, hold, reset and port reports, the scan shift of every chain (16 chains
of 913 to 914 flops), the four-state reset check on the patched RTL and
F11's netlist, and the views check of 2.1's views against 2.0's pins. The
2.1 Liberty views hold setup and hold arcs on ``reg_wdata[2]``, which 2.0's
have not.

6 Equivalence tool
==================

``make eco_equiv`` ran the equivalence tool on F11's netlist against the
patched RTL, with 4 threads. It ended undecided after 892 s of its 1,200 s
budget, with 1,619 registers without a partner, as on the routed 2.0
netlist (1,644). The result is recorded as it stands. The sign-off
command's ``equiv`` and ``rtl`` checks, which prove the same netlist
against the patched RTL's synthesis and the RTL, pass in W9.

7 Release run R4
================

Release run R4 ran ``make signoff SIGNOFF_FLAGS=--release JOBS=8 THREADS=8``
in a fresh clone of commit c2b33c1 beside the project folder, with an empty
build folder. It rebuilt layout F10 and then F11 and signed off both
configurations, and the project's own checks and the views checks of both
releases passed, in 92.7 minutes.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS brickwork_l1d_eco: 31 passed; not applicable: antenna, rebuilt, levels
   netlist-latency: PASS 12 runs on build/eco/7_final.v; hit 8, visible 0, forward 3, acquire 137, load_hit_gbps 70.41
   check_views: PASS

Its F10 and F11 DEFs equal those of R3 and W9 apart from the header, and
every figure equals W8's and W9's. A first attempt, started in a clone
under the cache folder, reached the release 2.0 sign-off, whose lock check
could not find the lock beside that clone and read not applicable (30
checks). It was stopped, and R4 was started from a clone beside the
project folder, where the lock check passed.

8 Not checked
=============

* The DRC deck ran on 99 windows of 493 that the sign-off command drew, as
  for 2.0, and not on the whole die.
* ``NOTICES_FILTERED`` is checked exactly by the bench only while no notice
  has overflowed, and is bounded after one (test plan, section 3).
* Hold at FF keeps 0.05 ps over the 6 ps goal, as in 2.0.
* Power and IR drop rest on the macro powers of the specification and are
  estimates. The views were not read by a parent design.
