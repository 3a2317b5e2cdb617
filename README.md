# ROCKPOOL-NCIC

ROCKPOOL-NCIC is the neighbor-cell interference canceller of a WCDMA/HSPA
handset modem. It sits between the cell searcher and the HS-DSCH despreader,
removes up to two neighbor cells from the serving-cell sample stream in
512-chip windows, and sends the cleaned, equalized serving-cell chips on.
The block `ncic` is one flat layout in IHP SG13G2 at 120 MHz, with three
complex MAC lanes and seven single-port SRAMs.

![Routed layout of release 2.2](doc/ncic_routed.png)

**Release 2.3** adds STATUS bit 12 (OUTPUT_STALLED), which tells the
modem's firmware that the despreader held chips back, so that the window
latency bound did not apply (`doc/interface.rst`, Output stall). It is
made as a metal-only ECO on the release 2.2 base layers: nine spare cells
of two groups take the logic, 24 nets are rerouted with every other wire
held, and no cell is added, removed, moved or resized (`doc/eco2.rst`,
`runs/eco2.rst`). Only Metal1 to Metal5 and Via1 to Via4 differ from
release 2.2's masks. `make signoff` builds and signs off both levels,
`ncic` (release 2.2) and `ncic_eco2` (release 2.3). The release run,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
48c71ce, gave **SIGNOFF PASS** at both levels (30 and 31 checks passed)
and added the ECO's row to `runs/signoff.csv` (`runs/release_2_3.rst`).

![Release 2.3: the rerouted nets (orange) and the connected spares (red)](doc/ncic_eco2_routed.png)

**Release 2.2** (commit ba01ad6) puts 19 groups of spare cells into the
base layers, so that the next functional change can be made in metal alone,
and takes the checkpoint margins nearer their causes: each clock gate's
clock pin gets its expected lead before the clock tree, and the logic is
sized for area ahead of the placement report (`runs/spares.rst`,
`runs/margins.rst`). The RTL is that of release 2.0. Its release run,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
ba01ad6, gave **SIGNOFF PASS** with 30 checks passed and wrote
`runs/signoff.csv` unchanged: 32.27 mW and 994,083 um2 of cells, spares
included, within the goals of 33.5 mW and 1,000,000 um2
(`runs/release_2_2.rst`).

![Spare groups (red) on the release 2.2 layout](doc/ncic_spares.png)

**Release 2.1** (commit bf1af75) keeps release 2.0's RTL, pins, outline and
macro placement, and gives the flow a technology set-up that predicts the
routed block: a wire-load table for the synthesis checkpoint, a margin table
calibrated on every kind of endpoint, router timing that matches the
sign-off timer, and an RC check that reads the drawn length of the global
routes (`runs/release_2_1.rst`, `doc/technology.rst`). Its release run,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
bf1af75, gave **SIGNOFF PASS** with 29 checks passed and renewed
`runs/signoff.csv`: 32.04 mW and 995,050 um2 of cells, within the goals of
33.5 mW and 1,000,000 um2.

**Release 2.0** (commit bf91a08) is the set of base layers that carries
release 1.1's subtraction saturation status in the RTL, and it recovered
power and area that release 1.0 left: 146 clock gates in place of 93, tie
cells shared among their loads, SRAMs clocked ahead of the registers so
that fewer hold cells guard their inputs, smaller clock leaves, and 42
register bits that never change removed (`doc/release_2_0.rst`,
`runs/power.rst`).

One of the project's own targets is missed and stands in `signoff/pending`
with its figure: the RC fit of the flow's wire estimates. The block is
therefore handed over with that item open.

## Release 2.0 against release 1.0

Release 1.0's figures come from its release run on 5656c17, except its
power by group, which is the sign-off's power check on a rebuild of that
layout from 32fa188 (`runs/power.rst`).

| Figure | Release 1.0 | Release 2.0 | Change |
|---|---|---|---|
| Power, workload run, typical corner | 37.94 mW | 32.08 mW | -15.4% |
| registers | 20.28 mW | 15.63 mW | |
| clock tree buffers and gates | 8.14 mW | 7.10 mW | |
| logic, buffers, hold cells | 6.22 mW | 6.06 mW | |
| SRAMs | 3.30 mW | 3.30 mW | |
| Cell area (standard cells, no fill) | 1,089,135 um2 | 993,448 um2 | -8.8% |
| tie cells | 9,315, 67,605 um2 | 1,559, 11,315 um2 | |
| logic | 347,133 um2 | 320,024 um2 | |
| registers | 9,225, 585,937 um2 | 9,201, 584,398 um2 | |
| hold delay cells | 902, 12,180 um2 | 711, 9,616 um2 | |
| signal buffers | 41,140 um2 | 35,642 um2 | |
| clock tree buffers | 2,051, 32,164 um2 | 2,399, 27,884 um2 | |
| clock gates | 93 | 146 | |
| Registers clocked in every cycle | 1,541 | 522 | |
| Placed cells | 63,797 | 52,482 | |

