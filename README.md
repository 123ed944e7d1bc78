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
write notices pass north to south in exactly 3 cycles.

![Final layout F8: tag column and region copies west, data array in two banks of eight columns, crossbar east; fill and grid hidden](doc/layout_final.png)

The picture is the final layout F8, drawn by `flow/picture.tcl` with the
fill and the grid hidden. `doc/layout_placed.png` is the placed layout of
run P3.

**Release 1.0 is commit 6ef6d5d.** Its release run R1, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder,
ended in SIGNOFF PASS with 30 checks passed and none open, the release bars,
the record check against run W5, the frozen outline's goal and the faults
planted for the project's own checks included. The project's own checks and
the check of the hand-off views passed on the same layout. The pending list
is empty. The recording run W5 (commit 79820d9, `SIGNOFF_FLAGS=--record`)
gave the same layout and figures.

## Targets and results

The figures below are those of release run R1 on commit 6ef6d5d, which
rebuilt layout F8 from a clean checkout with an empty build folder; each
equals that of the recording run W5 on commit 79820d9. Runs are described
in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Load-hit bandwidth | at least 70.0 GB/s | 70.41 GB/s | bench, workload run, RTL and final netlist, run R1 |
| Hit latency | at most 8 cycles | 8 | bench, every run, RTL and final netlist, run R1 |
| Notice to acquire visibility | at most 6 cycles | 0 | bench, latency run, RTL and final netlist, run R1 |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | bench, every run, RTL and final netlist, run R1 |
| Acquire completion | at most 140 cycles | 137 | bench, RTL and final netlist, run R1 |
| Standard cells | about 48,000 (limit 96,000) | 46,453 synthesized, 56,695 in the final layout (2,226 hold cells) | sign-off size in run R1, final stage of layout F8 |
| Outline | 1.8:1 at 52% at start; die at most 45,556 um2 | 280.206 x 155.79 um core, 52.0%; die 45,555.5 um2 | floorplan check and sign-off goals, run R1 |
| Setup, 909 ps at SS | no negative slack | +36.5 ps | sign-off slack, run R1 |
| Hold at SS, TT and FF | no negative slack | +3.2 ps (FF) | sign-off slack, run R1 |
| Scan shift at 10 ns | no negative slack | +9.12 ns setup, +3.2 ps hold | sign-off slack, run R1 |
| SLVT share | at most 28% of cells | 2.3% (1,295 of 56,695) | final stage, layout F8 |
| Static IR drop | at most 3% per rail | 1.01% VDD, 1.15% VSS (estimate, macro powers assumed) | sign-off ir, run R1 |
| Power on the workload | recorded | 157.6 mW at TT, 135.0 mW of it in the macros (estimate) | sign-off power, run R1 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, run R1 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off mutants, run R1 |
| Routing | no open, short or marker | clean | sign-off routing, run R1 |
| LVS | clean | clean | sign-off lvs, run R1 |
| DRC | no class beyond a stock block's | none in ten draws of 99 windows on F8 (R1, which drew the windows of W5, and seeds 2 to 10), together 298 of the 493 windows (60.4%) | sign-off drc, run R1 |
| Port-register skew | within 45.5 ps of the mean | 22.3 ps worst (sign-off), 25.7 ps (clock report, SS, west) | sign-off clocks and clock report, run R1 |
| Bus stages | no negative slack | +129.6 ps worst setup, +6.2 ps worst hold | bus report, run R1 |

## RTL freeze

