# ROCKPOOL-NCIC

ROCKPOOL-NCIC is the neighbor-cell interference canceller of a WCDMA/HSPA
handset modem. It sits between the cell searcher and the HS-DSCH despreader,
removes up to two neighbor cells from the serving-cell sample stream in
512-chip windows, and sends the cleaned, equalized serving-cell chips on.
The block `ncic` is one flat layout in IHP SG13G2 at 120 MHz, with three
complex MAC lanes and seven single-port SRAMs.

![Routed layout of release 1.0](doc/ncic_routed.png)

**Release 1.1 is commit 32fa188.** It adds a subtraction saturation status
(STATUS bit 11 and register 0x05, `doc/interface.rst`) to release 1.0 as a
functional ECO on the routed 1.0 database (`doc/eco1.rst`;
`doc/ncic_eco1_routed.png` shows the 250 added cells in red). The release
run, `make signoff THREADS=8` on a clean checkout of that commit, rebuilt
release 1.0 and the ECO and gave **SIGNOFF PASS** for both configurations:
`ncic` 31 checks passed, `ncic_eco1` 32 passed (`runs/release_1_1.rst`),
each compared with `runs/signoff.csv`. Release 1.0 is commit 5656c17
(`runs/release_1_0.rst`).

Two of the project's own targets are still missed on the 1.0 layout, the RC
fit of the flow's wire estimates and the synthesis row of the checkpoint
margin table; both stand in `signoff/pending` with their figures, so the
block is handed over with those two items open.

## Targets and results

