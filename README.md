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
write notices pass north to south in exactly 3 cycles. Release 1.1 adds
CONTROL bit 1, filter off, which makes every acquire a full invalidate until
software clears it.

![Release 1.1 layout: tag column and region copies west, data array in two banks of eight columns, crossbar east; fill and grid hidden](doc/layout_eco.png)

The picture is the release 1.1 layout, drawn by `flow/picture.tcl` with the
fill and the grid hidden (`make eco_pictures`). At this scale it equals the
release 1.0 layout F8 (`doc/layout_final.png`). `doc/layout_eco_port.png`
shows the register port with the ECO's cells highlighted, and
`doc/layout_placed.png` is the placed layout of run P3.

**Release 1.1 is commit e0a555a.** Its release run R2, `make signoff
SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder,
ended in SIGNOFF PASS with 31 checks passed and none open, the release bars,
the record check against run W6, the frozen check against the rebuilt
release layout, the die-area goal, the ECO's goals and the faults planted
for the project's own checks included. The project's own checks on the ECO
layout and the check of the hand-off views passed in the same run, and the
pending list is empty. The recording run W6 gave the same layout and
figures.

**Release 1.0 is commit 6ef6d5d** (release run R1, SIGNOFF PASS with 30
checks). `make signoff RELEASE=1.0` signs it off again with its own
configuration.

## Release 1.1

Release 1.1 is an ECO on the release 1.0 database. The released RTL,
testbench, constraints and layout scripts are locked and unchanged, so make
still builds the release 1.0 layout, and its DEF equals that of run R1 apart
from the header. The change lies beside them:

- `eco/rtl.patch` adds `filter_off_q` to `register_port` (CONTROL bit 1, 0 at
  reset, never cleared by the block, ORed into the full-invalidate request
  and read back in bit 1). `eco/tb.patch` teaches the reference model both
  bits and adds the run `+test=filter_off`. Make applies both to copies in
  `build/eco` and synthesizes the patched copy as the equivalence reference.
- `eco/function.tcl` adds one scan flop and six cells to the release
  database in free sites with every start cell locked, stitches the flop
  after `force_full_q` in chain 10 (913 to 914 flops) and routes the 17 nets
  it touches incrementally. `eco/hold.tcl` reads both modes at SS, TT and FF
  on parasitics extracted as sign-off extracts them (`eco/extract.tcl`) and
  pads the 85 ends under 6 ps with 95 delay cells, start cells untouched.
- `signoff/brickwork_l1d_eco.toml` signs the ECO off with the same locked
  limits, a frozen table whose start is the release database (ports, pins,
  pin order, outline, placement, clock tree and M8 and M9 kept) and goals of
  its own: no start cell moved and hold slack of at least 6 ps.

The interface specification, section 9.3, gives when each CONTROL bit acts
on an acquire. The change's plan is `doc/eco_filter_off.rst`, its review
findings are rows E1 to E14 of the review table, and its run record is
`runs/eco_filter_off.rst`. The hold margin of 6 ps is left in the block for
the parent, whose flat timing reads hold inside a block 4 to 6 ps worse than
the block alone.

## Targets and results

The figures below are those of release run R2 on commit e0a555a, which
rebuilt the release 1.0 layout and the ECO from a clean checkout with an
empty build folder; each equals that of the recording run W6. Runs are
described in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Load-hit bandwidth | at least 70.0 GB/s | 70.41 GB/s | bench, workload run, patched RTL and ECO netlist, run R2 |
| Hit latency | at most 8 cycles | 8 | bench, every run, patched RTL and ECO netlist, run R2 |
| Notice to acquire visibility | at most 6 cycles | 0 | bench, latency run, patched RTL and ECO netlist, run R2 |
| Notice forward latency | exactly 3 cycles | 3 (every notice) | bench, every run, patched RTL and ECO netlist, run R2 |
| Acquire completion | at most 140 cycles | 137 | bench, patched RTL and ECO netlist, run R2 |
| Filter-off run | passes | passes on the patched RTL, on the synthesized and ECO netlists (gatesim) and in the netlist latency check | sign-off bench and gatesim, netlist latency, run R2 |
| Standard cells | about 48,000 (limit 96,000) | 46,429 synthesized, 56,797 in the ECO layout (2,321 hold cells) | sign-off size in run R2, ECO layout |
| ECO cells | no start cell moved | 102 added (7 function, 95 hold), 0 moved, resized or removed, 209 nets rerouted | sign-off frozen and goals, run R2 |
| Outline | 1.8:1 at 52% at start; die at most 45,556 um2 | 280.206 x 155.79 um core; die 45,555.5 um2 | sign-off goals, run R2 |
| Setup, 909 ps at SS | no negative slack | +36.5 ps | sign-off slack, run R2 |
| Hold at SS, TT and FF | no negative slack; at least 6 ps (ECO goal) | +6.05 ps (FF), +8.3 ps (TT), +10.3 ps (SS) | sign-off slack and goals, run R2 |
| Scan shift at 10 ns | no negative slack | +9.12 ns setup, +6.05 ps hold | sign-off slack, run R2 |
| SLVT share | at most 28% of cells | 2.3% (1,295 of 56,797) | ECO layout's netlist, run R2 |
| Static IR drop | at most 3% per rail | 1.01% VDD, 1.15% VSS (estimate, macro powers assumed) | sign-off ir, run R2 |
| Power on the workload | recorded | 157.6 mW at TT, 135.0 mW of it in the macros (estimate) | sign-off power, run R2 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off coverage, run R2 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | sign-off mutants, run R2 |
| Routing | no open, short or marker | clean | sign-off routing, run R2 |
| LVS | clean | clean | sign-off lvs, run R2 |
| DRC | no class beyond a stock block's | none in the 99 windows drawn | sign-off drc, run R2 |
| Port-register skew | within 45.5 ps of the mean | 22.3 ps worst (sign-off), 22.2 ps (clock report, SS, west) | sign-off clocks and clock report, run R2 |
| Bus stages | no negative slack | +128.9 ps worst setup, +6.2 ps worst hold | bus report, run R2 |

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
the design only through the patches and scripts in `eco/`.

## Status

Done: the specification (interface specification and design plan), the
protocol models (`make model`), the full RTL with 24 tracker entries, the
self-checking testbench with its reference model, constraints for the
`func` and `shift` modes, and the flow to a routed and signed-off GDS with a
designed clock tree whose clock gates are copied towards their registers,
scan chains stitched by location and ordered by clock leaf, a grid on M5 to
M9 and a hold ECO on the routed database. Release 1.1 adds the filter-off
bit as a functional ECO on that database, with its own sign-off
configuration, and leaves a hold margin of 6 ps for the parent. The runs are
recorded in `runs/`, with the sign-off figures of W5 (release 1.0) and W6
(release 1.1) in `runs/signoff.csv`. `make eco_views` builds the hand-off
views of release 1.1 (GDS, LEF, Liberty for each mode at SS and FF,
netlist, SPEF and SDC), described with the pins, port budgets, clock, power
and hold margin in `doc/integration.rst`. Five of the project's own checks
have a planted fault in each configuration that the sign-off command's
faults check runs.

The ECO found that the layout tool's own extraction read hold at FF up to
3 ps higher than sign-off, because sign-off extracts with OpenROAD from the
DEF. The ECO extracts the same way (`eco/extract.tcl`, whose SPEF equals
sign-off's on the release layout), so its hold step pads to what sign-off
reads. The review of the change found 13 faults in its first specification
and plan, and the filter-off run found one more (a write at the acceptance
edge acts on that acquire); each is fixed in the specification or the plan
and covered by a run (review table, section 2).

Known weaknesses: the equivalence tool did not decide the routed ECO
netlist against the patched RTL in five settings within 1,200 s (tools
notes, section 3); the sign-off command's `equiv` and `rtl` checks prove it,
and the tool still proves the placed netlist in CI. The ECO's timing session
reads SRAM data inputs about 6 ps lower than sign-off, so some of its 95
hold cells (18 ends) pad SRAM inputs that sign-off would pass. The new flop
joins the chain that passes it, so the chains hold 912 to 914 flops and the
scan and floorplan checks of the ECO layout allow a spread of two. The DRC
deck of the sign-off command runs on sampled windows of 99 of the die's 493,
not on the whole die (ten draws on F8 took 60.4% together). Three mutants
survive (test plan, section 7): the equivalence tool found each not equal to
the design, and they change only timing that the specification leaves free,
or need a fill that the L2 must never send. Of the 2,321 hold cells, about
1,200 are on port inputs into registers clocked after the mean arrival,
which the locked budgets' minimum delay of 0 asks for. The reset registers'
outputs are buffered by the flow's repair, not by a tree of their own
design. Power and IR drop are estimates because the macros have no power
views. The hand-off views were checked against each other and the netlist
but were not read by a parent design.

## Use

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs: function checks of the release configuration (bench, coverage, mutants), lock, design and bench of the ECO configuration on the patched sources, the flow through global placement, equivalence of the placed netlist with the RTL, early sign-off on the placed layout and the floorplan check |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make final` | clock tree, routing, final stage and GDS of the release 1.0 layout |
| `make eco` | the patched sources, their synthesis and the ECO on the release layout into `build/eco` |
| `make eco_checks` | the project's own checks on the ECO layout: floorplan, clock, bus, hold, reset and port reports, layer use, scan shift, four-state reset and netlist latency |
| `make eco_views eco_check_views` | hand-off views of release 1.1 in `build/eco/final/views`, then their check as they stand |
| `make eco_report` | slack of both modes at SS, TT and FF before and after the ECO, on sign-off's extraction |
| `make eco_equiv` | the equivalence tool on the ECO netlist against the patched RTL (undecided, see above) |
| `make model` | the two protocol models (needs Debian's `rumur`, outside CI) |
| `make signoff` | the release layout, the ECO, a whole sign-off run of the ECO configuration, the own checks and the hand-off views; `RELEASE=1.0` runs the release 1.0 configuration on the release layout instead; `SIGNOFF_FLAGS=--record` renews that configuration's rows of `runs/signoff.csv` |

The release 1.0 targets (`make scan-shift reset-x netlist-latency`, `make
clock_report bus_report bus_build hold_report reset_report port_report
layer_use`, `make views check_views`) still act on `build/flow`.

Every result rebuilds from a clean checkout with `make signoff
SIGNOFF_FLAGS=--release` (about 81 minutes on 15 cores, run R2),
which compares its figures with `runs/signoff.csv`. The sign-off command
`signoff` is a required tool; only its SIGNOFF PASS signs the block off.
CI leaves to `make signoff` the layout after placement, the ECO, the whole
sign-off run, the project's own checks on the final layouts and the views.
The tools behind synthesis, layout, simulation and equivalence, with their
versions, are described in `tools/README.rst`. Stages rerun when the content
of their inputs changes. `build/` may be a link to a cache folder.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, latencies, ordering and reset behaviour |
| `doc/plan.rst` | units, memories, pipelines, budgets, floorplan, clocking and bus plan |
| `doc/eco_filter_off.rst` | plan of the release 1.1 filter-off ECO |
| `doc/units_notice.rst` | notice, region-table and walk units |
| `doc/models.rst` | protocol models, findings and testbench cases |
| `doc/testplan.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings and their covering tests |
| `doc/integration.rst` | hand-off views, pins, clock, power and hold at the parent |
| `runs/runs.rst` | table of runs and their records |