The RTL is frozen at commit 4f8d6bf, the last change to `rtl/`. The final
outline is a die of 284.526 x 160.11 um with a core of 280.206 x 155.79 um
(1.80:1), inset 2.16 um on each side, at 52.0% starting utilization (cells,
taps and macros over the core on the floorplan), and the locked limits hold
it as a goal on the die area. From here on an RTL change needs a reason from
a report, a review finding or a failing test, recorded in `runs/`. The
closure at the frozen outline changed no RTL: the one unknown that the
equivalence reference reports cannot be read (run record "Unknowns in the
RTL and the strict equivalence proof").

## Status

Done: the specification (interface specification and design plan), the
protocol models (`make model`), the full RTL with 24 tracker
entries, the self-checking testbench with its reference model, constraints
for the `func` and `shift` modes, and the flow to a routed and signed-off
GDS with a designed clock tree whose clock gates are copied towards their
registers, scan chains stitched by location and ordered by clock leaf, a
grid on M5 to M9 and a hold ECO on the routed database. The runs are
recorded in `runs/`, with the sign-off figures of W5 in `runs/signoff.csv`.
`make views` builds the hand-off views (GDS, LEF, Liberty for each mode at
SS and FF, netlist, SPEF and SDC), described with the pins, port budgets,
clock and power in `doc/integration.rst`. Five of the project's own checks
have a planted fault that the sign-off command's faults check runs.

The closure at the frozen outline cut the hold cells from 10,956 (F7) to
2,226 (F8), by padding only the ends that miss hold, copying clock gates to
the leaves, ordering each scan chain whole by clock leaf and leading the
SRAM clocks by 50 ps. Each remaining class has its reason in the run record
of the hold repair. The equivalence check in CI now proves the netlist
equal to the RTL whatever an unknown holds. The plan gives the reset
distribution as built (section 7.3) and the bus plan as built, with each
stage's repeaters, layers and routed slack (section 10). The gate-level hang
of the acquires run on layout F3 is explained in its run record: a test form
that was edited in during that run and hangs on the RTL too.

Known weaknesses: the DRC deck of the sign-off command runs on sampled
windows of 99 of the die's 493, not on the whole die. On F8 ten draws
together took 60.4% of the windows. On F7 ten took 61%, and the windows that
no draw took lay mostly over the data macros. Three mutants survive (test
plan, section 7). The equivalence tool found each of them not equal to the
design, and they change only timing that the specification leaves free, or
need a fill that the L2 must never send, so no test from the specification
can catch them. Of the 2,226 hold cells, 1,155 are on port inputs into
registers clocked up to 26 ps after the mean arrival, which the locked
budgets' minimum delay of 0 asks for. Hold at sign-off is +3.2 ps, because
the ECO pads only to 6 ps on the flow's extraction. The reset registers'
outputs are buffered by the flow's repair (46 cells in 10 stages on the main
one), not by a tree of their own design, with +153 ps of setup slack or
more. Power and IR drop are estimates because the macros have no power
views. The hand-off views were checked against each other and the netlist
but were not read by a parent design.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks of the sign-off command (bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final` | clock tree, routing, final stage and GDS |
| `make scan-shift reset-x netlist-latency` | the project's own scan, reset and latency checks on the final netlist |
| `make model` | the two protocol models (needs Debian's `rumur`, outside CI) |
| `make bus_report bus_build layer_use` | routed slack, repeaters and layers of each bus stage, and track use over the data macros |
| `make hold_report reset_report port_report clock_report` | hold cells by class and asking corner, reset fanout and slack, port groups' slack, clock arrivals by edge |
| `make views check_views` | hand-off views (GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC) in `build/flow/views`, then their check as they stand |
| `make signoff` | the layout to the final stage, a whole sign-off run, the project's own checks and the hand-off views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

Every result rebuilds from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release` (about 95 minutes on 15 cores, run R1), which
compares its figures with `runs/signoff.csv`. The sign-off command
`signoff` is a required tool; only its SIGNOFF PASS signs the block off. The tools behind synthesis, layout, simulation and
equivalence, with their versions, are described in `tools/README.rst`.
Stages rerun when the content of their inputs changes. `build/` may be a link
to a cache folder.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, latencies, ordering and reset behaviour |
| `doc/plan.rst` | units, memories, pipelines, budgets, floorplan, clocking and bus plan |
| `doc/units_notice.rst` | notice, region-table and walk units |
| `doc/models.rst` | protocol models, findings and testbench cases |
| `doc/testplan.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings and their covering tests |
| `doc/integration.rst` | hand-off views, pins, clock, power and hold at the parent |
| `runs/runs.rst` | table of runs and their records |
