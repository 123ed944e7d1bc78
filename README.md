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

![Final layout F7: tag column and region copies west, data array in two banks of eight columns, crossbar east; fill and grid hidden](doc/layout_final.png)

The picture is the final layout of run F7, drawn by `flow/picture.tcl` with
the fill and the grid hidden. `doc/layout_placed.png` is the placed layout
of run P3.

**The block is signed off.** A whole run of the sign-off command on layout
F7, rebuilt from a clean checkout by `make signoff` (run W4, commit 6555077),
ended in SIGNOFF PASS with 29 checks passed and none open, the faults
planted for the project's own checks included. The project's own checks and
the check of the hand-off views passed on the same layout, and the recorded
figures equal those of the earlier whole run W2. The pending list is empty.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.
Layout F7 was rebuilt from a clean checkout by `make signoff`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Load-hit bandwidth | at least 70.0 GB/s | 70.41 GB/s | bench, workload run, RTL and final netlist |
| Hit latency | at most 8 cycles | 8 | bench, every run, RTL and final netlist |
| Notice to acquire visibility | at most 6 cycles | 0 | bench, latency run, RTL and final netlist |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | bench, every run, RTL and final netlist |
| Acquire completion | at most 140 cycles | 137 | bench, RTL and final netlist |
| Standard cells | about 48,000 (limit 96,000) | 46,453 synthesized, 65,281 in the final layout | sign-off size in run W4, final stage of layout F7 |
| Outline | 1.8:1 at 52% at start | 280.206 x 155.79 um core, 52.0% | floorplan check, layout F7 |
| Setup, 909 ps at SS | no negative slack | +62.8 ps | sign-off slack, layout F7 |
| Hold at SS, TT and FF | no negative slack | +8.5 ps (FF) | sign-off slack, layout F7 |
| Scan shift at 10 ns | no negative slack | +9.15 ns setup, +8.5 ps hold | sign-off slack, layout F7 |
| SLVT share | at most 28% of cells | 1.2% (808 of 65,281) | final stage, layout F7 |
| Static IR drop | at most 3% per rail | 1.01% VDD, 1.15% VSS (estimate, macro powers assumed) | sign-off ir, layout F7 |
| Power on the workload | recorded | 157.8 mW at TT, 135.0 mW of it in the macros (estimate) | sign-off power, layout F7 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | sign-off mutants, run W4 |
| Routing | no open, short or marker | clean | sign-off routing, layout F7 |
| LVS | clean | clean | sign-off lvs, layout F7 |
| DRC | no class beyond a stock block's | none in ten draws of 99 windows, together 299 of the 493 windows (61%) | sign-off drc, run W4 and nine more draws on layout F7 |
| Port-register skew | within 45.5 ps of the mean | 19.8 ps worst (sign-off), 21.2 ps (clock report, SS, south) | sign-off clocks and clock report, layout F7 |
| Bus stages | no negative slack | +113.0 ps worst setup, +5.5 ps worst hold | bus report, layout F7 |

## RTL freeze

The RTL is frozen at commit 4f8d6bf, the last change to `rtl/`. The final
outline is a die of 284.526 x 160.11 um with a core of 280.206 x 155.79 um
(1.80:1), inset 2.16 um on each side, at 52.0% starting utilization (cells,
taps and macros over the core on the floorplan). From here on an RTL change
needs a reason from a report, a review finding or a failing test, recorded
in `runs/`.

## Status

Done: the specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
models (`doc/models.rst`, `make model`), the full RTL with 24 tracker
entries, the self-checking testbench with its reference model, constraints
for the `func` and `shift` modes, and the flow to a routed and signed-off
GDS with a designed clock tree, scan chains stitched by location, a grid on
M5 to M9 and a hold ECO on the routed database. The bus plan gives each
stage's routed slack (`doc/plan.rst`, section 10.1), and the runs are
recorded in `runs/`, with the sign-off figures in `runs/signoff.csv`.
`make views` builds the hand-off views (GDS, LEF, Liberty for each mode at
SS and FF, netlist, SPEF and SDC), described with the pins, clock and power
in `doc/integration.rst`. Five of the project's own checks have a planted
fault that the sign-off command's faults check runs
(`runs/own_check_faults.rst`).

Known weaknesses: the DRC deck of the sign-off command runs on sampled
windows, not on the whole die. Ten draws of 99 windows found no judged
marker and together covered 299 of the 493 windows. The draw favours
windows with many shapes, so the windows that no draw took lie mostly over
the data macros, where the grid and the M5 to M7 routing over the macros
were not checked by the deck. Four mutants survive, each listed with the
reasoning that it changes nothing at the ports (`doc/testplan.rst`,
section 7). Hold cells are about a sixth of the cells
(10,956), mostly on inputs with a zero minimum delay into registers behind
clock gates. The outputs of the reset registers are buffered by the flow's
repair, not by a tree of their own design, and their paths meet timing.
Where the RTL holds an unknown value, the equivalence check in
CI lets it match anything, a weaker claim than the sign-off command's own
proof against the RTL, which passed. Power and IR drop are estimates
because the macros have no power views. The hand-off views were checked
against each other and the netlist but were not read by a parent design.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks of the sign-off command (bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final` | clock tree, routing, final stage and GDS |
| `make scan-shift reset-x netlist-latency` | the project's own scan, reset and latency checks on the final netlist |
| `make model` | the two protocol models (needs Debian's `rumur`, outside CI) |
| `make bus_report layer_use` | routed slack of each bus stage, and track use over the data macros |
| `make views check_views` | hand-off views (GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC) in `build/flow/views`, then their check as they stand |
| `make signoff` | the layout to the final stage, a whole sign-off run, the project's own checks and the hand-off views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

The sign-off command `signoff` is a required tool; only its SIGNOFF PASS
signs the block off. The tools behind synthesis, layout, simulation and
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