## Targets and results

"Sign-off" is the sign-off command in the release 2.2 run
(`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
ba01ad6), and "own check" a project check that the same `make signoff`
ran. The whole sign-off of the same layout in the working copy at f903b69
gave the same figures, but for one mutant (`runs/release_2_2.rst`). All layout runs are in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload run (goal of release 2.0) | <= 33.5 mW | 32.27 mW (spares 0.084 mW) | sign-off |
| Cell area, spares included (goal of release 2.0) | <= 1,000,000 um2 | 994,083 um2 (spares 3,035 um2) | sign-off |
| Core clock | 120 MHz (8.333 ns) | 8.333 ns | every run |
| Setup slack, functional, extracted | >= 0 | 0.798 ns slow (typical 2.011, fast 2.548) | sign-off |
| Hold slack, all modes and corners | >= 0 | 0.028 ns (shift, fast corner, `ring_rst_n` into the ring node's reset synchronizer) | sign-off |
| Core clock insertion delay | <= 2.7 ns | 2.030 ns; own check 2.205 ns slow | sign-off; own check (`check-clock-tree`) |
| Core clock skew, registers and SRAMs | <= 0.6 ns | 0.257 ns (registers); own check 0.401 ns slow | same |
| Window latency, 3 lanes | <= 15,999 cycles | 14,036 cycles | sign-off, workload run |
| Window latency at 4 lanes (only binding at 4) | <= 12,000 cycles | 10,602 cycles | trial at 4 lanes, sign-off `--only design,bench` on 14a86f1 |
| Cells at synthesis | 66,000 ceiling | 44,572 | sign-off |
| Die area, pins, macro placement | <= 3,180,000 um2, release 1.0's | 3,175,102 um2 (fixed outline), release 1.0's pins and macros | sign-off; own check (`check-floorplan`) |
| Starting utilization, core aspect | 52%, 1.6:1 | 51.2%, 1.600:1 | own check (`check-floorplan`) |
| Spare groups: every register within reach of a group of its clock | 410 um (derived) | 19 groups (15 `clk`, 2 `fe_clk`, 2 `ring_clk`), worst 400.4 um; each group as planned, inputs tied, outputs open | own check (`check-floorplan`) |
| Scan chains | <= 2,000 flops, by clock | 1,435 to 1,436 (clk), 426 (fe_clk), 182 (ring_clk), spare registers included | own check (`check-floorplan`) |
| Scan shift through every chain | every flop and scan-out bit as loaded | 8 chains pass, 21,540 shifts | own check (`check-scan-shift`) |
| Control outputs after reset, four states | never unknown | 0 unknown in 12,832 cycles | own check (`check-four-state`) |
| Global-route overflow, router markers | 0, 0 | 1 track on 1 gcell edge, 0 | flow of the run |
| DRC of the GDS, main rules | no marker | 0 | sign-off |
| DRC, the kit's extra rules | no marker | 0 markers from all 862 rules on the release 2.2 layout (6,983 s, latch-up part 6,741 s) | `signoff run --only drc` with the extra rules, on the release run's layout |
| Antenna | no violation | pass | sign-off |
| LVS of the GDS | no mismatch | pass (SRAMs as black boxes) | sign-off |
| Static IR drop | <= 2% per rail | 0.177% (2.12 mV) | sign-off |
| DC electromigration of the grid at 125 C | every segment within the kit's limit | worst ratio 0.334 (Metal1 rail) | own check (`check-em`) |
| Coverage (lines, branches) | >= 90% | 99.5%, 98.6% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 (90%), 20 of 20; survivor 18, and mutant 4 (set aside here, a survivor in the working-copy run), caught by unit testbenches | sign-off; `make unit-tests-bad` |
| Netlist against RTL, synthesized against final | equal | equal, equal | sign-off |
| Hand-off views: Liberty against the routed block | within 20 ps | within 4.7 ps | own check (`check-views-timing`) |
| RC fit: global-route capacitance of nets over 50 um within 10% of extraction | >= 90% of nets | 52.7% (open) | own check (`check-rc-fit`) |
| Checkpoint margins: 200 worst endpoints within margin | all 200 at every checkpoint | all 200 at every checkpoint, with margins of 4.05, 1.70, 0.85 and 0.55 ns for setup at synthesis, placement, clock tree and global route | own check (`check-margins`) |

The ECO level, `ncic_eco2`, is held to the same limits and to goals of its
own, set in the release 2.3 change document before its first run.
"Sign-off" is the sign-off command on `signoff/ncic_eco2.toml` in the
release 2.3 run, and "own check" a project check that the same
`make signoff` ran on the ECO layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off (`frozen`) |
| Nets rerouted | <= 24 (the plan's count) | 24 | sign-off (`frozen`) |
| Base layers, pins, pin order, outline, clock tree, TopMetal1 and TopVia1 | unchanged from release 2.2 | unchanged | sign-off (`frozen`) |
| Masks | only Metal1 to Metal5 and Via1 to Via4 change | those nine layers, 1,002 um2 of difference in all | own check (`check-masks`) |
| Power, cell area (goals of release 2.0) | <= 33.5 mW, <= 1,000,000 um2 | 32.27 mW, 994,083 um2 | sign-off |
| Setup, hold slack | >= 0 | 0.798 ns, 0.028 ns (the block's worst paths, unchanged) | sign-off |
| Worst new path | >= 0 | 2.492 ns slow, hold 0.113 ns fast (`m_axis_tready` into the stall register) | sign-off's extraction (`make eco-paths` after the sign-off) |
| Core clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 2.031 ns, 0.257 ns; own check 2.205 / 0.401 ns | sign-off; own check |
| Spare groups used | reported as used | 9 cells of `spare_clk_06` and `spare_clk_07`, the other 17 groups as before | own check (`check-floorplan`) |
| Scan shift, four-state | as on the block | 8 chains after 21,540 shifts; 0 unknown in 12,832 cycles | own checks |
| DRC, LVS, antenna | no marker, no mismatch, no violation | pass | sign-off |
| Static IR drop, electromigration | <= 2%, within the kit's limits | 0.177%; worst ratio 0.334 (Metal1 rail) | sign-off; own check (`check-em`) |
| Testbench, coverage, mutants | all runs pass, 90%, 85% and 70% | 17 of 17 runs; 99.5% lines, 98.6% branches; 26 of 30 and 20 of 20 | sign-off |
| Hand-off views against the routed ECO | within 20 ps | within 4.7 ps | own check (`check-views-timing`) |

## What is closed and what is open

Closed in release 2.3: STATUS bit 12, specified first in the Interface
document, made on the release 2.2 spares in metal alone and signed off at
its own level with its goals met; a mask comparison that fails on any
front-end or held layer (with a moved cell as its bad case); the floorplan
check reports the spare groups that a change used; the outcome of two FIFO
resets with a short release is specified, and the sample input's unit
testbench catches survivor 15 with its patch as a bad case; the comment on
the kit's extra DRC rules in the configurations gives the release 2.2 run.

Listed for release 2.3: the spare reach of the plan (410 um) came from the
clock tree checkpoint's margin, while the change's paths kept between
0.99 and 6.8 ns of slack with up to 831 um of new wire, and the largest
cost was a tap on an existing net (0.52 ns for 392 um on the inverted
`out_valid_q`), which the reach table does not model (release 2.3 run,
`make eco-paths` on the sign-off's extraction); the specification's
note on the spare plan (Spare cells) says what the next base layers
should do instead. The testbench cannot measure the bit's two-cycle
latency on its own, because the interface gives no cycle at which a ring
access is performed in the core: it finds that cycle from the bit's own
write rule, so a design whose reads and writes both lagged one cycle more
would pass too (`tb/README.rst` of the patched copy).

Closed in release 2.2: spare cells in the base layers, planned in
the specification (Floorplan and clocking, Spare cells), placed by a stage
of their own and held to the plan by the floorplan check, with a bad case
that it fails on; every check of the sign-off passed with them in
(`runs/spares.rst`). The clock gates' leads and the sizing for area now
stand ahead of the synthesis and placement checkpoints, and the margin
table was recalibrated on the flow with spares: placement's setup margin
came down from 2.05 to 1.70 ns, while synthesis (4.05 ns), the clock tree
(0.85 ns) and global routing (0.55 ns) came out wider than release 2.1's
2.70, 0.65 and 0.35 ns (`runs/margins.rst`). The release run on a clean
clone of ba01ad6 passed sign-off (`runs/release_2_2.rst`).

The kit's extra DRC rules ran to the end on the release run's layout and
left no marker (`runs/drc_extra_rules.rst`).

Listed for release 2.2: the clock tree margin sets the spare reach and the margin table is calibrated
on layouts with spares, so the two were settled together; a wider margin
gives a longer reach and fewer groups (19, 0.4% of the cells). The spare
registers on `fe_clk` and `ring_clk` lengthened those trees: their mean
arrivals are 163 and 373 ps later than on the same flow without spares
(scratch comparison layout, `signoff run --only power,slack,clocks`,
`runs/spares.rst`), which the chip's clock balancing has to follow
(`doc/integration.rst`).

Closed in release 2.1: the checkpoint margin table (all 200 worst endpoints
within margin at every checkpoint, with the synthesis checkpoint timed on a
wire-load table, the clock-tree stage's buffers kept where the global-route
repair had put them back, and the margins calibrated on every endpoint
class); the timing models' hold arc at `s_axis_tvalid`, which came from the
router timing two inputs of one gate as switching together; unit testbench
checks for survivors 4 and 18 with their patches as bad cases; the kit's
extra DRC rules on the release 2.0 layout (0 markers).

Closed in release 2.0: the power and area goals; release 1.1's register
change in the RTL; the clock gates with their review (`doc/design_review.rst`,
rows G1 to G3) and the unit tests that it asked for; the pins kept at
release 1.0's.

Open, in `signoff/pending` with its figure:

- RC fit: 52.7% of the 16,618 nets over 50 um come within 10%, against 90%,
  on the release 2.2 layout. The drawn global routes lie within 10% of the
  routed length on 94.7% of the nets, so the error is the coupling from net
  to net, which a per-layer table cannot follow; no fit rule tried gained a
  point (`runs/rc_fit.rst`).

Weaknesses: the margins are still wide (4.05 ns at synthesis, half the
period, in the table of a845a59 from the calibration layouts), mostly clock
gate enables behind the core reset's tree and on long wires
(`runs/margins.rst`). On a wider endpoint set of the 3-lane layout of
a845a59 (`make check-margins THREADS=4`, `runs/margins.rst`, Check on the
three-lane layout) the global-route setup deviation was -0.347 ns against
the 0.55 ns margin, and one clock-tree hold deviation (+0.391 ns at a scan
input) exceeded its 0.30 ns margin. The area recovery after the clock tree
repair sizes 266 to 282 cells down behind the placement checkpoint on the
2- and 4-lane calibration layouts (`runs/margins.rst`), which the area
goal needs. The setup slack fell from 0.964 to 0.798 ns and the hold slack
from 0.032 to 0.028 ns between the release runs of 2.1 and 2.2. Survivor
31 stays without a test, because the behaviour it changes is not observable
within the specification (`tb/README.rst`).

Not checked: the kit's density rules; the inside of the SRAMs, which DRC and
LVS take as black boxes. The sign-off's survivors (15, 18 and 31 in the
release 2.2 run, 4 as well in the working-copy run and in the ECO level's
draw) are answered by unit testbenches (4, 15 and 18) or by an argument
from the specification (31), not proofs (`tb/README.rst`), and the sign-off gives each of
its own proofs about a minute, so a loaded machine leaves more of them
undecided (`runs/mutants.rst`). The sign-off's netlist-against-RTL check
rests on random cycles where its proof is incomplete. The testbench's
bounds for a ring access that meets the end of a core reset are its own
choice, because the interface does not fix that cycle, and the 65,535 stop
of the saturation count is reached only in the unit testbench.

## Building and testing

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the OpenROAD flow
scripts' IHP platform (`$FLOW_HOME`), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, and the `signoff` command,
which is the project's sign-off. `jq` reads `design.json`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, testbench, coverage and mutants; the flow through global placement and scan stitching with its checks; equivalence of that netlist with the RTL; the early sign-off of the placed DEF; the floorplan and scan check, the mutant proofs and the unit testbenches, each with its bad case; the lock, design and testbench checks and the unit testbenches of the ECO's patched copy (its layout is left to `make signoff`) |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, and the layout pictures |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, netlists with and without supplies, SPEF and Liberty at the slow and fast corners, the SDC of each mode; `make update-views` renews the committed abstract and models in `views/` |
| `make eco` | release 2.3's metal-only ECO from `eco/ncic_eco2.patch` on the routed release 2.2 database, with its GDS and views in `build/eco2`; `make eco-source`, `eco-synth`, `eco-equiv`, `eco-unit-tests`, `eco-spares`, `eco-paths` make and check its parts, `make check-masks` compares its masks with release 2.2's, and `ECO_KIND=functional` makes a functional ECO as release 1.1 did (`doc/eco2.rst`, `doc/eco1.rst`) |
| `make signoff` | everything above from a clean checkout, the project's own checks with their bad cases (`checks/README.rst`) and the whole sign-off, then the electromigration check on its output, first for `ncic` and then for the ECO level `ncic_eco2`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make margins`, `make wire-load`, `make variant VARIANT_LANES=N` | the margin table and the synthesis wire-load table from the calibration layouts, and the RTL at another lane count for them |
| `make buffer-strings` | the buffer strings at each checkpoint of a layout |
| `make picture` | `doc/ncic_placed.png`, `doc/ncic_routed.png` and `doc/ncic_spares.png` (the spare groups on the routed layout) |

On a clean clone with an empty home folder, `.ci/run` (which runs
`make ci`) took 1,216 s at commit 1b4633b and 1,365 s at 563d05d, about
six minutes of it for the ECO's patched copy, over the 20 minutes that CI
aims at.

Every result is written under `build/`. The testbench can also be run by
hand, as `tb/README.rst` describes. The tools and their versions are in
`tools/README.rst`.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 5656c17 | first sign-off of the block | `runs/release_1_0.rst` |
| 1.1 | 32fa188 | 1.0 plus the subtraction saturation status, as a functional ECO on the routed 1.0 database | `runs/release_1_1.rst` |
| 2.0 | bf91a08 | new base layers with 1.1's function in the RTL, and power and area recovered | `runs/release_2_0.rst` |
| 2.1 | bf1af75 | 2.0's RTL with a technology set-up that predicts the routed block (margin table, wire-load table, router timing as sign-off's) | `runs/release_2_1.rst` |
| 2.2 | ba01ad6 | 2.1 with 19 spare groups in the base layers for a metal-only change, and checkpoint margins nearer their causes | `runs/release_2_2.rst` |
| 2.3 | 48c71ce | STATUS bit 12 as a metal-only ECO on 2.2's base layers | `runs/release_2_3.rst` |

