<!-- ------------------------------------------------------------------------
  README.md
  Brickwork-L1D block overview and status
------------------------------------------------------------------------- -->

# Brickwork-L1D

Brickwork-L1D is the vector L1 data cache of one compute unit: 32 KB in
512 lines of 64 bytes, 4 ways by 128 sets, write-through with no dirty state,
with acquire invalidation filtered by the 4 KB regions that other agents
wrote in the closing epoch. The block `brickwork_l1d` is one flat level in
ASAP7 with 24 SRAM macros, timed at SS, 0.63 V, 100 C. Release 3.0 is its
1.2 GHz grade: closed at 833 ps, and signed off on the same layout at
909 ps (1.1 GHz) as well. Load hits return one line per cycle at a latency
of 8 cycles, and remote write notices pass north to south in exactly 3
cycles. CONTROL bit 1, filter off, makes every acquire a full invalidate
until software clears it, and bit 2, notice filter off, stops the
recent-region filter of notices from dropping any. Release 3.0 keeps the
function, cycle counts, outline, pins and pin order of release 2.1 and
replaces it in the parent.

![Release 3.0 layout F12: tag column and region copies west, data array in two banks of eight columns, crossbar east; spare cells highlighted, fill and grid hidden](doc/layout_3_0.png)

The picture is layout F12 with its spare cells highlighted, drawn by
`flow/picture.tcl` with the fill and the grid hidden (`make
picture_spares`). `doc/layout_3_0_cluster.png` shows spare cluster 02 close
up.

**Release 3.0 is commit 14a1482.** Its release run R5, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder,
rebuilt layout F12 (its DEF and netlists equal those of run W10) and signed
off both configurations: SIGNOFF PASS with 31 checks at 1.2 GHz
(`signoff/brickwork_l1d_1200mhz.toml`) and at 1.1 GHz
(`signoff/brickwork_l1d.toml`), none open, the release bars, the record
checks against W10, the frozen check against release 2.1's pins and
outline, the goals and the six planted faults of each included. The
project's own checks, the equivalence tool on the final netlist and the
check of the hand-off views passed in the same run, in 68.6 minutes, and
the pending list is empty. Later commits change documents and run records
only.

## Targets and results

The figures below are those of release 3.0 in release run R5 on commit
14a1482, which rebuilt layout F12 from a clean checkout with an empty build
folder; each equals that of the recording run W10 (`runs/release_3_0.rst`).
Runs are described in `runs/`.

| Target | Specification | 1.2 GHz grade (833 ps) | 1.1 GHz (909 ps) | Source |
|---|---|---|---|---|
| Load-hit bandwidth | at least 76.5 GB/s (70.0 at 1.1 GHz) | 76.83 GB/s | 70.41 GB/s | bench, workload run |
| Hit latency | at most 8 cycles | 8 | 8 | bench, every run, RTL and both netlists |
| Notice to acquire visibility | at most 6 cycles | 0 | 0 | bench |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | 3 (every notice) | bench |
| Acquire completion | at most 140 cycles | 137 | 137 | bench |
| Twelve runs | pass | pass on the RTL, the synthesized and final netlists and in the netlist latency check | pass on the RTL and both netlists | sign-off bench and gatesim, netlist latency |
| Drop-in for release 2.1 | ports, pins, pin order and outline kept | 0 changes | 0 changes | sign-off frozen, views check |
| Setup at SS | no negative slack | +13.5 ps | +89.5 ps | sign-off slack |
| Hold at SS, TT and FF, both modes | at least 6 ps (goal), 10 ps in the flow | +9.71 ps (FF), +14.2 ps (TT), +16.0 ps (SS); the flow reads +10.0 ps at FF | same | sign-off slack and goals, final report |
| Scan shift at 10 ns | no negative slack | +9.18 ns setup, +9.71 ps hold; 16 chains of 913 to 914 flops | same | final report, scan check |
| Port-register skew | within 41.7 ps of the mean (45.5 at 1.1 GHz) | 20.0 ps worst | same | sign-off clocks, clock report |
| Standard cells | about 48,000 (limit 96,000) | 46,432 synthesized, 59,529 in the final layout | same layout | sign-off size, final report |
| Outline | die at most 45,556 um2 | 280.206 x 155.79 um core; die 45,555.5 um2 | same | sign-off goals |
| SLVT share | at most 28% of cells | 5.7% (3,391 of 59,529) | same | final stage |
| Static IR drop | at most 3% per rail | 1.11% VDD, 1.26% VSS (estimate) | 1.01% VDD, 1.16% VSS (estimate) | sign-off ir |
| Power on the workload | recorded | 172.5 mW at TT (estimate) | 157.8 mW at TT (estimate) | sign-off power |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Equivalence | netlists equal to the RTL | proved by the sign-off command's equiv and rtl checks, and by the equivalence tool on the final netlist (19 s) | same | sign-off equiv and rtl, `make equiv_final` |
| Routing, LVS | clean | clean | clean | sign-off routing, lvs |
| DRC | no class beyond a stock block's | none in the 99 windows drawn | same | sign-off drc |

