.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their cover
.. ----------------------------------------------------------------------------

===========================
Brickwork-L1D design review
===========================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work, and the table below keeps each fault found, its severity, the fix now
in the design plan and the interface specification, and the test or run that
covers it. Rows S1 to S5 are the cases of the second review, and rows C2 to
C7 the findings closed at the frozen outline.

====  ========================================  ========  ============================================  ========================================
Id    Failing case                              Severity  Fix or reason for none                        Covering test or run
====  ========================================  ========  ============================================  ========================================
R1    During a walk every region copy can be    blocker   A notice costs at most one macro cycle, a     ``+test=notices`` (notice at walk cycle
      busy in every cycle. A notice to a free             recent-region filter drops repeats, and a     40, 16 and 30 notices in one walk),
      entry was then not written within six               16-entry buffer holds notices through the     ``+test=latency``, ``+test=acquires``,
      cycles and forced a full invalidate of              walk. An acquire is accepted only when no     pipeline model
      all 512 lines with no real conflict.                buffered notice would delay its walk start.
                                                          Only a conflict or an overflow forces a full
                                                          invalidate.
R2    A reset of one compute unit cleared its   blocker   The notice port has no ready. The three       ``+test=reset`` (ten-cycle reset under
      forward stages and stopped its notice               forward registers have no reset and keep      one notice a cycle),
      input, so notices for the units below it            forwarding in reset, and only recording       ``+test=registers``, notice forward
      were lost and their next acquire kept               stops.                                        check of every run, four-state reset
      stale lines.                                                                                      check
R3    After a reset of the block alone, the L2  blocker   A link handshake restarts the port. Until     ``+test=reset`` (every tracker entry
      returned the fill of a miss from before             the L2 has discarded the old requests the     outstanding, fills 0 to 50 cycles
      the reset under an id that a new miss               block sends nothing and drops fills, and      later), message model
      had reused, and the block installed it.             request credits then count up from zero.
      No reset value of the request credit
      count was right.
R4    A full-line store that missed while a     blocker   A store closes every tracker entry of its     ``+test=stores`` (store swept from 6
      read of its line was outstanding let the            line whose fill has not passed its compare.   cycles before to 10 after the fill),
      older fill install, so later loads hit              A closed entry's fill answers its loads but   message model
      data from before the store.                         is not installed, and a later load reads
                                                          again behind the store.
R5    A fill wrote the victim's row one edge    major     A fill writes its tag and its data at the     ``+test=stores`` (hit to the victim
      before an accepted hit to the victim                tag and data stages of its own bubble, so     swept around a fill, each way)
      read it, so the hit returned the new                every request in flight sees both change at
      line's bytes as the old line.                       the same position.
R6    A one-bit epoch stamp on a tracker entry  major     Every entry outstanding when an acquire is    ``+test=acquires`` (a miss held across 2
      matched again after two acquires, so a              accepted gets a sticky stale mark, and a      and 70 acquires), message model
      fill from before them was installed. A              stale entry's fill is not installed.
      wider stamp fails after enough quick
      acquires.
R7    The kit's macro models OR a write into    major     The project's plain-overwrite models, with X  ``+test=misses`` (complementary
      the old word and drive X when idle, and             or random power-up contents, stand in for     refills), ``+test=notices``
      the tag macro model is empty, so a                  them in every simulation.                     (complementary region tag),
      refill simulated as a mix of two lines.                                                           ``+test=random +seed=1``,
                                                                                                        ``+test=random +seed=2 +sram_random``
R8    The grid was sized for the macro power    major     Straps and via stacks are sized for above 4   drop analysis of the floorplan step
      averaged over the core, about 1.4 W/mm2,            W/mm2 over the macro arrays, and the drop is  (macros only, slow corner), sign-off IR
      while a data macro draws 4.3 W/mm2, so              analysed on the floorplan before placement.   check at every full run, at most 3% per
      the drop over the array exceeded 3%.                                                              rail
R9    The port budgets left out the 27 ps of    minor     The budgets are 517, 472, 382 and 427 ps      sign-off port budgets at the slow
      setup uncertainty, so a north input                 before derate (design plan, section 8.1).     corner, early sign-off of the
      stage sized to the old 409 ps misses.                                                             constraints on every landing
R10   The outline used the macros' Liberty      minor     The outline is derived from the LEF outlines  floorplan check script, utilization on
      area (13,845 um2) instead of their LEF              (design plan, section 9.1).                   the floorplan
      outlines (14,181 um2), so the start
      utilization was 52.6%, not 52%.
R11   Read data was planned east over the       minor     East-west buses use M6 over the macros and    floorplan check script, routing layers,
      macros on M5 to M7, but M5 and M7 are               M4 and M6 in the channels. North-south        ``make layer_use`` (routed M6 use over
      vertical, and only M6 runs east-west                slices use M5 and M7.                         the data macros, 15.7% on layout F8,
      there.                                                                                            bound 50%)
