# ROCKPOOL-NCIC

ROCKPOOL-NCIC is the neighbor-cell interference canceller of a WCDMA/HSPA
handset modem. It sits between the cell searcher and the HS-DSCH despreader,
removes up to two neighbor cells from the serving-cell sample stream in
512-chip windows, and sends the cleaned, equalized serving-cell chips on.
The block `ncic` is one flat layout in IHP SG13G2 at 120 MHz, with three
complex MAC lanes and seven single-port SRAMs.

![Routed layout of release 2.6](doc/ncic_routed.png)

**Release 2.6** is a new set of base layers that mends two more RTL faults
(`runs/release_2_6.rst`). A window that begins after two abandoned windows,
the first abandoned before its first whole chip, now takes the second one's
buffer again, so a stalled output no longer loses the last complete window
one window early (review row V7). A commit that is pending, or accepted,
when a front-end reset reaches the core still becomes active at the next
processing slot start, but only a commit written after the reset ends the
neighbor hold, so the new stream never runs with frame positions of the old
slot numbering (row V5). The specification gives the rules (Normal
operation, Resets, Windows that fall behind) and the interface the cycle at
which a commit counts as written after the reset (Where requests meet). The
stream break testbench and a new neighbor hold testbench each show one
fault on the unmended RTL, as do the window buffer and register unit
testbenches. The locked top-level testbench now expects the outcomes of
release 2.4's mends, and its markers run passes. The clock tree's leaves
aim at a slew of 160 ps, which brought the cell area back under its goal
(`doc/flow.rst`).

**Release 2.7** is STATUS bit 12 (OUTPUT_STALLED) made in metal on the
release 2.6 base layers, as releases 2.3 and 2.5 made it on earlier ones:
nine spare cells of `spare_clk_04` and `spare_clk_14` take the logic, 27
nets are rerouted with every other wire held, and no cell is added,
removed, moved or resized (`doc/eco2.rst`). This is the release for the
chip.

`make signoff` builds and signs off both levels, `ncic` (release 2.6) and
`ncic_eco2` (release 2.7). The release run,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
e13232a, gave **SIGNOFF PASS** at both levels (30 and 31 checks passed),
with every run of the locked top-level testbench passing and coverage and
mutants judged, and renewed `runs/signoff.csv` (`runs/release_2_6.rst`).

![Release 2.7: the rerouted nets (orange) and the connected spares (red)](doc/ncic_eco2_routed.png)

One of the project's own targets stands open in `signoff/pending` with its
figure: the RC fit of the flow's wire estimates (below), whose check was
the only one of the project's checks to fail in the release run.

## Targets and results

