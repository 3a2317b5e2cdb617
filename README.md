# ROCKPOOL-NCIC

ROCKPOOL-NCIC is the neighbor-cell interference canceller of a WCDMA/HSPA
handset modem. It sits between the cell searcher and the HS-DSCH despreader,
removes up to two neighbor cells from the serving-cell sample stream in
512-chip windows, and sends the cleaned, equalized serving-cell chips on.
The block `ncic` is one flat layout in IHP SG13G2 at 120 MHz, with three
complex MAC lanes and seven single-port SRAMs.

![Routed layout of release 2.4](doc/ncic_routed.png)

**Release 2.4** is a new set of base layers that mends six RTL faults at
aborts, realignments and front-end resets (`runs/stream_faults.rst`). An
abort during a reconvolution pass no longer leaves a word in the MAC
array's queue that shifted every later window by one chip. A marker or
front-end reset soon after a window completes no longer aborts that
complete window: buffers rotate by windows that received a chip, a window
is dropped or aborted only when the writer overwrites what it still reads,
and the window after two abandoned ones reuses the last one's buffer. A
front-end reset between two windows ends the last window's wait with a
zero right span and RIGHT_SPAN_MISSING. The sample FIFO's read side takes
the front-end reset in step with `clk`, so a front-end reset no longer
changes a core register between clock edges. The specification gives the
new rules (Windows that fall behind, Resets, Slot markers), and a stream
break testbench, a reset-domain crossing check and unit testbenches show
each fault on the unmended RTL. The register map is that of release 2.2,
which the locked top-level testbench and reference model describe.

**Release 2.5** is STATUS bit 12 (OUTPUT_STALLED) made in metal on the
release 2.4 base layers, as release 2.3 made it on release 2.2's: nine
spare cells of `spare_clk_07` and `spare_clk_03` take the logic, 25 nets
are rerouted with every other wire held, and no cell is added, removed,
moved or resized (`doc/eco2.rst`). This is the release for the chip.

`make signoff` builds and signs off both levels, `ncic` (release 2.4) and
`ncic_eco2` (release 2.5). The release run,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
e34a3d3, gave **SIGNOFF OPEN** at both levels (26 and 27
checks passed): everything that failed is on the pending list. The locked
top-level testbench's markers run asks for the faulty outcomes of release
2.2 in three STATUS checks, while all 20 windows of the run match the
locked model, and the coverage, mutant and gate-level checks, which need
every run to pass, cannot judge (`signoff/pending`). A scratch run of
those two checks with that one run left out, on the RTL of a7d16bf, gave
99.2% of lines, 97.9% of branches and 27 of 30 and 20 of 20 mutants caught
(`runs/mutants.rst`). The release run renewed `runs/signoff.csv`
(`runs/release_2_4.rst`).

![Release 2.5: the rerouted nets (orange) and the connected spares (red)](doc/ncic_eco2_routed.png)

Two items stand open in `signoff/pending` with their figures or reasons:
the RC fit of the flow's wire estimates, one of the project's own targets,
and the testbench items above. The block is therefore handed over with
those items open.

## Targets and results