The timing plan of the grade, with the classes that 833 ps made fail on
release 2.1's layout and the fix of each, is `doc/timing_1200mhz.rst`, and
the record of the grade is `runs/release_3_0.rst`.

## Earlier releases

Each release rebuilds from a clone checked out at its commit with `make
signoff SIGNOFF_FLAGS=--release`, which signs it off with its own
configurations. Their lock check now compares them with a lock that holds
both grades' limits and release 2.1's testbench, so it fails there (seen
at c2b33c1: 5 of 10 locked files changed), while every other check still
judges the release as it was.

| Release | Commit | Release run | Content |
|---|---|---|---|
| 2.1 | c2b33c1 | R4, SIGNOFF PASS with 31 checks for 2.1 and for 2.0 | CONTROL bit 2 as a metal-only ECO on 2.0's spares (`runs/release_2_1.rst`) |
| 2.0 | 13e9d9e | R3, SIGNOFF PASS with 31 checks | respin with CONTROL bit 1 in the RTL and spare cells (`runs/release_2_0.rst`) |
| 1.1 | e0a555a | R2, SIGNOFF PASS with 31 checks | CONTROL bit 1 as a functional ECO (`runs/release_1_1.rst`) |
| 1.0 | 6ef6d5d | R1, SIGNOFF PASS with 30 checks | first release (`runs/release_1_0.rst`) |

The scripts and patches of the two ECOs, which release 3.0's layout does
not need, are kept unchanged in `eco/release_1_1/` and `eco/release_2_1/`.
They run from `eco/` in a clone at e0a555a and at c2b33c1 respectively,
through that commit's `make signoff`, and no target or CI step of this tree
reads them.

## RTL

The RTL is that of release 2.0 with release 2.1's change applied, so that
`register_port` holds CONTROL bits 0 to 2. The testbench and both grades'
limits are locked. The RTL, constraints and `design.json` are not, because
a grade may restructure logic inside the fixed cycle counts, but every RTL
change needs a reason from a report, keeps every cycle count and is judged
by the locked bench. Release 3.0 changed no RTL for timing: the trials and
F12 closed 833 ps with synthesis at the grade's period, flavour and sizing.
The outline is a die of 284.526 x 160.11 um with a core of 280.206 x
155.79 um (1.80:1), as frozen at release 1.0.

## Status

Done: the specification (interface specification and design plan), the
protocol models (`make model`), the full RTL with 24 tracker entries and
CONTROL bits 0 to 2, the self-checking testbench with its reference model,
constraints for the `func` mode at either grade and the `shift` mode, and
the flow to a routed and signed-off GDS with a designed clock tree whose
clock gates are copied towards their registers, scan chains stitched by
location and ordered by clock leaf, spare cells sited by logic density near
ungated registers with delay cells beside the port registers, a grid on M5
to M9, and hold closed to 10 ps on sign-off's extraction. `make views`
builds the hand-off views (GDS, LEF, Liberty for each mode at SS and FF and
for `func` at both grades, netlist, SPEF, SDC and the spare-cell report),
described with the pins, what a parent keeps and reads again, port budgets,
clock, power and hold margin in `doc/integration.rst`. Each sign-off
configuration holds eight planted faults, one or two for each of seven of
the project's own checks, which the sign-off command's faults check runs. The runs are recorded in `runs/`,
with the figures of W10 in `runs/signoff.csv` for both configurations.

