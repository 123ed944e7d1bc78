.. ----------------------------------------------------------------------------
.. tracker_entries.rst
.. First synthesis, tracker size and outline
.. ----------------------------------------------------------------------------

=======================================
Runs P1 to P3: tracker size and outline
=======================================

1 Cell count
============

The first synthesis of the whole RTL, with 16 tracker entries, gave 44,018
cells (13,591 registers) against the planned 48,000. The tracker is the only
unit whose size the specification leaves open (8 to 24 entries), so it was
synthesized again with 24 entries. Both runs used the committed synthesis
script at the slow corner.

=========  ========  =========  ==========================  ===========
Entries    Cells     Registers  Cell area as synthesized    SLVT share
=========  ========  =========  ==========================  ===========
16         44,018    13,591     6,977 um2                   3.9%
24         46,303    14,607     7,454 um2                   4.0%
=========  ========  =========  ==========================  ===========

Synthesis log lines of the 24-entry run:

.. code-block:: text

   [FLOW-040] 46327 cells, 14607 of them registers, area 21299.2; the clock
   of 909 ps is met with 1 ps to spare, by an estimate of the layout
   synthesis: 46303 cells, 1856 SLVT (4.0 %)

24 entries come nearest to 48,000, so ``MISS_ENTRIES`` is 24. The remaining
gap of 1,700 cells (3.5%) is left as it is: no logic is added to reach a
size. The synthesis estimate then ran from the fill-credit register to its
north output with 1 ps to spare.

2 Outline
=========

Run P1 placed the 16-entry design on an outline derived from its own first
synthesis (core 276.75 x 153.63 um). With 24 entries the same outline started
at 54.8% (run P2), above the 52% that the specification asks for at the start.
The outline was derived again from the 24-entry synthesis (plan, section 9.1):
core 280.206 x 155.79 um, die 284.526 x 160.11 um. The floorplan check then
read 52.0% on the floorplan and 53.3% after placement (run P3).

.. code-block:: text

   check: utilization 52.0 % (cells 8519 um2, macros 14181 um2)
   check_floorplan: all targets met in build/flow/2_floorplan.def
   check: utilization 53.3 % (cells 9104 um2, macros 14181 um2)
   check: chains: 16 of 912 913 flops, 0 macro crossings

3 Placed timing
===============

Run P3 meets 909 ps at the slow corner with an ideal clock, 97.2 ps of worst
slack and no failing endpoint, well inside the placement target of -45 ps.
The closest paths by unit are listed below.

==========================  =======================  ====  ==========
Start                       End                      Ends  Worst (ps)
==========================  =======================  ====  ==========
``u_register_port``         ``u_register_port``      33    97.2
port ``l2_link_ack``        ``u_l2_port``            6     114.9
``u_tag_array``             ``u_acquire_walk``       4     115.6
port ``req_mask``           ``u_request_control``    1     121.4
``u_notice_unit``           ``u_notice_unit``        9     126.8
==========================  =======================  ====  ==========

The worst path is the carry of a 32-bit event counter, in SLVT cells. No RTL
change was needed for placement. The placed netlist was proved equal to the
RTL with scan held off, and early sign-off passed lock, taps, sdc,
constrained and exceptions on the placed layout of run P2.