"Sign-off" is the sign-off command in the release 2.4 run
(`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
e34a3d3), and "own check" a project check that the same `make signoff` ran.
All layout runs are in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload run (goal of release 2.0) | <= 33.5 mW | 32.28 mW | sign-off |
| Cell area, spares included (goal of release 2.0) | <= 1,000,000 um2 | 996,470 um2 | sign-off |
| Core clock | 120 MHz (8.333 ns) | 8.333 ns | every run |
| Setup slack, functional, extracted | >= 0 | 0.710 ns slow (typical 2.083, fast 2.578), a MAC lane's operand sum | sign-off |
| Hold slack, all modes and corners | >= 0 | 0.023 ns (functional, fast corner, tap write data into a tap bank SRAM) | sign-off |
| Core clock insertion delay | <= 2.7 ns | 2.092 ns; own check 2.265 ns slow | sign-off; own check (`check-clock-tree`) |
| Core clock skew, registers and SRAMs | <= 0.6 ns | 0.237 ns (registers); own check 0.411 ns slow | same |
| Window latency, 3 lanes | <= 15,999 cycles | 14,037 cycles | sign-off, workload run |
| Window latency at 4 lanes (only binding at 4) | <= 12,000 cycles | 10,602 cycles on the RTL of 14a86f1, not measured again | trial at 4 lanes, sign-off `--only design,bench` on 14a86f1 |
| Cells at synthesis | 66,000 ceiling | 44,600 | sign-off |
| Die area, pins, macro placement | <= 3,180,000 um2, release 1.0's | 3,175,102 um2 (fixed outline), release 1.0's pins and macros | sign-off; own check (`check-floorplan`) |
| Starting utilization, core aspect | 52%, 1.6:1 | 51.3%, 1.600:1 | own check (`check-floorplan`) |
| Spare groups: every register within reach of a group of its clock | 410 um (derived) | 19 groups (15 `clk`, 2 `fe_clk`, 2 `ring_clk`), worst 401.8 um; each group as planned, inputs tied, outputs open | own check (`check-floorplan`) |
| Scan chains | <= 2,000 flops, by clock | 1,437 (clk), 426 (fe_clk), 182 (ring_clk), spare registers included | own check (`check-floorplan`) |
| Scan shift through every chain | every flop and scan-out bit as loaded | 8 chains pass, 21,555 shifts | own check (`check-scan-shift`) |
| Control outputs after reset, four states | never unknown | 0 unknown in 12,832 cycles | own check (`check-four-state`) |
| Top-level testbench (locked) | every run passes | 11 of 12 runs; markers fails 3 STATUS checks that ask for release 2.2's faults, all 20 of its windows match the model (open) | sign-off |
| Stream break testbench | every run passes, each fails on its fault | 7 of 7 runs; each of its 7 bad cases caught | own checks (`stream-bench`, `stream-bench-bad`) |
| Reset-domain crossings | each with a reason | 1,107 crossings, each with a reason; the asynchronous read reset caught | own checks (`check-reset-domains` and its bad case) |
| Global-route overflow, router markers | 0, 0 | 3 tracks on 3 gcell edges, 0 | flow of the run |
| DRC of the GDS, main rules | no marker | 0 | sign-off |
| DRC, the kit's extra rules | no marker | 0 markers from all 862 rules on the release 2.4 layout (7,772 s with four jobs, beside other runs); the release 2.5 layout not run | `signoff run --only drc` with the extra rules, on the release run's layout |
| Antenna | no violation | pass | sign-off |
| LVS of the GDS | no mismatch | pass (SRAMs as black boxes) | sign-off |
| Static IR drop | <= 2% per rail | 0.376% (4.51 mV) | sign-off |
| DC electromigration of the grid at 125 C | every segment within the kit's limit | worst ratio 0.241 (Metal1 at a cell pin) | own check (`check-em`) |
| Coverage (lines, branches) | >= 90% | not judged (open: a run fails); 99.2%, 97.9% with the markers run left out | scratch `signoff run --only coverage,mutants` on the RTL of a7d16bf |
| Mutants caught | 85% of 30, 70% of 20 control | not judged (open: a run fails); 27 of 30 and 20 of 20 with the markers run left out, survivors 4, 17 and 22 caught by unit testbenches | same; `make unit-tests-bad` |
| Gate-level runs, synthesized and final netlists | every run passes | 11 of 12 runs on each (markers open) | sign-off |
| Netlist against RTL, synthesized against final | equal | equal, equal | sign-off |
| Hand-off views: Liberty against the routed block | within 20 ps | within 4.9 ps | own check (`check-views-timing`) |
| RC fit: global-route capacitance of nets over 50 um within 10% of extraction | >= 90% of nets | 54.9% (open) | own check (`check-rc-fit`) |
| Checkpoint margins: 200 worst endpoints within margin | all 200 at every checkpoint | all 200 at every checkpoint, with margins of 4.05, 1.70, 0.85 and 0.55 ns for setup at synthesis, placement, clock tree and global route | own check (`check-margins`) |

The ECO level, `ncic_eco2` (release 2.5), is held to the same limits and to
goals of its own, set in the change document of STATUS bit 12 before its
first run. "Sign-off" is the sign-off command on `signoff/ncic_eco2.toml`
in the release run, and "own check" a project check that the same
`make signoff` ran on the ECO layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off (`frozen`) |
| Nets rerouted | <= 25 (the mapping's count) | 25 | sign-off (`frozen`) |
| Base layers, pins, pin order, outline, clock tree, TopMetal1 and TopVia1 | unchanged from release 2.4 | unchanged | sign-off (`frozen`) |
| Masks | only Metal1 to Metal5 and Via1 to Via4 change | those nine layers, 1,827 um2 of difference in all | own check (`check-masks`) |
| Power, cell area (goals of release 2.0) | <= 33.5 mW, <= 1,000,000 um2 | 32.28 mW, 996,470 um2 | sign-off |
| Setup, hold slack | >= 0 | 0.710 ns, 0.023 ns (the block's worst paths, unchanged) | sign-off |
| Worst new path | >= 0 | 2.427 ns slow, hold 0.142 ns fast (`m_axis_tready` into the stall register); changed paths down to 1.062 ns (`m_axis_tready` into the chip output, 1.199 before) | sign-off's extraction (`make eco-paths` after the sign-off) |
| Core clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 2.093 ns, 0.236 ns; own check 2.265 / 0.411 ns | sign-off; own check |
| Spare groups used | reported as used | 9 cells of `spare_clk_07` and `spare_clk_03`, the other 17 groups as before | own check (`check-floorplan`) |
| Scan shift, four-state | as on the block | 8 chains after 21,555 shifts; 0 unknown in 12,832 cycles | own checks |
| DRC, LVS, antenna | no marker, no mismatch, no violation | pass | sign-off |
| Static IR drop, electromigration | <= 2%, within the kit's limits | 0.376%; worst ratio 0.241 (Metal1 at a cell pin) | sign-off; own check (`check-em`) |
| Testbenches | every run passes | 11 of 12 locked runs (markers open, as on the block), 7 of 7 stream break runs with STATUS bit 12 set after the aborts | sign-off; own check (`stream-bench` on the patched copy) |
| Hand-off views against the routed ECO | within 20 ps | within 4.9 ps | own check (`check-views-timing`) |

## What is closed and what is open

Closed in release 2.4: the six RTL faults at aborts, realignments and
front-end resets, four of them reported after release 2.3 and two found by
the review of the new rules (`doc/design_review.rst`, rows V1 and V2), each
with a test that fails on the RTL without its mend, except V1 (below); the
locked reference model's new rules for front-end resets and one-sample
windows; a reset-domain crossing check of the RTL with a bad case; and the
gaps of the specification and interface that were found, among them where
the final pass stops, the spans at a marker on a window's first sample or
after a padded window, what SLOT, ACTIVE_NEIGHBORS and CELLn_POSITION read
back, the edge of the ring's forwarding and of the readies after a reset,
the core cycle of a ring access and its outcome against a core reset, and
the outcomes of a front-end reset against samples in the FIFO, a window
start and a second reset (review rows V3 and V4).

Closed in release 2.5: STATUS bit 12 made again in metal on the new base
layers. The spare mapping now passes over a group when a pin that it needs
lies under another net's Metal2 wire, and the ECO route stops on any
violation of a changed net.

Open, in `signoff/pending` with its figure or reason:

- The locked top-level testbench's markers run, and the coverage, mutant
  and gate-level checks that it stops: the run asks, in three STATUS
  checks, for WINDOW_ABORTED after a marker 40 samples into a window and
  for RIGHT_SPAN_MISSING clear, which are the outcomes of the faults that
  release 2.4 mends. The locked model and the specification agree with the
  mended RTL, and all 20 windows of the run match the model. The locked
  files can only be changed by their owner.
- RC fit: 54.9% of the 16,367 nets over 50 um come within 10%, against 90%,
  on the release 2.4 layout. The drawn global routes lie within 10% of the
  routed length on 94.9% of the nets, so the error is the coupling from net
  to net, which a per-layer table cannot follow; no fit rule tried gained a
  point (`runs/rc_fit.rst`).

Weaknesses: the write pointer's third stage (review row V1) rests on an
argument, since simulation does not resolve a synchronizer late and the
reset-domain check does not judge crossings between clocks. Releases 2.4
and 2.5 keep two faults that the RTL now mends, and neither mend has a test
yet. In those releases a commit still pending at a front-end reset ends the
neighbor hold, with frame positions of the old slot numbering (row V5).
After two abandoned windows of which the first held no whole chip, the next
window takes a fresh buffer, and a stalled output then loses the last
complete window one window early (row V7). The margin after a realignment,
15,969 cycles, lies 30 cycles below the latency bound of three or five
lanes, so the claim that no window is lost without backpressure rests on
the measured latency of 14,037 cycles (row V6). The stream break testbench does not try
aborts in RC(2), four or five lanes, three abandoned windows in a row or a
window abandoned before its first chip after another, and leaves out chips
0 to 73 of the window after an aborted one. Coverage and mutant figures of
release 2.4 come from a scratch run without the markers run; survivor 17
(a store word of the subtractor clocked on the falling edge) changes
nothing that the block's zero-delay simulation shows, and is caught only
by the subtractor's unit testbench with late inputs (`runs/mutants.rst`).
The window latency at four lanes was not measured again on this RTL.

The spare plan is that of release 2.2, and on its layout other nets'
Metal2 wiring covers pins of spare cells, which a metal-only change cannot
move. Eight of the 15 `clk` groups could not take STATUS bit 12 for that
reason (the ECO mapping's report in the release run, `eco_changes.rpt`),
which went to `spare_clk_03`, 536 um from its anchor, with about 1,600 um
of new wire; the specification's note on the spare plan (Spare cells) says
what the next base layers should do. The margins are still wide (4.05 ns at
synthesis, half the period), mostly clock gate enables behind the core
reset's tree and on long wires (`runs/margins.rst`). Global routing left 3
tracks of overflow on 3 gcell edges, which detailed routing cleared.

Not checked: the kit's density rules; the inside of the SRAMs, which DRC and
LVS take as black boxes. The sign-off's netlist-against-RTL check rests on
random cycles where its proof is incomplete, and the 65,535 stop of the
saturation count is reached only in the unit testbench.

## Building and testing

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the OpenROAD flow
scripts' IHP platform (`$FLOW_HOME`), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, and the `signoff` command,
which is the project's sign-off. `jq` reads `design.json`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, testbench, coverage and mutants; the flow through global placement and scan stitching with its checks; equivalence of that netlist with the RTL; the early sign-off of the placed DEF; the floorplan and scan check, the mutant proofs, the unit testbenches, the reset-domain crossing check and the stream break testbench, each with its bad case; the lock, design and testbench checks, the unit testbenches and the stream break testbench of the ECO's patched copy (its layout is left to `make signoff`) |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, and the layout pictures |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, netlists with and without supplies, SPEF and Liberty at the slow and fast corners, the SDC of each mode; `make update-views` renews the committed abstract and models in `views/` |
| `make eco` | the metal-only ECO of STATUS bit 12 (release 2.5) from `eco/ncic_eco2.patch` on the routed database of the base layers, with its GDS and views in `build/eco2`; `make eco-source`, `eco-synth`, `eco-equiv`, `eco-unit-tests`, `eco-spares`, `eco-paths` make and check its parts, `make check-masks` compares its masks with those of the base layers, and `ECO_KIND=functional` makes a functional ECO as release 1.1 did (`doc/eco2.rst`, `doc/eco1.rst`) |
| `make stream-bench`, `make check-reset-domains` | the stream break testbench (`tb/README.rst`) and the reset-domain crossing check of the RTL (`checks/README.rst`), each with a `-bad` target that runs its bad cases |
| `make signoff` | everything above from a clean checkout, the project's own checks with their bad cases (`checks/README.rst`) and the whole sign-off, then the electromigration check on its output, first for `ncic` and then for the ECO level `ncic_eco2`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make margins`, `make wire-load`, `make variant VARIANT_LANES=N` | the margin table and the synthesis wire-load table from the calibration layouts, and the RTL at another lane count for them |
| `make buffer-strings` | the buffer strings at each checkpoint of a layout |
| `make picture` | `doc/ncic_placed.png`, `doc/ncic_routed.png` and `doc/ncic_spares.png` (the spare groups on the routed layout) |

On a clean clone with an empty home folder, `.ci/run` (which runs
`make ci`) took 1,158 s at commit f21c5b4 on an otherwise idle machine, within the 20 minutes that CI aims at, and 1,405 s at 491771f beside the release run.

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
| 2.4 | e34a3d3 | new base layers with six RTL faults at aborts, realignments and front-end resets mended | `runs/release_2_4.rst` |
| 2.5 | e34a3d3 | STATUS bit 12 as a metal-only ECO on 2.4's base layers | `runs/release_2_4.rst` |

To rebuild a release, check out its commit in a clean clone, point `build`
at an empty folder and run `make signoff THREADS=8`. At 32fa188 that target
rebuilds the 1.0 layout, makes the ECO on it (`make eco`, with the source
change in `eco/ncic_eco1.patch`) and signs off both, with the configurations
`signoff/ncic.toml` and `signoff/ncic_eco1.toml` of that commit.
At release 2.3's commit the target rebuilds the 2.2 layout, makes the
metal-only ECO on it and signs off both, with `signoff/ncic.toml` and
`signoff/ncic_eco2.toml`, and at e34a3d3 it does the same for releases 2.4
and 2.5. The mapping of 48c71ce took `spare_clk_06` for the bit, which the
2.4 layout covers with a scan enable wire, so release 2.3's ECO runs only
at its own commit.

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
- `doc/eco2.rst`: STATUS bit 12 in metal, its plan, mapping and goals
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
For release 2.4, commits a6296c1, f42f4cd, 58bea00, 148ca5f, 8371e39,
dbb2956 and a7d16bf mend the faults of `runs/stream_faults.rst`, with the
fault reports and the review as their reasons. The top-level testbench is
locked at release 1.1's, and the reference model at release 2.4's rules
for front-end resets and one-sample windows.
