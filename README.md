<!-- ------------------------------------------------------------------------
  README.md
  Brickwork-L1D block overview and status
------------------------------------------------------------------------- -->

# Brickwork-L1D

Brickwork-L1D is the vector L1 data cache of one compute unit: 32 KB in
512 lines of 64 bytes, 4 ways by 128 sets, write-through with no dirty state,
with acquire invalidation filtered by the 4 KB regions that other agents
wrote in the closing epoch. The block `brickwork_l1d` is one flat level in
ASAP7 with 24 SRAM macros, timed at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C.
Load hits return one line per cycle at a latency of 8 cycles, and remote
write notices pass north to south in exactly 3 cycles. CONTROL bit 1, filter
off, makes every acquire a full invalidate until software clears it, and
CONTROL bit 2, notice filter off, stops the recent-region filter of notices
from dropping any. Release 2.0 is laid out again from the bit 1 RTL with
spare cells for fixes in metal only, and replaces release 1.1 in the parent
unchanged. Release 2.1 adds bit 2 as the first metal-only change on those
spares: every cell of 2.0 keeps its master and place.

![Release 2.1 layout: tag column and region copies west, data array in two banks of eight columns, crossbar east; the 14 spares used and the 41 nets routed again highlighted, fill and grid hidden](doc/layout_2_1.png)

The picture is the release 2.1 layout F11 with the spares that it uses and
the nets that it routed again highlighted, drawn by `flow/picture.tcl` with
the fill and the grid hidden (`make eco_pictures`). `doc/layout_2_1_port.png`
shows cluster 02 beside the register port close up, and `doc/layout_2_0.png`
the release 2.0 layout F10 with its 27 spare clusters.

Release 3.0, the 1.2 GHz grade of the same block, is in work on this
branch: the sources hold release 2.1's function (CONTROL bits 0 to 2) in the
RTL and its twelve testbench runs, and the block is to be signed off at
833 ps and at 909 ps on one layout. Until that layout is signed off, the
figures below are those of release 2.1.

## Earlier releases

Each release rebuilds from a clone checked out at its commit with `make
signoff SIGNOFF_FLAGS=--release`, which signs it off with its own
configurations. Their lock check now compares them with a lock that holds
both grades' limits and release 2.1's testbench, so it fails there, while
every other check still judges the release as it was.

| Release | Commit | Release run | Content |
|---|---|---|---|
| 2.1 | c2b33c1 | R4, SIGNOFF PASS with 31 checks for 2.1 and for 2.0 | CONTROL bit 2 as a metal-only ECO on 2.0's spares (`runs/release_2_1.rst`) |
| 2.0 | 13e9d9e | R3, SIGNOFF PASS with 31 checks | respin with CONTROL bit 1 in the RTL and spare cells (`runs/release_2_0.rst`) |
| 1.1 | e0a555a | R2, SIGNOFF PASS with 31 checks | CONTROL bit 1 as a functional ECO (`runs/release_1_1.rst`) |
| 1.0 | 6ef6d5d | R1, SIGNOFF PASS with 30 checks | first release (`runs/release_1_0.rst`) |

## Targets and results

