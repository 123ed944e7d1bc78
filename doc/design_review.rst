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
C2    Hold cells were a sixth of the layout     major     Hold is padded only at ends that miss the     make hold_report at the flow's margin
      (10,956 of 65,281 on F7), most of them              margin, clock gates are copied towards their  and corners, with its planted trees
      not needed on the routed layout.                    registers with a 20 ps skew bound, each scan  (make hold_report_cases, run W12), and
                                                          chain is ordered whole by clock leaf, and     sign-off slack of run W5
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

2 Release 1.1 filter-off change
===============================

The filter-off change of release 1.1 was reviewed before its layout work
against the requirements, the interface specification and the change's plan
alone. The table below keeps each fault found with its failing case, the fix
in the interface specification or the plan, and the test or run that covers
it. Row E14 is the fault that the filter-off run found in the corrected
text. The targets named in the last column are those of the release 1.1
commit, and release 2.0 carries the function in its RTL.

====  ========================================  ========  ============================================  ========================================
Id    Failing case                              Severity  Fix or reason for none                        Covering test or run
====  ========================================  ========  ============================================  ========================================
E1    A 1 written to bit 0 between acceptance   high      A table gives each bit's outcome for each     ``+test=filter_off`` (bit 0 written
      and the clearing edge was said both to              load edge. A 1 loaded in bit 0 after the      during the walk, at *c* - 1, *c* and
      act on the next acquire and to be lost.             acceptance and before *c* is lost (section    *c* + 1)
                                                          9.3).
E2    The clearing edge was not defined, so a   medium    *c* is the edge that clears bit 0 and loads   ``+test=filter_off`` (quiet full
      write aimed at it had no expected                   the completion, and *c* = *k* + 3 for a full  invalidate, writes placed from the
      result.                                             invalidate on a quiet block (section 9.3).    completion it measures)
E3    Section 8.2 read the CONTROL bits when    medium    Section 8.2 names the flag loaded at          ``+test=filter_off`` (bit 1 loaded
      the walk starts, against sampling at                acceptance and its causes.                    after acceptance, before the walk)
      acceptance.
E4    After a reset, the first acceptance edge  medium    Section 9.3 gives the take at *h* + 1, the    ``+test=filter_off`` (write and read in
      was ambiguous, so a write presented                 load at *h* + 2 and the first acceptance at   the first cycle after a reset)
      after reset might miss the first                    *h* + 3 or later; section 4.1 uses the same
      acquire.                                            words.
E5    A write in progress when the reset        medium    Section 9.3 states that the held access is    ``+test=filter_off`` (write held
      began is taken again after it, so                   taken again at *h* + 1 and takes effect.      through a reset)
      "filtering is on after reset" was false.
E6    ``LINES_INVALIDATED`` was undefined for   medium    A full invalidate adds nothing; the counter   ``+test=filter_off`` (counter stays 0
      a full invalidate.                                  counts lines of filtered walks (sections      with bit 1 set)
                                                          9.2, 9.3).
E7    "Filter off" could be read as stopping    medium    Section 9.3 states that notice filtering,     ``+test=filter_off`` (notice counters
      notice recording, which would lose                  recording, counting and conflicts are         with bit 1 set)
      notices of an epoch that bit 1 spans.               unchanged. The name is kept, since the bit
                                                          turns off the region filter of acquires.
E8    A driver that writes 1 to force one full  high      None in the design: the bit is read-write     ``+test=filter_off`` (a write of 1
      invalidate clears bit 1, and a reset of             in CONTROL and 0 at reset, as the change      clears bit 1, reset clears both);
      the block turns filtering back on.                  asks. Section 9.3 tells software to write 3   integration notes, section 3
                                                          and to write the bit again after a reset.