R12   The acquire budget left about 8 cycles    minor     6 cycles of start, 128 of sweep and 6 for     ``+test=acquires`` (24 acquires under
      beyond the sweep where 12 were                      the walk pipeline and the completion (design  one notice a cycle), figure
      available, and did not divide them.                 plan, section 6).                             ``acquire_cycles``, pipeline model
S1    A closing-epoch notice written after the  blocker   The writer acts by the notice's epoch stamp.  ``+test=notices`` (notice of a second
      acquire's acceptance found its entry                A closing-stamped notice that meets another   region 0 to 3 cycles before the
      flagged closing by another region and               region is a table conflict that turns the     acquire), pipeline model
      waited for the walk to end, while the               acquire already accepted into a full
      walk waited for that notice. The acquire            invalidate, and closing notices leave the
      never completed.                                    buffer first (interface specification,
                                                          section 7.2).
S2    A fill replaced a line between a partial  blocker   A fill is held back while a partial store to  ``+test=stores`` (partial store to the
      store's read and its merged write, and              its set has been accepted and has not         victim swept around a fill)
      the merged word of the old line was                 written its merged word (interface
      written into the new line's row.                    specification, section 6.4).
S3    After a reset of the block alone, an      blocker   The block raises its link request only after  ``+test=reset`` (old acknowledge held 12
      acknowledge still high from the old link            it has sampled the acknowledge low, and then  cycles, old fill after reset), message
      was taken for the new one, and requests             waits for it high (interface specification,   model
      left before the L2 had discarded the old            section 6.1).
      ones.
S4    A younger store to a line left for the    blocker   Reads and stores leave through one queue in   ``+test=stores`` (store behind a read
      L2 ahead of an older load's read that               acceptance order, which the L2 serves in      waiting for a credit), message model
      waited for a credit, so the load                    order (interface specification, section
      returned data that included the younger             6.2).
      store.
S5    Hit and notice latencies were counted by  major     One latency rule for every port (interface    fixed-latency and notice forward checks
      different rules. Under the notice rule              specification, section 2.3). Notice forward   of every run, figures
      the hit's output register at edge 7                 keeps three registers, the hit takes exactly  ``hit_latency_cycles`` and
      already uses the eighth cycle, so the               8, and bus stations are the existing          ``notice_forward_cycles``
      spare stage planned for bus stations                registers of edges 3 to 7 (design plan,       (``+test=latency``, ``+test=workload``)
      does not exist.                                     sections 4 and 10).
C2    Hold cells were a sixth of the layout     major     Hold is padded only at ends that miss the     make hold_report (in make signoff),
      (10,956 of 65,281 on F7), most of them              margin, clock gates are copied towards their  sign-off slack of run W5
      not needed on the routed layout.                    registers with a 20 ps skew bound, each scan
                                                          chain is ordered whole by clock leaf, and
                                                          the SRAM clocks lead by 50 ps (design plan,
                                                          sections 7.2, 7.4 and 8.2). Layout F8 holds
                                                          2,226 hold cells, each remaining class with
                                                          its reason in the run record of the hold
                                                          repair.
C3    An earlier form of the acquires run hung  minor     The form that hung was edited into the        port traces of the RTL and the F3
      on the gate-level netlists of layout F3             sources while that sign-off run went on, so   netlists from random starts (run record
      while the RTL passed, and the cause was             the RTL checks had built an earlier form. It  of the F3 hang); gatesim of run W5
      not found.                                          holds every tracker entry across an acquire,
                                                          which a full tracker must refuse (interface
                                                          specification, section 4.1), and it hangs on
                                                          the RTL too. The netlists agree with the RTL
                                                          at every cycle. Nothing changes in the
                                                          design or the flow, and whole runs start
                                                          from a clean checkout.
C4    Four mutants survived, each argued        minor     A phase of the misses run requires one        +test=misses (fill bubbles), sign-off
      without a proof.                                    bubble per load that a fill answers and       mutants of run W5, equivalence runs kept
                                                          kills the install-hint mutant. The            with the tools
                                                          equivalence tool found the other three not
                                                          equal to the design. They change only timing
                                                          that the specification leaves free, or need
                                                          a fill that the L2 must never send, and stay
                                                          listed as survivors (test plan, section 7).
C5    The equivalence check in CI let an        minor     The check proves the netlist equal whatever   make equiv in CI, planted unknown caught
      unknown of the RTL match any value of               an unknown holds, and fails on an undecided   as a failure
      the netlist.                                        proof. The RTL's one reported unknown cannot
                                                          be read, so the RTL is unchanged (run record
                                                          of the unknowns and the strict proof).
C6    The plan described a buffered reset       minor     The plan describes what is built, with its    make reset_report (in make signoff)
      tree, while the layout has the buffering            fanout, stages and worst slack at SS and FF
      of placement and timing repair.                     (design plan, section 7.3).
C7    The bus plan gave planned repeaters and   minor     Section 10 lists the repeaters, their places  make bus_build and make bus_report (in
      layers, and the placed repeaters were               and the routed layers of each stage beside    make signoff); bus_report's store-port
      not compared with it.                               the plan's, and says which stands where they  and bank-address patterns fixed
                                                          differ (design plan, section 10).
====  ========================================  ========  ============================================  ========================================