The figures below are those of release 2.1 in release run R4 on commit
c2b33c1, which rebuilt layouts F10 and F11 from a clean checkout with an
empty build folder; each equals that of the recording run W9
(`runs/release_2_1.rst`). Release 2.0's figures in the same run equal those
of R3 and W8 (`runs/release_2_0.rst`). Runs are described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Load-hit bandwidth | at least 70.0 GB/s | 70.41 GB/s, also with bit 2 set under notices | bench, workload and notice filter-off runs, RTL and final netlist |
| Hit latency | at most 8 cycles | 8 | bench, every run, RTL and final netlist |
| Notice to acquire visibility | at most 6 cycles | 0 | bench, latency and notice filter-off runs, RTL and final netlist |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | bench, every run, RTL and final netlist |
| Acquire completion | at most 140 cycles | 137 | bench, RTL and final netlist |
| Notice filter-off run and the other eleven runs | pass | pass on the patched RTL, the synthesized and final netlists (gatesim) and in the netlist latency check | sign-off bench and gatesim, netlist latency |
| Metal-only change on release 2.0 | base layers, ports, pins, pin order, outline, clock tree and grid layers kept | 0 changes but the bit's flop as a new sink; 0 cells added, removed, moved or resized; 41 nets rerouted (plan: 41) | sign-off frozen and goals |
| Spare cells | used from the clusters of release 2.0 | 14 used in clusters 00, 02, 03 and 07; 688 of 702 left, 23 clusters whole | floorplan check, spare-cell report |
| Standard cells | about 48,000 (limit 96,000) | 46,477 synthesized (patched RTL), 57,375 in the final layout, as in 2.0 | sign-off size, final report |
| Outline | die at most 45,556 um2 | 280.206 x 155.79 um core; die 45,555.5 um2 | sign-off goals |
| Setup, 909 ps at SS | no negative slack | +29.2 ps (a hold pad on `address_q[1]`; +48.7 ps in 2.0) | sign-off slack |
| Hold at SS, TT and FF, both modes | at least 6 ps (goal) | +6.05 ps (FF), +8.8 ps (TT), +9.5 ps (SS) | sign-off slack and goals |
| Scan shift at 10 ns | no negative slack | +9.12 ns setup, +6.05 ps hold; 16 chains of 913 to 914 flops | sign-off slack, scan check |
| SLVT share | at most 28% of cells | 1.1% (604 of 57,375) | final stage of 2.0, cells unchanged |
| Static IR drop | at most 3% per rail | 1.01% VDD, 1.15% VSS (estimate, macro powers assumed) | sign-off ir |
| Power on the workload | recorded | 157.7 mW at TT, 134.9 mW of it in the macros (estimate) | sign-off power |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off mutants |
| Equivalence | netlist equal to the patched RTL | proved by the sign-off command's equiv and rtl checks; the equivalence tool left it undecided at 892 s | sign-off equiv and rtl, `make eco_equiv` |
| Routing | no open, short or marker | clean | sign-off routing |
| LVS | clean | clean | sign-off lvs |
| DRC | no class beyond a stock block's | none in the 99 windows drawn | sign-off drc |
| Port-register skew | within 45.5 ps of the mean | 22.5 ps worst (sign-off) | sign-off clocks, clock report |

## RTL freeze