The release 1.0 rows come from the release 1.0 run on 5656c17, whose
layout is that of flow commit 58d09da with RTL cb73ea7: "sign-off" is the
sign-off command in that run, and "own check" a project check that the same
`make signoff` ran. The release 1.1 run rebuilt that layout and gave the
same figures. The ECO rows come from the release 1.1 run on 32fa188. All
layout runs are in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) | 8.333 ns | every run |
| Setup slack, functional, extracted | >= 0 | 0.787 ns slow (typical 2.097, fast 2.604) | sign-off |
| Hold slack, all modes and corners | >= 0 | 0.053 ns (shift, fast corner); functional 0.062 ns | sign-off |
| Core clock insertion delay | <= 2.7 ns | 2.096 ns; own check 2.236 ns slow, 0.988 ns fast | sign-off; own check (`check-clock-tree`) |
| Core clock skew | <= 0.6 ns | 0.178 ns; own check 0.178 ns slow, 0.106 ns fast | same |
| Window latency, 3 lanes | <= 15,999 cycles | 14,036 cycles | sign-off, workload run |
| Window latency at 4 lanes (only binding at 4) | <= 12,000 cycles | 10,602 cycles | trial at 4 lanes, sign-off `--only design,bench` on 14a86f1 |
| Cells at synthesis | 47,000 planned at three lanes (corrected at the first synthesis from the requirements' estimate of 33,000), 66,000 ceiling | 47,818 | sign-off |
| Placed cells, utilization after routing | | 63,797 (9,315 of them tie cells), 60.9% | sign-off |
| Die area | <= 3,180,000 um2 | 3,175,102 um2 (fixed outline) | sign-off |
| Starting utilization, core aspect | 52%, 1.6:1 | 52.2%, 1.600:1 | own check (`check-floorplan`) |
| Scan chains | <= 2,000 flops, by clock | 1,436 to 1,437 (clk), 424 (fe_clk), 180 (ring_clk) | own check (`check-floorplan`) |
| Scan shift through every chain | every flop and scan-out bit as loaded | 8 chains pass, 21,555 shifts | own check (`check-scan-shift`) |
| Control outputs after reset, four states | never unknown | 0 unknown in 12,832 cycles | own check (`check-four-state`) |
| Global-route overflow, router markers | 0, 0 | 0, 0 | flow of the release run |
| DRC of the GDS, main rules | no marker | 0 | sign-off |
| DRC, the kit's extra rules | no marker | 0 (862 rules, 10,168 s) | `--only drc` with the extra rules on the same layout geometry, `runs/drc_extra_rules.rst` |
| Antenna | no violation | pass | sign-off |
| LVS of the GDS | no mismatch | pass (SRAMs as black boxes) | sign-off |
| Static IR drop | <= 2% per rail | 0.166% (1.99 mV) | sign-off |
| DC electromigration of the grid at 125 C | every segment within the kit's limit | worst ratio 0.189 (Metal1), 0.024 (vias), 0.015 (Metal5) | own check (`check-em`) on the sign-off's currents |
| Power, workload run | | 37.9 mW | sign-off |
| Coverage (lines, branches) | >= 90% | 99.4%, 98.6% | sign-off |
| Mutants caught | | 26 of 30 (86.7%), 18 of 20 control (90.0%) | sign-off |
| Surviving mutants | each caught, proven or explained | 1 proven equal, 1 caught by a unit test, 4 explained | own checks (`check-mutant-proofs`, `unit-tests`), `tb/README.rst` |
| Netlist against RTL | equal | equal | sign-off |
| Hand-off views: Liberty against the routed block | within 20 ps | within 5.3 ps at both corners | own check (`check-views-timing`) |
| RC fit: global-route capacitance of nets over 50 um within 10% of extraction | >= 90% of nets | 54.1% (open) | own check (`check-rc-fit`) |
| Checkpoint margins: 200 worst endpoints predicted within margin | all 200 at every checkpoint | 198 at synthesis (open); 200 at placement, clock tree and global route, setup and hold | own check (`check-margins`) |
| **Release 1.1 (ECO)** | | | |
| Sign-off, both configurations | SIGNOFF PASS | `ncic` 31 passed, `ncic_eco1` 32 passed | release 1.1 run |
| Cells added by the ECO | <= 300 (estimated before the first ECO run) | 250 | sign-off of `ncic_eco1`, frozen |
| Cells removed, resized, moved | <= 150, -, 0 | 123, 0, 0 | same |
| Nets rerouted | <= 1,300 | 804 of about 64,000 | same |
| Frozen ports, pins, pin order, outline, placement, clock tree, TopMetal1 and TopVia1 | unchanged but the listed cells | pass (18 flops and 123 gates listed) | same |
| Setup slack after the ECO | >= 0 | 0.787 ns slow (typical 2.096, fast 2.603) | sign-off of `ncic_eco1` |
| Hold slack after the ECO | >= 0 | 0.053 ns (shift, fast); functional 0.064 ns | same |
| Clock skew, insertion after the ECO | <= 0.6 ns, <= 2.7 ns | 0.186 ns, 2.244 ns slow | own check (`check-clock-tree`) |
| ECO netlist against the patched synthesized netlist and RTL | equal | equal, equal | sign-off of `ncic_eco1` (equiv, rtl) |
| Patched synthesized netlist against the patched RTL | equal | equal | own check (`eco-equiv`) |
| Scan shift after the ECO | every flop as loaded | 8 chains pass, 21,810 shifts; chains 3 and 4 hold 1,438 and 1,454 | own check (`check-scan-shift`) |
| Power, IR drop, EM after the ECO | <= 2% IR drop | 38.0 mW, 0.166%, worst EM ratio 0.191 | sign-off; own check (`check-em`) |
| Coverage, mutants of the patched RTL | >= 90% | 99.4%, 98.6%; 27 of 30, 18 of 20 control | sign-off of `ncic_eco1` |
| ECO views against the ECO block | within 20 ps | within 5.3 ps | own check (`check-views-timing`) |

## What is closed and what is open

Release 1.1 adds the saturation status. The change is a patch in `eco/`
that `make eco-source` applies to a copy of the frozen RTL, model and
testbenches; `make eco` copies the changed logic into the routed 1.0
database, places and routes only the change, and writes its views
(`views/ncic_eco1_slow.lib`, `views/ncic_eco1_fast.lib`; the abstract is
unchanged). `runs/eco1.rst` records the estimate, the figures and what
failed on the way.

Closed in release 1.0: the MAC lanes' operand select is registered at each
lane; every wide net gets a balanced buffer tree after placement; the final
extraction uses the technology's resistances and the RC table was refitted;
the outline is fixed; the margin table is derived from two calibration
layouts by a stated rule; the grid's DC electromigration is checked; the
hand-off views are written, read back and timed against the block
(`views/`, `doc/integration.rst`); the technology set-up is described for
the next blocks (`doc/technology.rst`).

Open, each in `signoff/pending` with its figure:

- RC fit: 54.1% of the 16,563 nets over 50 um come within 10%, against 90%.
  The error follows each net's share of coupling and the detours of the
  global routes, which a per-layer table cannot follow (`runs/rc_fit.rst`).
- Margin table: at synthesis, the operand sums of MAC lane 2 read 2.7 ns
  better than routed, over the 1.70 ns margin; synthesis is timed without
  wires on a path of about 30 logic stages (`runs/margins.rst`).

Not checked: the kit's density rules; the inside of the SRAMs, which DRC and
LVS take as black boxes. The kit's extra DRC rules were left out of the
release run, as at a release of over 10,000 cells, and run on their own on
the same layout geometry: no marker (`runs/drc_extra_rules.rst`). Four surviving mutants rest on
arguments from the RTL, not proofs (`tb/README.rst`). The sign-off's
netlist-against-RTL check notes that 520 of its 29,660 compare points, the
MAC array's sum registers, rest on 20,000 random cycles rather than a proof.
The ECO matches nets by simulated values before copying, which proves
nothing; the sign-off equivalence check of the ECO layout is the proof. The
testbench's bounds for a ring access that meets the end of a core reset are
its own choice, because the interface does not fix that cycle, and the
65,535 stop of the count is reached only in the unit testbench.

## Building and testing

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the OpenROAD flow
scripts' IHP platform (`$FLOW_HOME`), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, and the `signoff` command,
which is the project's sign-off. `jq` reads `design.json`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, testbench, coverage and mutants; the flow through global placement and scan stitching with its checks; equivalence of that netlist with the RTL; the early sign-off of the placed DEF; the floorplan and scan check, the mutant proofs and the unit testbenches, each with its bad case |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, and the layout pictures |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, netlists with and without supplies, SPEF and Liberty at the slow and fast corners, the SDC of each mode; `make update-views` renews the committed abstract and models in `views/` |
| `make eco ECO_NAME=NAME` | a functional ECO from `eco/ncic_NAME.patch` on the routed database, with its GDS and views in `build/NAME`; `make eco-source`, `eco-synth`, `eco-equiv`, `eco-unit-tests` make and check the patched copy (`doc/eco1.rst`) |
| `make signoff` | everything above from a clean checkout, the project's own checks with their bad cases (`checks/README.rst`) and the whole sign-off, then the electromigration check on its output; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make margins`, `make variant VARIANT_LANES=N` | the margin table from the calibration layouts, and the RTL at another lane count for them |
| `make buffer-strings` | the buffer strings at each checkpoint of a layout |
| `make picture` | `doc/ncic_placed.png` and `doc/ncic_routed.png` |

Every result is written under `build/`. The testbench can also be run by
hand, as `tb/README.rst` describes. The tools and their versions are in
`tools/README.rst`.

## Releases

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | 5656c17 | first sign-off of the block | `runs/release_1_0.rst` |
| 1.1 | 32fa188 | 1.0 plus the subtraction saturation status, as a functional ECO on the routed 1.0 database | `runs/release_1_1.rst` |

To rebuild a release, check out its commit in a clean clone, point `build`
at an empty folder and run `make signoff THREADS=8`. At 32fa188 that target
rebuilds the 1.0 layout, makes the ECO on it (`make eco`, with the source
change in `eco/ncic_eco1.patch`) and signs off both, with the configurations
`signoff/ncic.toml` and `signoff/ncic_eco1.toml` of that commit.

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
- `doc/eco1.rst`: the release 1.1 change and how its ECO is made
- `doc/integration.rst`: what chip integration needs: pins, views, clocks
  and port budgets, resets, scan chains, supplies, IR share and keep-outs
- `views/README.rst`: the committed abstract and timing models
- `checks/README.rst`: the project's own checks and their bad cases
- `tools/README.rst`: which tool runs each step, with versions

## RTL freeze

The RTL was frozen at commit 925eac8. A later RTL change needs a reason from
a report, a review or a failing test, stated in its commit message. Two
such changes followed: commit 3aaa1bc holds the ring node's valid bits in a
packed vector, because the netlist-against-RTL check paired them in reverse
order, and commit cb73ea7 registers each MAC lane's operand select, because
the routed timing report put the lanes' operand sums last behind a string of
six rebuffers.

Since release 1.0 the RTL, model, testbenches, constraints, synthesis script
and layout scripts of that release stay as they are, so `make` rebuilds the
1.0 database. Release 1.1 changes them only through `eco/ncic_eco1.patch`.
