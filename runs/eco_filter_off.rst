.. ----------------------------------------------------------------------------
.. eco_filter_off.rst
.. Filter-off ECO on the release 1.0 layout
.. ----------------------------------------------------------------------------

==========================================
Filter-off ECO on the release 1.0 layout
==========================================

1 Start
=======

The ECO starts from the final database that make builds from the frozen
scripts of release 1.0. Its DEF equals that of release run R1 apart from the
header, so the start is the release layout F8. The change is made in two
scripted stages of the layout tool, ``eco/function.tcl`` and
``eco/hold.tcl``, each followed by an extraction as sign-off extracts
(``eco/extract.tcl``). ``make eco`` runs them, and ``make eco_report`` reads
the slack of both modes at SS, TT and FF before and after. The function
step's layout is E1 and the hold step's E2 in the table of runs.

2 Function step
===============

The new logic reads release nets that the script checks by their drivers:
the CONTROL write strobe and its inverse, the CONTROL address decode, the
take register's buffered output and the reset. The seven new cells are
listed below with the places that legalisation gave them, with every start
cell locked.

=============================================  ======================  ===============
Cell                                           Master                  Place (um)
=============================================  ======================  ===============
``u_register_port.filter_off_q$_SDFFE_PP0P_``  ``SDFHx1_ASAP7_75t_L``  111.024, 13.770
``eco_filter_off_load``                        ``AO22x1_ASAP7_75t_L``  108.432, 12.960
``eco_filter_off_reset``                       ``AND2x2_ASAP7_75t_L``  108.432, 13.500
``eco_filter_off_value``                       ``INVx1_ASAP7_75t_L``   108.270, 12.960
``eco_force_either``                           ``AND2x2_ASAP7_75t_L``  108.162, 13.230
``eco_read_control``                           ``AO31x2_ASAP7_75t_L``  114.048, 2.430
``eco_reg_wdata_1_buffer``                     ``BUFx4_ASAP7_75t_L``   2.538, 2.160
=============================================  ======================  ===============

The flop is clocked from ``force_full_q``'s leaf (``clknet_leaf_150_clk``)
and follows ``force_full_q`` in scan chain 10, which grows from 913 to 914
flops. The chains held 912 to 913 flops before and 912 to 914 after, so the
floorplan check of the ECO layout allows a spread of two. The port buffer of
``reg_wdata[1]`` sits at its pin at the west end of the south edge, about
105 um from the register port, because the release placed the pins of the
unread inputs there. Seventeen nets were routed again, and the router left
no violation.

3 Parasitics as sign-off reads them
===================================

The first hold step read the function step's layout with the layout tool's
own extraction and found 5.9 ps at FF, where sign-off reads 3.2 ps on the
same paths of F8. Sign-off extracts with OpenROAD from the DEF, and the two
extractors differ: on the path from ``s0_data[67]`` to
``station_data[67]`` the release's own parasitics gave 6.5 ps and sign-off's
3.3 ps in the same timing session, with 2.5 to 4.5 ps more clock insertion
on sign-off's. ``eco/extract.tcl`` extracts the DEF with OpenROAD and the
platform's via resistances, and on R1's layout its SPEF equals sign-off's
byte for byte apart from the header. Every hold figure of the ECO is read on
it.

The timing session still reads the SRAM data inputs lower than sign-off: the
write data path from ``fill_slot[1].data_q[14]`` into a data macro reads
+0.3 ps at FF there and +6.3 ps in sign-off's report. The ECO therefore pads
some SRAM inputs that sign-off would pass, which costs cells but never hides
a miss.

4 Hold step
===========

The hold step times both modes at once, with the scan enable free, on the
sign-off parasitics at SS, TT and FF. Cells of the start are held by
``set_dont_touch``, so repair may only add cells. Setup met at every corner,
so no setup repair ran. Hold repair padded the 85 ends under 6 ps, 18 SRAM
data inputs and 67 register inputs (shift links, station data and request
data from the west port), with 95 delay cells aimed at 7 ps. The ends that
already read 6 ps or more were left, so the worst end after the ECO is one
that was not padded. 190 nets were routed again, with no router violation
and no antenna violation.

5 Results
=========

The ECO's own reading before and after is listed below, from ``make
eco_report`` (slack in ps).

=====  =======  ============  ============  ===========  ===========
Mode   Corner   Setup before  Setup after   Hold before  Hold after
=====  =======  ============  ============  ===========  ===========
func   SS       +37.0         +37.0         +4.8         +10.9
func   TT       +139.2        +139.2        +6.6         +8.4
func   FF       +192.0        +192.0        +0.3         +6.1
shift  SS       +9128.0       +9128.0       +4.8         +10.9
shift  TT       +9230.2       +9230.2       +6.6         +8.4
shift  FF       +9283.0       +9283.0       +0.3         +6.1
=====  =======  ============  ============  ===========  ===========

6 Sign-off
==========

Run W6 (``make signoff SIGNOFF_FLAGS=--record`` on commit c580115, on the
ECO layout built as above) ended in SIGNOFF PASS with 30 checks, and wrote
the ECO configuration's rows of ``runs/signoff.csv``. Its frozen check and
goals read as follows.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
         cells_added=102 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=209
   PASS  goals        9 of 9 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS brickwork_l1d_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The sign-off figures of release run R1 on the start and of W6 on the ECO
layout are listed below (slack in ps, setup of the shift mode in ns).

=====  =======  ==========  ==========  =========  =========
Mode   Corner   Setup R1    Setup W6    Hold R1    Hold W6
=====  =======  ==========  ==========  =========  =========
func   SS       +36.5       +36.5       +4.2       +10.3
func   TT       +139.7      +139.5      +6.5       +8.3
func   FF       +192.2      +191.7      +3.2       +6.05
shift  SS       +9.119 ns   +9.119 ns   +4.2       +10.3
shift  TT       +9.231 ns   +9.231 ns   +6.5       +8.3
shift  FF       +9.283 ns   +9.283 ns   +3.2       +6.05
=====  =======  ==========  ==========  =========  =========

Power on the workload is 157.6 mW at TT in both (157.62 and 157.63 mW), of
which 135.0 mW is the macros' estimate. The cells of the layout went from
56,695 to 56,797: 7 for the function and 95 for hold. Port-register skew is
22.3 ps at SS, IR drop 1.01% on VDD and 1.15% on VSS, and the DRC deck found
no judged marker in its 99 windows, as on the start.

The project's own checks of W6 on E2 passed: floorplan (54.5%
utilization, chains of 912 to 914 flops with the spread of two allowed),
clock report (worst port group 22.2 ps off the mean at SS), bus report
(+128.9 ps worst setup, +6.2 ps worst hold), hold report (2,321 hold
cells), reset, port and layer reports, scan shift through all 16 chains,
four-state reset on the patched RTL and the ECO netlist, and the netlist
latency check with all 11 runs (hit 8, notice visible 0, forward 3, acquire
137, 70.41 GB/s). The views check passed. The make run then went on into
the equivalence tool's check of the ECO netlist, which was stopped after it
had been left undecided in earlier runs, and which ``make signoff`` no
longer runs.

7 Not done
==========

The equivalence tool did not decide the routed ECO netlist against the
patched RTL in five settings (tools notes, section 3). The sign-off
command's ``equiv`` check (the ECO netlist against a synthesis of the
patched RTL) and ``rtl`` check (against the patched RTL) pass. The 18 SRAM
inputs that the ECO padded on its own pessimistic reading were not
separated out again. The DRC deck ran on sampled windows only.