Known weaknesses: the tightest paths are north inputs, between +13.5 and
about +19 ps at 833 ps. The worst is the enable of a fill slot's clock
gate, timed against a gate clock about 130 ps ahead of the port budgets'
reference. The inputs' least delay of 0 makes hold pads at FF, which cost
up to 180 ps at SS on `l2_fill_data`, and 388 of its 512 bits keep over 20
ps of hold at FF, more than the 10 ps margin needs; no pass takes such pads
out again. Sign-off reads the worst hold as +9.71 ps at a data macro's
write data, 0.3 ps below the flow's 10 ps margin, so the room above the 6
ps goal is 3.7 ps there. Input hold is signed off with the constraints'
BUFx4 drivers at the ports; with an ideal driver it reads +2.6 ps at FF
(run W11, hand-off views record, section 3). The clock tree of F12 is 13 to
21 ps later than 2.0's, so a parent must balance its tree again. The
equivalence tool proves the routed netlist only by folding the tree's
copies of each clock gate into the original first, which assumes that the
copies power up alike (tools notes, section 3). The bench checks
`NOTICES_FILTERED` exactly only until a notice overflows, and bounds it
after. The DRC deck of the sign-off command runs on sampled windows of 99
of the die's 493, not on the whole die. Three mutants survive (test plan,
section 7). Five spare clusters, in the crossbar band and two corners, hold
gates only, because no ungated register lies within their reach. Only
registers carry their unit's name in the flat netlist, so spare reach by
unit is measured on registers. Power and IR drop are estimates because the
macros have no power views. The hand-off views were checked against each
other, the netlist and release 2.1's pins, but were not read by a parent
design.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks at 1.1 GHz (lock, design, bench, coverage, mutants), lock, design and bench at 1.2 GHz, the flow through spare cells and placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan, global placement, spare cells and placement into `build/flow` |
| `make final` | clock tree, routing, two hold rounds on sign-off's extraction, final extraction, GDS and picture |
| `make final_report` | setup, hold and slew of each mode at SS, TT and FF on sign-off's extraction, and the worst ends by unit; fails under 10 ps of hold |
| `make timing_classes` | failing setup ends by class at 833 ps (`CLASS_DB`, `CLASS_SPEF` and `CLASS_PERIOD` name another layout or period) |
| `make check_floorplan check_final` | floorplan, scan and spare-cell targets of the floorplan, placed and routed DEFs |
| `make clock_report bus_report bus_build hold_report reset_report port_report layer_use` | the project's reports of the routed layout; the clock, bus, hold, reset and port reports time it on sign-off's extraction at SS, TT and FF and fail without it, and the hold report classes hold cells against the flow's 10 ps margin |
| `make hold_report_cases` | the hold report on F12 with a hold miss planted at TT alone, which must file a tree that only the margin asks for and one that only TT asks for as such |
| `make scan-shift reset-x netlist-latency netlist-latency-synth` | scan shift through every chain, four-state reset, and the testbench runs with their bounds at 833 ps on the final and the synthesized netlist |
| `make equiv equiv_final` | the equivalence tool on the placed and on the routed netlist |
| `make views check_views` | hand-off views in `build/flow/views`, then their check as they stand, with the pins compared with release 2.1 |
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
| `doc/plan.rst` | units, memories, pipelines, budgets, floorplan, clocking, bus plan and spare cells |
| `doc/timing_1200mhz.rst` | timing plan of the 1.2 GHz grade |
| `doc/eco_notice_filter.rst` | plan of the release 2.1 notice filter-off ECO, kept as its record |
| `doc/eco_filter_off.rst` | plan of the release 1.1 filter-off ECO, kept as its record |
| `doc/units_notice.rst` | notice, region-table and walk units |
| `doc/models.rst` | protocol models, findings and testbench cases |
| `doc/testplan.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings and their covering tests |
| `doc/integration.rst` | hand-off views, pins, clock, power and hold at the parent |
| `runs/runs.rst` | table of runs and their records |
