.. ----------------------------------------------------------------------------
.. equivalence_unknowns.rst
.. Unknowns in the RTL and the strict equivalence proof
.. ----------------------------------------------------------------------------

====================================================
Unknowns in the RTL and the strict equivalence proof
====================================================

1 Cause
=======

The equivalence check of the placed netlist let an unknown of the RTL match
any value of the netlist whenever the reference that synthesis writes for the
check reported an unknown. The reference reports one, so CI proved the weaker
claim. The strict claim, in which the netlist must agree whatever the unknown
holds, had once been left undecided.

The reference's unknown is not written in the RTL. It is a constant x that
the reference writer adds as the default of a parallel select, which it builds
from the two branches that update ``filter_valid`` in ``notice_unit.v``. The
conditions of the two branches exclude each other, and the register takes the
select only when one of them holds, so the default is never read. The RTL was
read for every other source of unknowns as well. None of them is a coding
choice that needs a change, so the RTL is unchanged and no new layout is
needed.

2 Fix
=====

The equivalence check now always makes the strict claim. It prints the
reference's findings of unknowns, and it fails when the proof ends undecided
as well as when it finds a difference. On the placed netlist of the unchanged
RTL the strict proof passed.

The table below compares the two settings of the check.

===============================  ==================  ==========================
Case                             Before              After
===============================  ==================  ==========================
Unknown of the RTL               matches any value   every value must agree
Placed netlist, ``make equiv``   equal, 23 s         equal, 21 to 32 s (3 runs)
Planted unknown (test copy)      equal, 21 s         undecided at 1,200 s, fail
===============================  ==================  ==========================

The times are wall times with four threads. The planted unknown was an x
written as the ``default`` of the register read multiplexer, in a copy of the
RTL that was never committed, and it was proved against the synthesized
netlist of that copy. The testbench caught the same copy in a four-state run
of ``+test=registers`` with "reg_rdata unknown with reg_ack".

3 Sources of unknowns
=====================

The sources found are listed below, each with the reason why it reaches no
control state and no port field while that field is valid.

===================================  =====================  ========================================
Source                               File                   Why it is harmless
===================================  =====================  ========================================
x default of the select that the     ``notice_unit.v``      both selects exclude each other, and
reference builds for                                        the register reads it only when one
``filter_valid``                                            holds
reset register and its copies        ``brickwork_l1d.v``    loaded from ``rst_n`` at every edge
notice forward registers             ``notice_unit.v``      ``rst_n`` is low for three cycles with
                                                            ``ntc_in_valid`` low (interface
                                                            specification, section 2.2)
``response_id_q``,                   ``read_crossbar.v``    meaningful only with ``rsp_valid``
``response_data_q``
``read_data_q``                      ``register_port.v``    meaningful only with ``reg_ack``
L2 request queue words               ``l2_port.v``          meaningful only with ``l2_req_valid``,
                                                            and a read carries no mask or data
stage, tracker, fill slot, buffer,   every unit             read only under a valid bit that reset
compare and walk data registers                             clears, loaded by the edge that sets it
macro contents and model read data   macros, models         read only where a valid bit or a flag
                                                            shows a write
===================================  =====================  ========================================

No RTL line assigns an x, the one case statement has a default, and no
variable index reads past its vector.

4 Checks
========

The function checks of the sign-off command passed on the unchanged RTL, with
100% of lines and branches covered and 29 of 30 mutants caught (17 of 20 in
control logic), the figures of run W4.

.. code-block:: text

   PASS  design       14 of 14 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  bench        13 of 13 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 634 s

The four-state reset check passed on the RTL and on the placed netlist. The
ten testbench runs also passed in four states on the RTL, where the testbench
checks that no field is unknown while its valid is high.

Not checked: the strict proof ran on the placed netlist alone, as in CI, and
not on the routed or final one. The four-state reset check did not run on the
final netlist, which was not rebuilt.