"Sign-off" is the sign-off command in the release 2.6 run
(`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean clone of
e13232a), and "own check" a project check that the same `make signoff` ran.
All layout runs are in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload run (goal of release 2.0) | <= 33.5 mW | 32.10 mW | sign-off |
| Cell area, spares included (goal of release 2.0) | <= 1,000,000 um2 | 996,895 um2 | sign-off |
| Core clock | 120 MHz (8.333 ns) | 8.333 ns | every run |
| Setup slack, functional, extracted | >= 0 | 0.612 ns slow (typical 2.218, fast 2.666), a MAC lane's operand sum | sign-off |
| Hold slack, all modes and corners | >= 0 | 0.031 ns (shift mode, fast corner, `ring_rst_n` into the ring node's reset synchronizer; functional 0.059 ns, write data into a serving buffer SRAM) | sign-off |
| Core clock insertion delay | <= 2.7 ns | 1.973 ns; own check 2.162 ns slow | sign-off; own check (`check-clock-tree`) |
| Core clock skew, registers and SRAMs | <= 0.6 ns | 0.297 ns (registers); own check 0.406 ns slow | same |
| Window latency, 3 lanes | <= 15,999 cycles | 14,037 cycles | sign-off, workload run |
| Window latency at 4 lanes (only binding at 4) | <= 12,000 cycles | 10,602 cycles on the RTL of 14a86f1, not measured again | trial at 4 lanes, sign-off `--only design,bench` on 14a86f1 |
| Cells at synthesis | 66,000 ceiling | 44,573 | sign-off |
| Die area, pins, macro placement | <= 3,180,000 um2, release 1.0's | 3,175,102 um2 (fixed outline), release 1.0's pins and macros | sign-off; own check (`check-floorplan`) |
| Starting utilization, core aspect | 52%, 1.6:1 | 51.3%, 1.600:1 | own check (`check-floorplan`) |
| Spare groups: every register within reach of a group of its clock | 410 um (derived) | 19 groups (15 `clk`, 2 `fe_clk`, 2 `ring_clk`), worst 401.1 um; each group as planned, inputs tied, outputs open | own check (`check-floorplan`) |
| Scan chains | <= 2,000 flops, by clock | 1,437 (clk), 426 (fe_clk), 182 (ring_clk), spare registers included | own check (`check-floorplan`) |
| Scan shift through every chain | every flop and scan-out bit as loaded | 8 chains pass, 21,570 shifts | own check (`check-scan-shift`) |
| Control outputs after reset, four states | never unknown | 0 unknown in 12,832 cycles | own check (`check-four-state`) |
| Top-level testbench (locked) | every run passes | 12 of 12 runs | sign-off |
| Stream break testbench | every run passes, each fails on its fault | 10 of 10 runs; each of its 10 bad cases caught | own checks (`stream-bench`, `stream-bench-bad`) |
| Neighbor hold testbench | every run passes, each fault run fails on the unmended RTL | 5 of 5 runs; 4 of 4 bad cases caught | own checks (`hold-bench`, `hold-bench-bad`) |
| Reset-domain crossings | each with a reason | 1,107 crossings, each with a reason; the asynchronous read reset caught | own checks (`check-reset-domains` and its bad case) |
| Global-route overflow, router markers | 0, 0 | 3 tracks on 3 gcell edges, 0 | flow of the run |
| DRC of the GDS, main rules | no marker | 0 | sign-off |
| DRC, the kit's extra rules | no marker | 0 markers from all 862 rules on the release 2.7 layout (9,112 s with four jobs, beside the release run and CI); the release 2.6 GDS alone not run | `signoff run --only drc` with the extra rules, on the release run's layout |
| Antenna | no violation | pass | sign-off |
| LVS of the GDS | no mismatch | pass (SRAMs as black boxes) | sign-off |
| Static IR drop | <= 2% per rail | 0.264% (3.17 mV) | sign-off |
| DC electromigration of the grid at 125 C | every segment within the kit's limit | worst ratio 0.397 (a Metal1 rail) | own check (`check-em`) |
| Coverage (lines, branches) | >= 90% | 99.5%, 98.5% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 27 of 30 and 20 of 20; survivors 4, 17 and 22 caught by unit testbenches | sign-off; `make unit-tests-bad` |
| Gate-level runs, synthesized and final netlists | every run passes | 12 of 12 runs on each | sign-off |
| Netlist against RTL, synthesized against final | equal | equal, equal | sign-off |
| Hand-off views: Liberty against the routed block | within 20 ps | within 4.5 ps | own check (`check-views-timing`) |
| RC fit: global-route capacitance of nets over 50 um within 10% of extraction | >= 90% of nets | 52.6% (open) | own check (`check-rc-fit`) |
| Checkpoint margins: 200 worst endpoints within margin | all 200 at every checkpoint | all 200 at every checkpoint, with margins of 4.05, 1.70, 0.85 and 0.55 ns for setup at synthesis, placement, clock tree and global route | own check (`check-margins`) |

The ECO level, `ncic_eco2` (release 2.7), is held to the same limits and to
goals of its own, set in the change document of STATUS bit 12 before its
first run. "Sign-off" is the sign-off command on `signoff/ncic_eco2.toml`
in the release run, and "own check" a project check that the same
`make signoff` ran on the ECO layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off (`frozen`) |
| Nets rerouted | <= 27 (the mapping's count) | 27 | sign-off (`frozen`) |
| Base layers, pins, pin order, outline, clock tree, TopMetal1 and TopVia1 | unchanged from release 2.6 | unchanged | sign-off (`frozen`) |
| Masks | only Metal1 to Metal5 and Via1 to Via4 change | those nine layers, 1,952 um2 of difference in all | own check (`check-masks`) |
| Power, cell area (goals of release 2.0) | <= 33.5 mW, <= 1,000,000 um2 | 32.11 mW, 996,895 um2 | sign-off |
| Setup, hold slack | >= 0 | 0.612 ns, 0.031 ns (the block's worst paths, unchanged) | sign-off |
| Worst new path | >= 0 | 0.925 ns slow (the status read through `spare_clk_14` into bit 12 of the response word), hold 0.148 ns fast (the stall register); the tightest changed path of existing logic 1.348 ns (`m_axis_tready` into the chip output, 1.418 before) | sign-off's extraction (`make eco-paths` after the sign-off) |
| Core clock insertion, skew | <= 2.7 ns, <= 0.6 ns | 1.996 ns, 0.297 ns; own check 2.181 / 0.406 ns | sign-off; own check |
| Spare groups used | reported as used | 9 cells of `spare_clk_04` and `spare_clk_14`, the other 17 groups as before | own check (`check-floorplan`) |
| Scan shift, four-state | as on the block | 8 chains after 21,570 shifts; 0 unknown in 12,832 cycles | own checks |
| DRC, LVS, antenna | no marker, no mismatch, no violation | pass | sign-off |
| Static IR drop, electromigration | <= 2%, within the kit's limits | 0.264%; worst ratio 0.398 (a Metal1 rail) | sign-off; own check (`check-em`) |
| Testbenches | every run passes | 12 of 12 locked runs, 10 of 10 stream break runs (STATUS bit 12 set after their stalls) and 5 of 5 neighbor hold runs | sign-off; own checks (`stream-bench`, `hold-bench` on the patched copy) |
| Coverage, mutants | as on the block | 99.5%, 98.5%; 27 of 30 and 20 of 20 | sign-off |
| Hand-off views against the routed ECO | within 20 ps | within 4.5 ps | own check (`check-views-timing`) |

## What is closed and what is open

Closed in release 2.6: the two RTL faults of review rows V5 and V7, each
with a test that fails on the RTL without its mend (`runs/release_2_6.rst`);
the specification's and interface's rules for them; the locked top-level
testbench's markers run, which now asks for release 2.4's outcomes and
passes, so the coverage, mutant and gate-level checks judge again; and the
cell area, which the clock tree's new slew aim brought back under its goal.

Closed in release 2.7: STATUS bit 12 made again in metal on the new base
layers.

Open, in `signoff/pending` with its figure: the RC fit of the flow's wire
estimates, one of the project's own targets: 52.6% of the 16,875 nets over
50 um come within 10%, against 90%, on the release 2.6 layout
(`check-rc-fit` in the release run). The drawn global routes lie within
10% of the routed length on 95.0% of the nets in the same run, so the error is the coupling from net to net,
which a per-layer table cannot follow; no fit rule tried gained a point
(`runs/rc_fit.rst`).

Weaknesses: the write pointer's third stage (review row V1) rests on an
argument, since simulation does not resolve a synchronizer late and the
reset-domain check does not judge crossings between clocks. The margin
after a realignment, 15,969 cycles, lies 30 cycles below the latency bound
of three or five lanes (design review, row V6), so the claim that no window is lost without
backpressure rests on the measured latency of 14,037 cycles (the release run's
workload run). The
stream break testbench does not try aborts in RC(2), four or five lanes,
three abandoned windows in a row or a second abandoned window without a
whole chip, leaves out chips 0 to 73 of the window after an aborted one,
and its empty-abandon runs end with the window after N rather than two
slots later; the sweep of that fault over lane counts and offsets was run
by hand and is not part of `make`. The neighbor hold testbench keeps its
commits at least 1 us from a reset and a slot start, so the five-edge
boundary of the interface's *Where requests meet* is not simulated, nor a
pair of resets released for three or four edges, a pair that does not
merge, backpressure or four and five lanes. In the release run the ten
stream break runs took 63 s and the five neighbor hold runs 23 s, beside
the extra DRC run, over the 40 s that the sign-off's guide asks of a
bench's runs. The neighbor hold testbench repeats the stream break
testbench's stream and ring drivers and its on-air cells (about 60 lines in
a listing of repeated code at c33922e) instead of sharing them. Survivor 17 (a store
word of the subtractor clocked on the falling edge) changes nothing that
the block's zero-delay simulation shows, and is caught only by the
subtractor's unit testbench with late inputs (`runs/mutants.rst`). The
window latency at four lanes was not measured again on this RTL.

The spare plan is that of release 2.2, and on its layout other nets'
Metal2 wiring covers pins of spare cells, which a metal-only change cannot
move. Seven of the 15 `clk` groups could not take part in STATUS bit 12
for that reason, and the bit went to `spare_clk_14`, whose register lies
888 um from the anchor that the mapping aimed at (`eco_changes.rpt` of
the release run, `doc/eco2.rst`),
so the read of bit 12 has 0.925 ns of setup slack at the slow corner
(3.711 ns at that register before the change; `make eco-paths` in the
release run);
the specification's note on the spare plan (Spare cells) says what the
next base layers should do. One new net of release 2.7 runs beside the
`clk` trunk for about 225 um (the release run's DEF) and moves the mean `clk` arrival by 23 ps at
the slow corner (1.973 to 1.996 ns, sign-off in the release run); the
sign-off does not analyse crosstalk. The margins are
still wide (4.05 ns at synthesis, half the period; `check-margins` passed
with them in the release run), mostly clock gate
enables behind the core reset's tree and on long wires
(`runs/margins.rst`). Global routing in the release run left 3 tracks of overflow on 3 gcell
edges, which detailed routing cleared.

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
| `make ci` | the test command: sign-off of the lock, design, testbench, coverage and mutants; the flow through global placement and scan stitching with its checks; equivalence of that netlist with the RTL; the early sign-off of the placed DEF; the floorplan and scan check, the mutant proofs, the unit testbenches, the reset-domain crossing check, the stream break testbench and the neighbor hold testbench, each with its bad case; the lock, design and testbench checks, the unit testbenches and the stream break and neighbor hold testbenches of the ECO's patched copy (its layout is left to `make signoff`) |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, and the layout pictures |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, netlists with and without supplies, SPEF and Liberty at the slow and fast corners, the SDC of each mode; `make update-views` renews the committed abstract and models in `views/` |
| `make eco` | the metal-only ECO of STATUS bit 12 (release 2.7) from `eco/ncic_eco2.patch` on the routed database of the base layers, with its GDS and views in `build/eco2`; `make eco-source`, `eco-synth`, `eco-equiv`, `eco-unit-tests`, `eco-spares`, `eco-paths` make and check its parts, `make check-masks` compares its masks with those of the base layers, and `ECO_KIND=functional` makes a functional ECO as release 1.1 did (`doc/eco2.rst`, `doc/eco1.rst`) |
| `make stream-bench`, `make hold-bench`, `make check-reset-domains` | the stream break and neighbor hold testbenches (`tb/README.rst`) and the reset-domain crossing check of the RTL (`checks/README.rst`), each with a `-bad` target that runs its bad cases |
| `make signoff` | everything above from a clean checkout, the project's own checks with their bad cases (`checks/README.rst`) and the whole sign-off, then the electromigration check on its output, first for `ncic` and then for the ECO level `ncic_eco2`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make margins`, `make wire-load`, `make variant VARIANT_LANES=N` | the margin table and the synthesis wire-load table from the calibration layouts, and the RTL at another lane count for them |
| `make buffer-strings` | the buffer strings at each checkpoint of a layout |
| `make picture` | `doc/ncic_placed.png`, `doc/ncic_routed.png` and `doc/ncic_spares.png` (the spare groups on the routed layout) |

On a clean clone with an empty home folder, `.ci/run` (which runs
`make ci`) took 1,942 s at commit c33922e (the code of release 2.6 and 2.7;
later commits change records only), with the extra DRC run of four jobs
beside it, over the 20 minutes that CI aims at; at f21c5b4, before the
neighbor hold testbench and the new stream break runs, it took 1,158 s on
an otherwise idle machine.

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
| 2.6 | e13232a | new base layers with two more RTL faults mended (a buffer after two abandoned windows, the neighbor hold after a pending commit) and the clock tree's leaves at a slew of 160 ps | `runs/release_2_6.rst` |
| 2.7 | e13232a | STATUS bit 12 as a metal-only ECO on 2.6's base layers | `runs/release_2_6.rst` |

To rebuild a release, check out its commit in a clean clone, point `build`
at an empty folder and run `make signoff THREADS=8`. At 32fa188 that target
rebuilds the 1.0 layout, makes the ECO on it (`make eco`, with the source
change in `eco/ncic_eco1.patch`) and signs off both, with the configurations
`signoff/ncic.toml` and `signoff/ncic_eco1.toml` of that commit.
At release 2.3's commit the target rebuilds the 2.2 layout, makes the
metal-only ECO on it and signs off both, with `signoff/ncic.toml` and
`signoff/ncic_eco2.toml`, at e34a3d3 it does the same for releases 2.4
and 2.5, and at e13232a for releases 2.6 and 2.7. The mapping of 48c71ce
took `spare_clk_06` for the bit, which the 2.4 layout covers with a scan
enable wire, so release 2.3's ECO runs only at its own commit. The patch of
release 2.5's ECO (`eco/ncic_eco2.patch` at e34a3d3) does not apply to the
RTL of release 2.6, so that ECO too runs only at its own commit.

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
fault reports and the review as their reasons. For release 2.6, commits
672087f and 03bb928 mend the faults of review rows V7 and V5, with the
fault reports as their reasons. The reference model is locked at release
2.4's rules for front-end resets and one-sample windows, and the top-level
testbench at release 2.4's outcomes of a misplaced and a late marker.