To rebuild a release, check out its commit in a clean clone, point `build`
at an empty folder and run `make signoff THREADS=8`. At 32fa188 that target
rebuilds the 1.0 layout, makes the ECO on it (`make eco`, with the source
change in `eco/ncic_eco1.patch`) and signs off both, with the configurations
`signoff/ncic.toml` and `signoff/ncic_eco1.toml` of that commit.
At release 2.3's commit the target rebuilds the 2.2 layout, makes the
metal-only ECO on it and signs off both, with `signoff/ncic.toml` and
`signoff/ncic_eco2.toml`.

Since 32fa188 the source change of release 1.1 is part of `rtl/`, `model/`,
`tb/` and `tests/unit/`, so the mainline no longer builds the 1.0 database,
and the ECO configuration has left `make signoff` and `make ci`. Its locked
limits, `signoff/ncic_eco1.limits.toml`, the ECO scripts in `flow/` and the
records `doc/eco1.rst` and `runs/eco1.rst` stay for the next functional
change.

## Documents

- `doc/specification.rst`: function, windows and passes, arithmetic,
  configuration and tap banks, resets, floorplan and clocking
- `doc/interface.rst`: ports, ring frames, registers, where requests meet,
  resets
- `doc/design_review.rst`: the review table
- `doc/constraints.rst` and `doc/flow.rst`: constraints by mode and the
  physical flow
- `doc/technology.rst`: the technology set-up for the next blocks: cell
  lists, tracks, layer adjustments, RC table and margin table
- `doc/release_2_0.rst`: the release 2.0 change, its estimate and goals,
  and the result
- `doc/eco1.rst`: the release 1.1 change and how its ECO is made
- `doc/integration.rst`: what chip integration needs: pins, views, clocks
  and port budgets, resets, scan chains, supplies, IR share and keep-outs
- `views/README.rst`: the committed abstract and timing models
- `checks/README.rst`: the project's own checks and their bad cases
- `tools/README.rst`: which tool runs each step, with versions

## RTL freeze

The RTL was frozen at commit 925eac8. A later RTL change needs a reason from
a report, a review or a failing test, stated in its commit message. Before
release 1.0, commit 3aaa1bc held the ring node's valid bits in a packed
vector and commit cb73ea7 registered each MAC lane's operand select. For
release 2.0, commit de97d46 applied release 1.1's register change, and
commits 843de26, e4d8cbc and b9718a1 added the clock gates and removed the
constant register bits, with the release 1.0 power report as their reason.
The top-level testbench and the reference model are locked at release
1.1's.
