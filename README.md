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

**The block is not signed off.** It is routed to a GDS on its designed
floorplan and meets timing at sign-off in both modes, but the whole sign-off
run still fails the DRC deck on the power grid's via stacks, and its clock
check did not finish. The open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it; runs are described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Load-hit bandwidth | at least 70.0 GB/s | 70.41 GB/s | bench, workload run, RTL and final netlist |
| Hit latency | at most 8 cycles | 8 | bench, every run, RTL and final netlist |
| Notice to acquire visibility | at most 6 cycles | 0 | bench, latency run, RTL and final netlist |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | bench, every run, RTL and final netlist |
| Acquire completion | at most 140 cycles | 137 | bench, RTL and final netlist |
| Standard cells | about 48,000 (limit 96,000) | 46,303 synthesized | run P3 |
| Outline | 1.8:1 at 52% at start | 280.206 x 155.79 um core, 52.0% | run P3, floorplan check |
| Setup, 909 ps at SS | no negative slack | +60.3 ps | sign-off slack, layout F5 |
| Hold at FF | no negative slack | +4.2 ps | sign-off slack, layout F5 |
| Scan shift at 10 ns | no negative slack | met in setup and hold | sign-off slack, layout F5 |
| SLVT share | at most 28% of cells | 1.4% | layout F4 |
| Static IR drop | at most 3% per rail | 0.79% VDD, 0.75% VSS | sign-off ir, layout F3 |
| Power on the workload | recorded | about 98 mW (estimate, macro powers assumed) | sign-off power, layout F3 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | sign-off mutants |
| Routing | no open, short or marker | clean | sign-off routing, layout F3 |
| LVS | clean | clean | sign-off lvs, layout F3 |
| DRC | no class beyond a stock block's | 396 M6.W.2 and 44 V7.M7.EN.1 markers on the grid | sign-off drc, layout F3, open |
| Port-register skew | within 45.5 ps of the mean | 26.7 ps worst | clock report, layout F5 (sign-off check open) |

## Status

Done: the specification (`doc/interface.rst`, `doc/plan.rst`), the protocol
models (`doc/models.rst`, `make model`), the full RTL with 24 tracker
entries, the self-checking testbench with its reference model, constraints
for the `func` and `shift` modes, and the flow to a routed GDS with a
designed clock tree and scan chains stitched by location. The project's own
checks (`make scan-shift`, `make reset-x`, `make netlist-latency`, the
floorplan check and the clock report) pass on the routed netlist.

Open: the grid's DRC markers, the clock check of a whole sign-off run, the
bus plan's routed slacks, and RTL freeze, which is not declared yet. An
earlier form of the acquires run hung on the gate-level netlists of layout F3
but not on the RTL. It passes on the netlists of layout F5, as does its
rewritten form, and the cause on F3 was not isolated.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks of the sign-off command (bench, coverage, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final` | clock tree, routing, final stage and GDS |
| `make scan-shift reset-x netlist-latency` | the project's own scan, reset and latency checks on the final netlist |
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