E9    The plan had no test change, so the new   high      The plan lists the testbench patch, and the   sign-off of the ECO (bench, coverage,
      logic was unverified and one scan chain             scan check counts each chain's length from    mutants, gatesim); ``make eco_scan_shift``
      grows.                                              the netlist.
E10   The plan's gate-level text implied new    medium    The plan lists the seven new cells: one       sign-off ``frozen``, ``equiv`` and
      take and write registers, and a hand                scan flop and six gates on the release's own  ``rtl`` of runs W6 and R2
      edit could not be rebuilt.                          decode. The edit is a scripted stage on the
                                                          rebuilt database.
E11   Hold padding after the last setup repair  medium    The hold step times both modes at SS, TT and  sign-off slack of both modes at three
      could break setup, and shift mode and               FF, hold repair may not break setup, and      corners; ``make port_report`` on the ECO
      port budgets were not named.                        setup is read again after it.                 layout
E12   Equivalence was planned against a         low       Sign-off's ``rtl`` check compares the ECO     sign-off ``rtl`` and ``equiv`` of runs
      synthesis of the patched RTL only.                  netlist with the patched RTL and its          W6 and R2; ``make eco_equiv`` was left
                                                          ``equiv`` check with the synthesis. The       undecided (tools notes, section 3)
                                                          equivalence tool left the routed netlist
                                                          undecided.
E13   The edge at which a CONTROL read          low       A read taken at *t* returns the bits as they  ``+test=filter_off`` (reads taken at
      samples the bits was not stated.                    stand after *t* (section 9.3).                *c* - 1 and *c*)
E14   A write loaded at the acceptance edge     high      Section 9.3 corrected: the acceptance is      ``+test=filter_off`` (writes loaded at
      acted on that acquire, against the text,            registered, so the bits are read at *k* + 1   *k* and *k* + 1, quiet clearing edge)
      and a quiet full invalidate cleared at              and a quiet full invalidate clears at
      *k* + 3, not *k* + 2.                               *k* + 3.
====  ========================================  ========  ============================================  ========================================

3 Release 2.0 spare cells
=========================

The spare-cell plan of release 2.0 (design plan, section 12) was reviewed
before the layout against the requirements, the interface specification and
the plan alone, by working three post-silicon fixes through it: an inverted
``l2_req_valid``, a hit that must also require a request op other than the
reserved one, and a new CONTROL bit 2 with its read-back. Only faults that
one of these cases showed are findings. The table below keeps each with its
fix and the run that covers it. W8 is the whole sign-off run of release 2.0
(layout F10) and R3 its release run.

====  ========================================  ========  ============================================  ========================================
Id    Failing case                              Severity  Fix or reason for none                        Covering test or run
====  ========================================  ========  ============================================  ========================================
P1    A new CONTROL bit's flop joined to the    major     Section 12.5: a spare flop joins the nearest  spare-cell report of the hand-off views
      nearest clock leaf, behind an event                 leaf of the ungated tree. The spare-cell      (``make views``) in W8 and R3
      counter's clock gate, loads only while              report lists that leaf for every spare flop,
      the counters count.                                 with the distance to its nearest sink and
                                                          its late arrival at SS.
P2    The new bit's data comes from a port      major     Two ``HB1xp67`` delay cells in every          floorplan check of the mix
      input into a flop, the class that needed            cluster (section 12.2), and section 12.5      (``make check_final``) and sign-off
      most hold cells, and the mix had no                 holds every touched path to the block's       ``goals`` (hold at least 6 ps) in W8
      delay cell and the plan no hold rule.               6 ps margin at three corners.                 and R3
P3    A hit qualifier on the late compare adds  major     One ``AND2x2`` and one ``AO21x1`` of every    floorplan check of the mix
      an LVT gate to a path planned in SLVT,              cluster are SLVT (section 12.2). The routed   (``make check_final``), SLVT share in
      and the plan gave no slack for it.                  slack of the hit stage and of each unit is    the flow; slack figures of W8
                                                          in section 12.6.
P4    One inverter after the ``l2_req_valid``   minor     Section 12.5: a polarity fix goes behind the  rule in the plan; the runs it names
      register drives the pin high in the                 reset term and reruns the first cycle after   (``+test=reset``, four-state reset
      first cycle after reset, with the link              reset and the four-state reset check.         check) pass on F10 in W8
      down.  
P5    The cost of a CONTROL bit left out the    minor     Section 12.2 restates the cost. The strobe    none beyond the plan; no fix was made
      clear and the ``QN``-only flop, and the             and select are not kept as named nets,        on a built layout
      write strobe and read select may not                because a fix finds them by the registers
      survive synthesis as nets.                          they drive, as release 1.1 did.
P6    The sites were not listed, and the reach  minor     Section 12.3 lists the 27 sites, judges       floorplan check (``make check_final``)
      table counted registers as if they were             each unit on its registers and adds a row     in W8
      all of a unit's cells.                              for every logic cell of the block.
P7    Every slack in the plan came from the     minor     Section 12.6 gives the routed worst setup     ``make port_report`` and the final
      layout before the spares, none covered              and hold of F10 by port group and the         timing report in W8
      the control paths, and the worst path               place of the worst path.
      was not located.  
P8    ``reg_wdata[31:2]`` pins may stand        minor     None: the pins are those of release 1.1,      sign-off ``frozen`` (pins, pin order)
      anywhere on the south edge, so a new                which the parent holds, so no pin can move.   and the views check against release
      bit could need a long run.                          Section 12.5 states the limit.                1.1's pins in W8 and R3
P9    A spare flop spliced into a chain makes   minor     Every chain holds 913 flops in release 2.0,   ``make scan-shift`` and the floorplan
      it one flop longer than the rest.                   so one splice leaves the lengths one flop     check in W8
                                                          apart, which the scan check allows.
====  ========================================  ========  ============================================  ========================================

4 Release 2.1 notice filter-off ECO
===================================

The release 2.1 notice filter-off ECO plan (the new bit as a metal-only
change on the spare cells of release 2.0) was reviewed before the layout
against the requirements, the interface specification with the new bit and
the plan with its RTL patch alone. The review worked reset alone in traffic
with the bit set, an access in the first cycle after reset, writes of the
bit during a walk and one edge before, at and after the sampling edge of a
notice that the filter would drop, scan shift through the chain that holds
the new flop, hold on ``reg_wdata[2]`` into the flop and setup of the new
terms, and checked the gate mapping against the RTL in every state,
``acquire_accept`` and the recording window included. Those cases passed:
the gates give the table of section 9.4 exactly, and the bounds hold with
the bit set. The faults that the cases showed are listed below. W9 is the
whole sign-off run of the ECO and R4 its release run.

====  ========================================  ========  ============================================  ========================================
Id    Failing case                              Severity  Fix or reason for none                        Covering test or run
====  ========================================  ========  ============================================  ========================================
E1    With bit 0 pending, software reads        minor     Interface sections 9.3 and 9.4: a write       ``+test=notice_filter_off`` (writes
      ``CONTROL`` as 001 and writes 101 to set            rewrites bits 0 and 1 by section 9.3, so      around acquires, a write of 1 clearing
      bit 2; the write rearms bit 0 and the               software writes them as it wants them, and    bits 1 and 2) in W9 and R4
      next acquire is a full invalidate,                  the advice reads "write 3 (7 with bit 2
      against section 9.4's "a write that                 set)"; "both bits" reads "all three bits".
      changes only bit 2 changes no acquire".
E2    With the buffer full in a walk, notices   minor     Interface sections 7.2 and 9.4: the filter    the bench's filter model, which
      X, X on consecutive edges: the RTL                  remembers every notice that it passes, one    remembers an overflowed notice;
      remembers the first X though it                     that finds the buffer full included, and      ``+test=notice_filter_off`` (buffer at
      overflows and drops the second, which               reset and an accepted acquire empty it.       16 with the bit set, four overflows)
      section 7.2 did not allow for.                                                                    in W9 and R4
E3    The plan gave no SS hold figure, timed    minor     Plan section 6 gives hold at SS, TT and FF;   ``make eco_paths`` (every touched net
      the two new scan links in the                       the touched-path report times every touched   and the leaf's other paths, both modes,
      ``func`` mode only, and listed none of              net and the leaf's other paths in both        three corners) and the final report in
      the cases of section 9.4 among its                  modes; plan section 7 lists the cases of      W9; ``+test=notice_filter_off``
      checks.                                             the new run.
E4    Routing the 33 touched nets again in      minor     Plan section 5: the router cannot extend a    sign-off ``frozen`` (base layers, clock
      full replaces the wiring to the 16                  held wire, so touched nets are routed again   tree, V7 to M9) and ``goals``
      sinks of the clock leaf, and nets with              in full, and the held layers are those that   (nets_rerouted at most 41), and
      M6 and M7 wires (the inverted reset)                no touched net uses: V7, M8, V8 and M9. The   ``make eco_paths`` in W9
      break "M6 to M9 unchanged".                         clock tree check judges cells, places and
                                                          sinks; the leaf's paths are timed again.
E5    ``increments_q[26]`` is 0 in every        minor     None: the flop is a scan flop of 2.0's        the chain check of ``eco/connect.tcl``
      state in the RTL, so synthesis could                netlist. The script takes the pair from the   and ``make eco_scan_shift`` (16 chains,
      have removed it and the splice could                netlist and stops unless ``increments_q``     913 to 914 flops) in W9
      not be made as written.                             ``[24]`` feeds ``[26]``'s scan input.
E6    The new wire adds up to about 518 um,     minor     Plan section 5 gives the routed lengths of    ``eco/wires.py`` on the ECO build of W9
      not 450, and bit 1's data path has two              the 41 nets (1,083 um), and section 6 gives
      gates, not one.                                     bit 1's path as two gates.
====  ========================================  ========  ============================================  ========================================

5 Release 3.0, the 1.2 GHz grade
================================

The plan's section on the 1.2 GHz grade and the grade's limits were reviewed
before the limits were locked. Rows G1 to G4 keep those findings. The
timing plan of the grade (the Brickwork-L1D 1.2 GHz timing plan) was then
reviewed before the final layout against the requirements, that section,
the grade's limits and the timing plan alone, with release 2.1's layout and
trial G3 to work cases on. The review worked the worst path of each class
on G3, hold in both modes at SS, TT and FF, scan shift at 10 ns across
clock leaves, the notice forward stages against the north and south
budgets, the port-register skew, the IR drop at the grade's power and the
plan's arithmetic. Those cases passed: every class of release 2.1 that
failed at 833 ps passes on G3, hold is at least +10.0 ps at every corner,
the port registers lie within 22.0 ps of the mean and the scaled IR drop is
1.11% on VDD and 1.27% on VSS. The faults that the cases showed are rows T1
to T4. W10 is the whole sign-off run of both grades on F12 and R5 its
release run.

====  ========================================  ========  ============================================  ========================================
Id    Failing case                              Severity  Fix or reason for none                        Covering test or run
====  ========================================  ========  ============================================  ========================================
G1    With port budgets scaled to the cycle, a  serious   Plan section 10 gives each path's starting    timing classes of F11 at 833 ps (G1)
      port stage loses only its window's                  slack as its 909 ps figure less 76 ps and     and of F12 (timing plan, sections 2
      change, yet the plan took 76 ps plus up             names the classes to close.                   and 4; release 3.0 record)
      to 44 ps and put ``l2_link_ack`` near
      -70 ps instead of +15 ps.
G2    One bench clock for both grades: at       serious   Each configuration has its own design file    bench of both configurations in W10 and
      909 ps the 1.2 GHz goal of 76.5 GB/s                and period, and the bench runs at it.         R5 (76.83 and 70.41 GB/s); power and IR
      fails, and at 833 ps the 1.1 GHz goal                                                             of the 1.2 GHz run from its workload
      would pass at 0.91 lines a cycle.
G3    Draft limits scaled the port budgets to   serious   The 1.2 GHz limits keep the requirements'     ``sdc`` and ``slack`` checks of the
      40 to 55% of 833 ps, which hid 32 to 42             delays (365, 410, 500, 455 ps).               1.2 GHz configuration in W10 and R5
      ps an edge against the requirements'
      absolute delays.
G4    ``req_ready`` and ``rst_n`` had no        minor     The 1.2 GHz limits hold ``req_ready`` to      ``sdc`` check of the 1.2 GHz
      locked budget.                                      365 ps out and ``rst_n`` to 455 ps in.        configuration in W10 and R5
T1    The windows table stood before derate     minor     Timing plan section 1 gives the loss to       ``make timing_classes`` and the port
      and setup. An input's budget counts from            derate and setup and the windows measured     report on F12
      a reference clock pin that arrives                  on G3 (north input about 235 ps).
      49.8 ps apart early and late at SS with
      no reconvergence credit, so
      ``ntc_in_region[7]`` kept 196.3 ps, not
      306.
T2    The worst class on G3, ``l2_fill_data``   minor     The port buffers are held while delay cells   F12: no port buffer is a delay cell
      (+24.3 ps), spends 210 of 216 ps in                 pad hold (``flow/port_cells.tcl``). Timing    (1,800 on G3), ``ntc_in_region`` +88.9
      delay cells, one of them the port's                 plan section 4.2 corrected. Repair still      ps; open: ``l2_fill_data`` +18.0 ps,
      buffer turned into a delay cell by hold             pads some fill data bits beyond the margin    388 of its 512 bits over 20 ps of hold
      repair, with FF hold 19 ps over the                 with separate pads (release 3.0 record).      at FF (``make timing_classes``, final
      margin. The notice inputs fell from                                                               report)
      +95.5 to +53.0 ps the same way.
T3    The read data crossing row gave +75.6     minor     Timing plan section 2 names both classes.     ``make timing_classes`` on F12
      ps, which is the fill select inside the
      data array. The column register to
      crossbar input class is +417.3 ps.
T4    The final report's ``shift`` row read     minor     The final report times each mode in a         final report on F12 (``shift`` at SS)
      ``shift.sdc`` over ``func.sdc``, whose              session of its own, with the mode's SDC       and sign-off ``slack`` in W10
      false path to ``scan_out`` stayed, and              alone.
      gave 9191.3 ps against 9142.8 ps alone.
====  ========================================  ========  ============================================  ========================================