The RTL is frozen at commit 4f8d6bf, the last change to `rtl/`. The final
outline is a die of 284.526 x 160.11 um with a core of 280.206 x 155.79 um
(1.80:1), inset 2.16 um on each side, at 52.0% starting utilization (cells,
taps and macros over the core on the floorplan), and the locked limits hold
it as a goal on the die area. From here on an RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`. The
closure at the frozen outline changed no RTL: the one unknown that the
equivalence reference reports cannot be read (run record "Unknowns in the
RTL and the strict equivalence proof"). Since release 1.0 the RTL,
testbench, constraints and `design.json` are locked, and release 1.1 changes
the design only through the patches and scripts in `eco/` of its commit.
Release 2.0's lock holds that function in the RTL.

## Status

Done: the specification (interface specification and design plan), the
protocol models (`make model`), the full RTL with 24 tracker entries and
CONTROL bit 1, the self-checking testbench with its reference model,
constraints for the `func` and `shift` modes, and the flow to a routed and
signed-off GDS with a designed clock tree whose clock gates are copied
towards their registers, scan chains stitched by location and ordered by
clock leaf, spare-cell clusters, a grid on M5 to M9, and hold closed to
6 ps on sign-off's extraction. Release 2.1 adds CONTROL bit 2 through RTL
and testbench patches and a metal-only ECO stage on the spares, with its
own sign-off configuration. `make views` and `make eco_views` build the
hand-off views of releases 2.0 and 2.1 (GDS, LEF, Liberty for each mode at
SS and FF, netlist, SPEF, SDC and the spare-cell report), described with
the pins, what a parent keeps and reads again, port budgets, clock, power
and hold margin in `doc/integration.rst`. Six of the project's own checks
have a planted fault in each sign-off configuration that the sign-off
command's faults check runs. The runs are recorded in `runs/`, with the
figures of W8 (release 2.0) and W9 (release 2.1) in `runs/signoff.csv`.

Known weaknesses: the equivalence tool did not decide the routed netlists
of releases 1.1, 2.0 and 2.1 within 1,200 s (tools notes, section 3); the
sign-off command's `equiv` and `rtl` checks prove them, and the tool proves
the placed netlist in CI. Hold at FF is +6.05 ps in 2.1 (+6.04 ps in 2.0)
against the goal of 6 ps, so a metal fix near a port-input register should
expect to pad it, as 2.1 padded four. The hold pad of `address_q[1]` lies
31 um away and took 2.1's setup from +48.7 to +29.2 ps. The ECO routes every
touched net again in full, the clock leaf of the new flop and the inverted
reset included, because the router cannot extend a held wire; the leaf's
other paths were timed again. The bench checks `NOTICES_FILTERED` exactly
only until a notice overflows, and bounds it after. The DRC deck of the sign-off command
runs on sampled windows of 99 of the die's 493, not on the whole die. Three
mutants survive (test plan, section 7): the equivalence tool found each not
equal to the design, and they change only timing that the specification
leaves free, or need a fill that the L2 must never send. Of the 2,915 hold
cells, 1,578 are on port inputs into registers clocked after the mean
arrival, which the locked budgets' minimum delay of 0 asks for. The spare
flops of eight clusters on the east side lie 34 to 98 um from the nearest flop on a leaf
of the ungated clock tree, because the crossbar's registers are on gated
leaves (spare-cell report). The report does not list the ungated nets that
feed clock gates, which may lie nearer. Only registers carry their unit's name in
the flat netlist, so spare reach by unit is measured on registers. The
reset registers' outputs are buffered by the flow's repair, not by a tree
of their own design. Power and IR drop are estimates because the macros
have no power views. The hand-off views were checked against each other,
the netlist and release 1.1's pins, but were not read by a parent design.
Seven DRC draws on F10 (W8 and seeds 2 to 7) found no judged marker and took
about 266 of the 493 windows together (54%).

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks at 1.1 GHz (lock, design, bench, coverage, mutants), lock, design and bench at 1.2 GHz, the flow through spare cells and placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan, global placement, spare cells and placement into `build/flow` |
| `make final` | clock tree, routing, two hold rounds on sign-off's extraction, final extraction, GDS and picture |
| `make final_report` | setup, hold and slew of both modes at SS, TT and FF on sign-off's extraction, and the worst ends by unit; fails under 6 ps of hold |
| `make check_floorplan check_final` | floorplan, scan and spare-cell targets of the floorplan, placed and routed DEFs |
| `make clock_report bus_report bus_build hold_report reset_report port_report layer_use` | the project's reports of the routed layout |
| `make scan-shift reset-x netlist-latency` | scan shift through every chain, four-state reset and the testbench runs with their bounds on the final netlist |
| `make views check_views` | hand-off views in `build/flow/views`, then their check as they stand, with the pins compared with release 1.1 |
| `make picture_spares spare_figures` | pictures with the spare cells highlighted, and their area and leakage by master |
| `make release_pins` | release 2.1 rebuilt at its commit in a clone, and its pins written to `signoff/release_2_1_pins.def` |
| `make model` | the two protocol models (needs Debian's `rumur`, outside CI) |
| `make signoff` | the layout, a whole sign-off run at 1.2 GHz and at 1.1 GHz, the own checks and the hand-off views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Every result rebuilds from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release`, which compares its figures with
`runs/signoff.csv`. The sign-off command `signoff` is a required tool; only
its SIGNOFF PASS signs the block off. CI leaves to `make signoff` the
layout after placement, the whole sign-off run, the project's own checks on
the routed layout and the views. The tools behind synthesis, layout,
simulation and equivalence, with their versions, are described in
`tools/README.rst`. Stages rerun when the content of their inputs changes,
whatever the thread count. `build/` may be a link to a cache folder.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, latencies, ordering and reset behaviour |
| `doc/plan.rst` | units, memories, pipelines, budgets, floorplan, clocking and bus plan |
| `doc/eco_notice_filter.rst` | plan of the release 2.1 notice filter-off ECO, kept as its record |
| `doc/eco_filter_off.rst` | plan of the release 1.1 filter-off ECO, kept as its record |
| `doc/units_notice.rst` | notice, region-table and walk units |
| `doc/models.rst` | protocol models, findings and testbench cases |
| `doc/testplan.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings and their covering tests |
| `doc/integration.rst` | hand-off views, pins, clock, power and hold at the parent |
| `runs/runs.rst` | table of runs and their records |
