# ROCKPOOL-NCIC

ROCKPOOL-NCIC is the neighbor-cell interference canceller of a WCDMA/HSPA
handset modem. It sits between the cell searcher and the HS-DSCH despreader,
removes up to two neighbor cells from the serving-cell sample stream in
512-chip windows, and sends the cleaned, equalized serving-cell chips on.
The block `ncic` is one flat layout in IHP SG13G2 at 120 MHz, with three
complex MAC lanes and seven single-port SRAMs.

![Routed layout](doc/ncic_routed.png)

**Status: not signed off.** The design is routed to GDS. The first whole
sign-off run passed every check but two: the netlist-against-RTL check
(`rtl`) on the ring node's byte pipeline and the kit's DRC deck where two
SRAMs abut. Both, and the project's own checks not yet written, stand in
`signoff/pending` (record: `runs/signoff_first.rst`).

## Targets and results

Figures come from the RTL of commit 925eac8 (the RTL freeze), laid out by
the flow of commit 041208e, unless the row says otherwise. Each names the
run that measured it; the layout runs are recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) | 8.333 ns | every run |
| Setup slack, functional, slow corner, extracted | >= 0 | 0.807 ns | sign-off `--only slack,electrical,clocks,...` on the routed DEF |
| Hold slack, all modes and corners | >= 0 | 0.062 ns | same run |
| Core clock insertion delay | <= 2.7 ns | 2.148 ns | same run (`clock_latency_ns`) |
| Core clock skew | <= 0.6 ns | 0.295 ns | same run (`clock_skew_ns`) |
| Window latency, 3 lanes | <= 15,999 cycles | 14,036 cycles | sign-off `--only design,bench`, workload run |
| Window latency at 4 lanes (only binding at 4) | <= 12,000 cycles | 10,602 cycles (trial at 4 lanes) | sign-off `--only design,bench` on 14a86f1 |
| Cells at synthesis | 33,000 planned, 66,000 ceiling | 47,119 | flow synthesis, `build/synth/cells.rpt` |
| Starting utilization | 52% | 51.9% | `make check-floorplan` on the final DEF |
| Core aspect | 1.6:1 | 1.600:1 | same |
| Scan chains | <= 2,000 flops, by clock | 1,420 to 1,421 (clk), 424 (fe_clk), 180 (ring_clk) | same |
| Global-route overflow | 0 | 0 | flow, `8_global_route.congestion.rpt` |
| Router DRC markers | 0 | 0 | flow, `9_route.drc.rpt` |
| Coverage (lines, branches) | >= 90% | passed | sign-off `--only coverage,mutants` on 925eac8 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 control | sign-off `--only design,bench,mutants` on 53845e7 |
| Static IR drop | <= 2% per rail | 0.09% VDD, 0.19% VSS | whole sign-off on 5e6fae4 |
| LVS of the GDS | no mismatch | pass (SRAMs as black boxes) | same run |
| DRC of the GDS | no marker | main rules clean outside the SRAMs; M1.b and NW.b1 where SRAMs abut (open) | sign-off `--only drc` on the GDS of 041208e |
| Netlist against RTL | equal | 12 registers and `ring_out_valid` differ (open) | same run |
| RC fit, checkpoint margins, scan shift | 90% of nets over 50 um within 10%; margins predict routed slack; every chain shifts | not yet written (open) | |

The run records are in `runs/`, with the table of all runs in
`runs/runs.rst`.

## Building and testing

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the OpenROAD flow
scripts' IHP platform (`$FLOW_HOME`), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, and the `signoff` command,
which is the project's sign-off. `jq` reads `design.json`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, testbench and mutants; the flow through global placement and scan stitching with its checks; equivalence of that netlist with the RTL; the early sign-off of the placed DEF; the floorplan and scan check and its bad case |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS, and the layout pictures |
| `make signoff` | everything above from a clean checkout, the project's own checks (floorplan and scan, clock tree, four-state reset) and the whole sign-off |
| `make picture` | `doc/ncic_placed.png` and `doc/ncic_routed.png` |

Every result is written under `build/`. The testbench can also be run by
hand, as `tb/README.rst` describes.

## Documents

- `doc/specification.rst`: function, windows and passes, arithmetic,
  configuration and tap banks, resets, floorplan and clocking
- `doc/interface.rst`: ports, ring frames, registers, where requests meet,
  resets
- `doc/design_review.rst`: the review table
- `doc/constraints.rst` and `doc/flow.rst`: constraints by mode and the
  physical flow
- `tools/README.rst`: which tool runs each step, with versions

## RTL freeze

The RTL was frozen at commit 925eac8. A later RTL change needs a reason from
a report, a review or a failing test, stated in its commit message.

## What is open

The items still open stand in `signoff/pending`, each with its figure.
