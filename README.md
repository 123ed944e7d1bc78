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

![Placed layout: tag column and region copies west, data array in two banks of eight columns, crossbar east](doc/layout_placed.png)

The picture is the placed layout of run P3, drawn by `flow/picture.tcl`.

**The block is not signed off.** It is placed on its designed floorplan
with timing met before the clock tree; the clock tree, routing, GDS and a
whole sign-off run are the next work, and the open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Load-hit bandwidth | at least 70.0 GB/s | 70.41 GB/s | bench, workload run, commit 4dc5ca2 |
| Hit latency | at most 8 cycles | 8 | bench, every run |
| Notice to acquire visibility | at most 6 cycles | 0 | bench, latency run |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | bench, every run |
| Acquire completion | at most 140 cycles | 137 | bench, acquires and notices runs |
| Standard cells | about 48,000 (limit 96,000) | 46,303 synthesized | run P3 |
| Outline | 1.8:1 at 52% at start | 280.206 x 155.79 um core, 52.0% | run P3, floorplan check |
| Setup at 909 ps, slow corner | no negative slack | +97.2 ps placed, ideal clock | run P3 (not signed off) |
| SLVT share | at most 28% of cells | 4.0% synthesized | run P3 |
| Static IR drop | at most 3% per rail | not yet measured by sign-off | open |
| Coverage | 90% lines and branches | 100% and 100% | sign-off function checks |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30, 12 of 20 | sign-off function checks, open |
| Routing, DRC, LVS, antennas | clean | not yet run | open |

## Status

Done: the specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
models (`doc/models.rst`, `make model`), the full RTL with 24 tracker
entries, the self-checking testbench with its reference model, constraints
for the `func` and `shift` modes, and the flow through placement with scan
chains stitched by location.

Open: the mutant score, the clock tree, routing, GDS, the whole sign-off
run in both modes, the project's own scripts for scan shift, four-state
reset and final-netlist latencies, and the bus plan's routed slacks.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks of the sign-off command (bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make model` | the two protocol models (needs Debian's `rumur`, outside CI) |
| `make signoff` | the layout to the final stage and a whole sign-off run |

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
| `runs/runs.rst` | table of runs and their records |
