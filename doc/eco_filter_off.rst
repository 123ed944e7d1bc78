.. ----------------------------------------------------------------------------
.. eco_filter_off.rst
.. Release 1.1 filter-off ECO plan
.. ----------------------------------------------------------------------------

==========================================
Brickwork-L1D release 1.1 filter-off ECO
==========================================

1 Change
========

Release 1.1 adds bit 1 of ``CONTROL``, filter off. While it is set, every
acquire clears every line in one cycle as a full invalidate, and the block
never clears it. Bit 0 keeps its release 1.0 behaviour and forces a full
invalidate at the next acquire only. The bit lets the region filter be
turned off in the field for good, which bit 0 cannot do, because an acquire
can be accepted between one completion and software's next write of bit 0.
The rules for when the bit is sampled are given in the interface
specification, section 9.3.

The change is made as an ECO on the release 1.0 layout. The released RTL,
testbench, constraints and layout scripts stay as they are, so that the
build still makes the release database, and the change lies beside them as
a patch and a layout script.

2 Logic
=======

The RTL change is confined to ``register_port`` and is listed below.

====================================  ==============================================
Item                                  Change
====================================  ==============================================
``filter_off_q``                      new register, 0 at reset, loaded from
                                      ``reg_wdata[1]`` by a write to ``CONTROL``
``force_full`` to ``acquire_walk``    ``force_full_q`` or ``filter_off_q``
``reg_rdata`` bit 1 for ``CONTROL``   ``filter_off_q``
====================================  ==============================================

``force_full`` is read only where ``acquire_walk`` loads the full-invalidate
flag of a newly accepted acquire, so the bit acts at acceptance and never
during a walk. A full invalidate already clears all 512 valid bits in one
cycle and counts once in ``FULL_INVALIDATES``, and the new bit reuses that
path unchanged. No latency, bound or port changes.

At the gate level the change is a script of netlist edits on the final
database of release 1.0, listed below. It reuses the release netlist's own
decode of a ``CONTROL`` write, its reset and its take register, so that the
only new register is ``filter_off_q``, named as a synthesis of the patched
RTL names it. Every scan flop holds its value inverted on ``QN``, so the OR
of the two bits is made as an AND of the two inverted outputs and feeds the
full-invalidate flag's logic where ``force_full_q``'s inverted output fed it.

==========================  =============================================
New cell                    Function
==========================  =============================================
``filter_off_q``            scan flop on ``force_full_q``'s clock leaf
load multiplexer (AO22)     written value with the write strobe, else held
reset gate (AND2)           clears the bit while the block is in reset
value inverter              bit 1 for the multiplexer and the read path
either gate (AND2)          ``force_full_q`` or ``filter_off_q``, inverted
read gate (AO31)            bit 1 into ``read_data_q[1]`` for ``CONTROL``
port buffer                 ``reg_wdata[1]``, unread in release 1.0
==========================  =============================================

The netlist after the ECO is compared with the patched RTL by the sign-off
command's ``rtl`` check and with a synthesis of the patched RTL by its
``equiv`` check. The project's equivalence check was also run on it and left
it undecided (tools notes, section 3).

The testbench change is a patch beside the RTL patch. It teaches the
reference model bit 1, adapts the released runs where they wrote 1 to
``CONTROL``'s upper bits, and adds a run for the new bit (test plan,
section 9). The patched bench runs every released run on the patched RTL
with the same latency bounds, bandwidth and acquire bound.

3 Layout
========

The layout script starts from the final database of release 1.0 and works as
follows.

1. New cells go into free sites beside the cells they join, and no start
   cell is moved. Fill is removed under the new cells only.
2. The new flop is a scan flop on the clock leaf of ``force_full_q`` and is
   placed in the chain right after it, which grows by one flop. The scan
   shift check counts every chain's length from the netlist.
3. New and touched nets are routed incrementally.
4. A second step reads timing in both modes at SS, TT and FF on parasitics
   extracted as the sign-off command extracts them, repairs setup if it
   fails, and pads every endpoint whose hold slack is under 6 ps at any
   corner. Cells of the start keep their size and site, so repair may only
   add buffers and delay cells. Hold repair is not allowed to break setup,
   and setup is read again after it. The margin is left for the parent,
   whose flat timing reads hold inside a block 4 to 6 ps worse than the block
   alone.
5. Fill goes back into the gaps, and the GDS is written.

4 Sign-off
==========

The ECO has a sign-off configuration of its own with the same limits, a
frozen table whose start is the release 1.0 database, and goals of its own:
no start cell moved and hold slack of at least 6 ps. The release 1.0
configuration stays as it is and keeps passing on the released files.
