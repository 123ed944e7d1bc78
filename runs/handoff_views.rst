.. ----------------------------------------------------------------------------
.. handoff_views.rst
.. Hand-off views of layouts F7 and F12 and their check
.. ----------------------------------------------------------------------------

=========================================
Hand-off views of layouts F7 and F12
=========================================

1 Views
=======

``make views`` writes the block's hand-off views from the final database of
layout F7: the abstract LEF, a Liberty view for each mode (``func``,
``shift``) at each corner (SS, FF), the two block SDCs as written after
reading, and copies of the GDS, the final netlist and the SPEF. Each
Liberty view comes from a session that loads only its own corner and mode,
because with several corners loaded a fast view can take the slow corner's
clock-to-output delays and hide hold misses at the parent. The four
sessions report the slack of their own corner, which agrees with the final
stage and with sign-off.

.. code-block:: text

   views: func mode, slow corner, setup 60.5 ps, hold 25.9 ps
   views: func mode, fast corner, setup 196.4 ps, hold 8.7 ps
   views: shift mode, slow corner, setup 9119.9 ps, hold 25.9 ps
   views: shift mode, fast corner, setup 9287.4 ps, hold 8.7 ps

2 Check
=======

``make check_views`` (``flow/check_views.py``) requires that every Liberty
view has exactly the LEF's signal pins with the same directions, that every
output which the netlist drives has a clock-to-output arc, that every input
which the netlist reads has setup and hold arcs (``clk`` its clock tree
paths, ``scan_en`` none, since both modes hold it), and that every
clock-to-output and clock tree delay of the fast view lies below the slow
view's. On the F7 views it passed.

.. code-block:: text

   check_views: func: 2562 pins, 4952 delay arcs compared, late clock insertion 278.95 ps slow, 170.23 ps fast
   check_views: shift: 2562 pins, 4952 delay arcs compared, late clock insertion 278.95 ps slow, 170.23 ps fast
   check_views: 2525 of 2562 signal pins used by the netlist
   check_views: PASS

It was seen to fail on two bad inputs. Given the slow ``func`` view in
place of the fast one, it failed on all 4,952 delay arcs. Run without
``--constant scan_en``, it failed because ``scan_en`` has no setup or hold
arc in either view.

.. code-block:: text

   check_views: FAIL func: fast clk max_clock_tree_path cell_rise up to 319.72 ps, slow 319.72 ps
   check_views: FAIL func: 4947 more fast delays not below the slow ones
   check_views: FAIL func slow: input scan_en has no setup and hold arcs

A fast ``func`` view was also written, as a trial outside the flow, from a
session with both corners loaded. Its clock arcs equalled those of the
single-corner view, so the layout tool in use did not show the mixing. The
views are still written one corner a session. A second trial wrote the
views with the constraints' driving cells left out, and the files were
byte for byte the same as those written with them, so the port driver does
not enter the arcs.

3 Drivers and the views of layout F12
=====================================

A timing model can count the clock port's driving cell into each of its
arcs, so that hold at the parent reads better than flat timing does; the
remedy is to write the views from constraints without drivers. The trial
of section 2 was repeated on layout F12 with the layout tool of release
3.0, in run W11 (commit 0f55c04, F12 rebuilt in an empty build folder).
The flow's six views (``func`` at 833 and at 909 ps and ``shift``, each at
SS and FF, each corner in a session of its own) were written once with
the ``set_driving_cell`` line of the constraints left out (a trial in the
working tree, not committed) and once from the constraints as they are.
The six Liberty views, the abstract and the copies were byte for byte the
same in both; each of the three written SDCs differed only by its 1,325
driver lines. The drivers do not enter the arcs with this tool, and the
flow keeps writing the views from the constraints as they are.

The trial also shows what the drivers give the block's own input hold.
Without them, each of the six view sessions read +2.6 ps of hold, and the
worst hold path at FF was ``req_data[399]`` into
``u_request_control.s0_data[399]`` (arrival 232.3 ps against 229.7 ps
required), where with them it reads +10.0 ps inside the L2 port. The
port hold that the block is signed off at assumes a neighbour that
launches through a driver like BUFx4, as the constraints state, with no
less than the 0 ps minimum input delay of the budgets. A parent checks
hold at the ports with the fast view and its own drivers.

.. code-block:: text

   views: func, fast corner, period 833 ps, setup 133.4 ps, hold 10.0 ps   (drivers)
   views: func, fast corner, period 833 ps, setup 137.0 ps, hold 2.6 ps    (no drivers)
   views: func, slow corner, period 833 ps, setup 13.8 ps, hold 16.0 ps    (drivers)
   views: func, slow corner, period 833 ps, setup 21.6 ps, hold 2.6 ps     (no drivers)

4 Not checked
=============

The views were not read by a parent design, and the abstract's pins were
compared with the Liberty views only, not with the GDS. The Liberty
figures that pass through the SRAM macros rest on their typical-only views
with a 10% derate and are estimates.
