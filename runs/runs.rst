Runs
====

Each row is one run of the flow on the full netlist. Setup slack is at the
slow corner (1.08 V, 125 C) with the functional constraints and their 5%
derates. Up to detailed placement it is read with ideal clocks and
placement parasitics, and hold is not yet repaired, so its figure only
shows what repair will face. From the clock tree on, clocks are propagated,
hold is the worse of the slow and fast (1.32 V, -40 C) corners, and the
figures are those of the last stage reached: global-route parasitics, or
the flow's own extraction once routed. Overflow counts gcell edges over
their adjusted capacity after the last global route, and DRC the router's
markers after detailed routing. Cell area leaves out the 796,108 um2 of
the SRAMs and the fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placement without timing
     - detailed placement
     - -1.844
     - -33.29
     - -0.556
     - not run
     - not run
     - 1,169,207
     - ``placement_timing.rst``
   * - timing-driven placement
     - detailed placement
     - 0.834
     - 0.00
     - -0.593
     - not run
     - not run
     - 1,107,472
     - ``placement_timing.rst``
   * - clock tree, quadrant nets as separate roots (a6a93ab)
     - clock tree, not repaired
     - -1.000 (estimate)
     - not read
     - -2.189 (estimate)
     - not run
     - not run
     - not read
     - ``clock_tree.rst``
   * - trunk tree, 2.0 um core straps, Metal2 at 0.60 (a6a93ab)
     - detailed route, timed at global route
     - 0.896
     - 0.00
     - 0.096
     - 1
     - 9,100
     - 1,085,026
     - ``power_strap_cuts.rst``, ``global_route_overflow.rst``
   * - 1.2 um core straps, Metal2 at 0.50 (a6a93ab)
     - GDS
     - 0.925
     - 0.00
     - 0.085
     - 0
     - 0
     - 1,084,757
     - ``global_route_overflow.rst``
   * - clean checkout of b66583d
     - GDS
     - 0.911
     - 0.00
     - -0.000
     - 0
     - 0
     - 1,087,709
     - ``input_buffers_hold.rst``
   * - quadrant buffers, held input buffers (b66583d)
     - GDS
     - 0.901
     - 0.00
     - 0.084
     - 0
     - 0
     - 1,084,714
     - ``clock_tree.rst``
   * - 925eac8, Metal2 at 0.50
     - GDS
     - 0.820
     - 0.00
     - 0.087
     - 10
     - 0
     - 1,036,812
     - ``global_route_overflow.rst``
   * - 925eac8, Metal2 at 0.30 and Metal4 at 0.05
     - GDS
     - 0.823
     - 0.00
     - 0.083
     - 0
     - 0
     - 1,033,266
     - ``global_route_overflow.rst``
   * - 3aaa1bc, SRAMs 0.96 um apart, Metal2 at 0.25 (9fd1626)
     - GDS
     - 0.899
     - 0.00
     - 0.094
     - 0
     - 0
     - 1,029,113
     - ``macro_gap.rst``
   * - fitted RC table (db8f8da)
     - GDS
     - 0.849
     - 0.00
     - 0.093
     - 0
     - 0
     - 1,026,464
     - ``rc_fit.rst``, ``margins.rst``
   * - SRAMs 3.84 um apart, gap closed to routing (be8d018)
     - GDS
     - 0.752
     - 0.00
     - 0.084
     - 0
     - 0
     - 1,028,438
     - ``macro_gap.rst``, ``signoff_whole.rst``
   * - registered operand selects, RTL cb73ea7 (df20dee)
     - GDS
     - 0.801 (via resistance a tenth of the LEF's)
     - 0.00
     - 0.085
     - 0
     - 0
     - not kept
     - ``buffer_strings.rst``
   * - extraction with the LEF's resistances, trees on resets and scan enables, Metal3 at 0.40 (77b1e00)
     - GDS
     - 0.647
     - 0.00
     - 0.087
     - 0
     - 0
     - 1,037,554
     - ``buffer_strings.rst``, ``rc_fit.rst``
   * - RC table refitted to 77b1e00 (267584e)
     - GDS
     - 0.598
     - 0.00
     - 0.091
     - 0
     - 0
     - not kept
     - ``rc_fit.rst``
   * - balanced trees on every wide net, placement without buffering (f70131f to 58d09da; release layout)
     - GDS
     - 0.850
     - 0.00
     - 0.083
     - 0
     - 0
     - 1,089,135
     - ``buffer_strings.rst``, ``release_1_0.rst``
   * - 2-lane variant, calibration (a884539)
     - GDS
     - 0.816
     - 0.00
     - 0.085
     - 0 (one edge a track over the kept capacity, real tracks free)
     - 0
     - 1,001,567
     - ``margins.rst``
   * - 4-lane variant, calibration (a884539)
     - GDS
     - 0.855
     - 0.00
     - 0.069
     - 0
     - 0
     - 1,156,023
     - ``margins.rst``
   * - ECO of release 1.1 on the release 1.0 database (5cea679)
     - GDS
     - 0.850
     - 0.00
     - 0.086
     - 0
     - 0
     - 1,091,331
     - ``eco1.rst``
   * - release 1.1 RTL, flow of 77f8cf1 unchanged
     - GDS
     - 0.873
     - 0.00
     - 0.096
     - 0
     - 0
     - 1,085,737
     - ``buffers_hold.rst``
   * - release 1.1 RTL, shared tie cells
     - GDS
     - 0.845
     - 0.00
     - 0.091
     - 0
     - 0
     - 1,029,895
     - ``buffers_hold.rst``
   * - release 1.1 RTL, SRAMs clocked ahead of the registers (01915d0 and the change)
     - global route
     - 1.049
     - 0.00
     - 0.100
     - not read
     - not run
     - 1,024,501
     - ``sram_clock_hold.rst``
   * - the same with ``buf_2`` clock leaves (6ee79f0)
     - GDS
     - 1.016
     - 0.00
     - 0.069
     - not read
     - not read
     - 1,019,455
     - ``sram_clock_hold.rst``
   * - 25 clock gates in the RTL (843de26, flow of 6ee79f0)
     - GDS
     - 1.027
     - 0.00
     - 0.093
     - not read
     - not read
     - 1,017,133
     - ``power.rst``
   * - the same with clock leaves of up to 200 um (6687c3b)
     - GDS
     - 1.014
     - 0.00
     - 0.092
     - not read
     - not read
     - 1,014,357
     - ``power.rst``
   * - ring gated by word, write-data gates, constant bits removed (e4d8cbc)
     - GDS
     - 0.918
     - 0.00
     - 0.088
     - not read
     - not read
     - 995,676
     - ``power.rst``
   * - ring words as registers of their own (bb211bc)
     - GDS
     - 0.876
     - 0.00
     - 0.085
     - not read
     - 0
     - 994,799
     - ``power.rst``
   * - release 1.0's pins, SRAM window from 0.40 ns (f00807c), the release 2.0 layout
     - GDS
     - 0.902
     - 0.00
     - 0.080
     - 0
     - 0
     - 993,448
     - ``power.rst``
   * - gate inputs timed one by one in every stage, a fifth of each capacitance limit kept after the clock-tree setup repair (3aef462), the release 2.1 layout
     - GDS
     - 0.999
     - 0.00
     - 0.065
     - 0
     - 0
     - 995,050
     - ``margins.rst``, ``release_2_1.rst``
   * - clock gate leads, setup repair and a recovery keeping 0.6 ns at placement, clock-tree setup repair sizing up only (scratch copy of 6b536b2, no spare cells)
     - GDS
     - 0.808
     - 0.00
     - 0.090
     - 0
     - 0
     - 992,274
     - ``margins.rst``
   * - spare cells with recovery at placement and after the clock-tree repair (db39022)
     - GDS
     - 0.533
     - 0.00
     - 0.073
     - 0
     - 0
     - 997,802
     - ``margins.rst``
   * - db39022 with the release 2.2 gate leads and placement sizing, no recovery after the clock-tree repair
     - GDS
     - 0.861
     - 0.00
     - 0.045
     - 0
     - 0
     - 1,000,048
     - ``margins.rst``
   * - the same with the placement recovery keeping no slack
     - GDS
     - 0.808
     - 0.00
     - 0.075
     - 0
     - 0
     - 1,000,683
     - ``margins.rst``
   * - the same with the placement recovery keeping 0.3 ns
     - GDS
     - 0.930
     - 0.00
     - 0.060
     - 0
     - 0
     - 1,003,819
     - ``margins.rst``
   * - the same with the recovery after the clock-tree repair, keeping no slack
     - GDS
     - 0.606
     - 0.00
     - 0.061
     - 0
     - 0
     - 998,214
     - ``margins.rst``
   * - that recovery keeping 0.6 ns (8f9b061), release 2.1 table, 33 spare groups
     - GDS
     - 0.899
     - 0.00
     - 0.071
     - 0
     - 0
     - 998,310
     - ``margins.rst``
   * - release 2.2 margin table (a845a59), 19 spare groups
     - GDS
     - 0.863
     - 0.00
     - 0.075
     - 0
     - 0
     - 994,083
     - ``margins.rst``
   * - first spare plan, 52 groups of 16 cells within 230 um (2762393)
     - GDS
     - not read
     - 0.00
     - not read
     - not read
     - not read
     - 1,010,349
     - ``spares.rst``
   * - the same with area recovery at the end of placement
     - GDS
     - not read
     - 0.00
     - 0.09
     - not read
     - not read
     - 1,008,552
     - ``spares.rst``
   * - the same with a hold margin of 0.05 ns
     - GDS
     - not read
     - 0.00
     - 0.05
     - not read
     - not read
     - 1,009,741
     - ``spares.rst``
   * - first spare plan with ``sg13g2_buf_1`` clock leaves
     - GDS
     - not read
     - 0.00
     - 0.09
     - not read
     - not read
     - 1,010,590
     - ``spares.rst``
   * - one register and eleven gates a group, 52 groups, recovery at placement, ties emptied into neighbours
     - GDS
     - not read
     - 0.00
     - 0.06
     - not read
     - not read
     - 1,005,684
     - ``spares.rst``
   * - the same with sibling clock leaves joined after the tree
     - GDS
     - not read
     - 0.00
     - 0.05
     - not read
     - not read
     - 1,006,711
     - ``spares.rst``
   * - release 2.2 flow and margin table (4a42de7), 19 spare groups, ``THREADS=8``, the 2.2 sign-off run's layout
     - GDS
     - not read
     - 0.00
     - 0.08
     - 1 track on 1 gcell edge
     - 0
     - 994,050
     - ``spares.rst``
   * - release 2.3 metal-only ECO on that layout (spares of groups 06 and 07, 24 nets rerouted with every other wire held), ``THREADS=8``
     - GDS
     - 0.863
     - 0.00
     - 0.075
     - 0 (the 24 nets, held wiring as blockage)
     - 0 (7,027 on held boxes of the scratch session, none on a changed net)
     - 994,050
     - ``eco2.rst``
   * - release 2.4 RTL without the buffer reuse after two abandoned windows (f19dbd9), release 2.2 flow, ``THREADS=8``
     - GDS
     - 0.86
     - 0.00
     - 0.09
     - 1 track on 1 gcell edge
     - 0
     - not read
     - ``stream_faults.rst``
   * - release 2.4 RTL (a7d16bf), the same flow, ``THREADS=8``, the layout of the working copy's ``make signoff``
     - GDS
     - 0.845
     - 0.00
     - 0.049
     - 3 tracks on 3 gcell edges
     - 0
     - 996,470
     - ``release_2_4.rst``
   * - release 2.5 metal-only ECO on that layout, spares of groups 06 and 07 as in release 2.3
     - ECO route
     - not reached
     - not reached
     - not reached
     - 0
     - 1 to 2 on changed nets after 38 rounds, a short at B1 of ``spare_clk_06_o21ai_0`` under a held scan enable wire
     - 996,470
     - ``release_2_4.rst``
   * - the same with groups 03 and 07 (groups with a needed pin under another net's Metal2 passed over, 25 nets rerouted)
     - GDS
     - 0.845
     - 0.00
     - 0.049
     - 0 (the 25 nets, held wiring as blockage)
     - 0 (6,598 on held boxes of the scratch session, none on a changed net)
     - 996,470
     - ``release_2_4.rst``
   * - release 2.6 RTL (f703aba), release 2.4 flow, ``THREADS=8``
     - GDS
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 1,000,694 (sign-off, over the goal)
     - ``release_2_6.rst``
   * - the same RTL with the clock tree's leaves at 160 ps of slew (d47724a), ``THREADS=8``
     - GDS
     - 0.776
     - 0.00
     - 0.083
     - 3 tracks on 3 gcell edges
     - 0
     - 996,895 (sign-off)
     - ``release_2_6.rst``
   * - release 2.7 metal-only ECO on that layout, groups 04 and 14 (27 nets)
     - GDS
     - not read
     - not read
     - not read
     - 0 (the changed nets, held wiring as blockage)
     - 0 (7,364 on held boxes of the scratch session, none on a changed net)
     - 996,895 (sign-off)
     - ``release_2_6.rst``

Sign-off
--------

The routed runs were checked with ``signoff run --only`` on their final
DEF. Sign-off extracts the layout afresh for each corner and times both
modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks run
     - Result
     - Setup (ns)
     - Hold (ns)
     - Clock latency, skew, port skew (ns)
     - Clock slew (ps)
   * - 1.2 um core straps, Metal2 at 0.50
     - slack, electrical, clocks
     - pass
     - 0.919
     - 0.053
     - 2.260, 0.177, 0.064
     - 63
   * - clean checkout of b66583d
     - slack, electrical, clocks, routing, antenna, placement, macros, grid
     - electrical fails (no buffer at ``rst_n``), slack fails (shift-mode
       removal at the core reset synchronizer, -0.036)
     - not recorded
     - -0.041 (removal)
     - not recorded
     - not recorded
   * - quadrant buffers, held input buffers (b66583d)
     - slack, electrical, clocks, routing, antenna, placement, macros, grid
     - pass
     - 0.833
     - 0.049
     - 1.980, 0.190, 0.093
     - 64
   * - 925eac8, Metal2 at 0.30 and Metal4 at 0.05
     - slack, electrical, clocks, routing, antenna, placement, macros, grid
     - pass
     - 0.807
     - 0.062
     - 2.148, 0.295, 0.153
     - 77
   * - whole sign-off on 5e6fae4 (layout of 041208e, RTL 925eac8)
     - every check
     - rtl fails (12 ring-node registers), drc open, the rest pass;
       ``signoff_first.rst``
     - 0.807
     - 0.062
     - passed; figures not read from this run
     - passed
   * - whole sign-off on 79e48ed (layout of be8d018, RTL 3aaa1bc)
     - every check, extra DRC rules left out
     - SIGNOFF PASS; ``signoff_whole.rst``
     - 0.626
     - 0.067
     - 2.133, 0.195, 0.099
     - 102
   * - release run, clean checkout of 5656c17 (layout of 58d09da, RTL cb73ea7)
     - every check, extra DRC rules run on their own
     - SIGNOFF PASS; ``release_1_0.rst``
     - 0.787
     - 0.053
     - 2.096, 0.178, 0.059
     - 74
   * - ECO configuration, whole sign-off with ``--record`` (layout of 5cea679)
     - every check, extra DRC rules left out
     - SIGNOFF PASS; ``eco1.rst``
     - 0.787
     - 0.053
     - 2.098, 0.178, 0.074
     - 103
   * - release run, clean checkout of 32fa188, release 1.0 configuration
     - every check, extra DRC rules left out
     - SIGNOFF PASS; ``release_1_1.rst``
     - 0.787
     - 0.053
     - 2.096, 0.178, 0.059
     - 74
   * - the same run, ECO configuration
     - every check, extra DRC rules left out
     - SIGNOFF PASS; ``release_1_1.rst``
     - 0.787
     - 0.053
     - 2.098, 0.178, 0.074
     - 103
   * - layout of 843de26 with the flow of 6687c3b
     - placement, power, goals
     - goals fail: cell area 1,014,400 um2; power 31.59 mW
     - not run
     - not run
     - not run
     - not run
   * - release 2.0 RTL of b9718a1, sources only
     - lock, design, bench, coverage, mutants
     - pass; 27 of 30 mutants, 20 of 20 control (24 of 30 on e4d8cbc, whose tap ring the prover could not model)
     - not run
     - not run
     - not run
     - not run
   * - ``make signoff SIGNOFF_FLAGS=--record`` on 0d890e8 (layout of bb211bc)
     - every check, extra DRC rules left out
     - SIGNOFF PASS; ``power.rst``, Release 2.0 change document
     - 0.867
     - 0.015
     - 2.168, 0.278, 0.168
     - 105
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 0287353 (release 1.0's pins)
     - every check, extra DRC rules left out
     - SIGNOFF PASS; renewed ``signoff.csv``; own check-floorplan-bad stopped on the fixed pins (fixed in d5a7c8b)
     - 0.853
     - 0.048
     - 2.121, 0.280, 0.086
     - 106
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of bf1af75 (release 2.1)
     - every check, extra DRC rules left out
     - SIGNOFF PASS (29 passed); renewed ``signoff.csv``; own checks failed only check-rc-fit
     - 0.964
     - 0.032
     - 2.092, 0.222, 0.120
     - 105
   * - ``make signoff SIGNOFF_FLAGS=--record`` in the working copy at f903b69 (release 2.2 layout, flow of 4a42de7, margin table a845a59)
     - every check, extra DRC rules left out
     - SIGNOFF PASS (30 passed); renewed ``signoff.csv``; own checks failed only check-rc-fit; mutants 26 of 30; ``spares.rst``
     - 0.798
     - 0.028
     - 2.030, 0.257, 0.134
     - 105
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ba01ad6 (release 2.2), locked files beside it, machine otherwise idle
     - every check, extra DRC rules left out
     - SIGNOFF PASS (30 passed); ``signoff.csv`` written unchanged; own checks failed only check-rc-fit; mutants 27 of 30; final DEF byte-equal to the previous row's; ``release_2_2.rst``
     - 0.798
     - 0.028
     - 2.030, 0.257, 0.134
     - 105
   * - ECO level ``ncic_eco2`` in the working copy, ``--only logic,layout,timing,goals -j 8`` (release 2.3 layout, commit 530e48b's plan)
     - every group of logic, layout and timing, goals
     - 21 passed; goals failed only on the bench's figures, which the run left out; nets rerouted 24, cells added, removed, resized and moved 0; ``eco2.rst``
     - 0.798
     - 0.028
     - 2.031, 0.257
     - 105
   * - ECO level, working copy, ``--only drc,lvs,rebuilt -j 6``
     - drc, lvs, rebuilt
     - pass (drc 737 s, lvs 694 s); ``eco2.rst``
     - not run
     - not run
     - not run
     - not run
   * - ECO level, working copy, ``--only lock,design,bench,coverage,mutants,gatesim -j 8``
     - function
     - pass; bench 17 of 17, mutants 26 of 30 and 20 of 20; ``eco2.rst``
     - not run
     - not run
     - not run
     - not run
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ccea551, locked files beside it, machine otherwise idle
     - every check of both levels, extra DRC rules left out
     - SIGNOFF PASS for ``ncic`` (30 passed) and ``ncic_eco2`` (31 passed); own checks failed on check-rc-fit and on the ECO's four-state check, which ran before the patched copy existed; ``release_2_3.rst``
     - 0.798
     - 0.028
     - 2.031, 0.257
     - 105
   * - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 48c71ce (release 2.3), locked files beside it, machine otherwise idle
     - every check of both levels, extra DRC rules left out
     - SIGNOFF PASS for ``ncic`` (30 passed) and ``ncic_eco2`` (31 passed); ``signoff.csv`` gained the ECO's row; own checks failed only check-rc-fit; final DEFs byte-equal to the previous row's; ``release_2_3.rst``
     - 0.798
     - 0.028
     - 2.031, 0.257
     - 105
   * - ``make signoff THREADS=8`` in the working copy of the release 2.4 change (005114a and the views it wrote)
     - every check of both levels, extra DRC rules left out
     - ``ncic``: 25 passed, open bench, coverage, mutants, gatesim (the locked markers run), failed rebuilt (views not yet renewed) and record; ``ncic_eco2``: 27 passed, the same open items, failed record; own checks failed only check-rc-fit; ``release_2_4.rst``
     - 0.710
     - 0.023
     - 2.092, 0.237, 0.104
     - 110
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of e34a3d3 (releases 2.4 and 2.5), locked files beside it, the extra DRC rules and CI running beside it
     - every check of both levels, extra DRC rules left out
     - SIGNOFF OPEN for ``ncic`` (26 passed) and ``ncic_eco2`` (27 passed), open only on the pending list (the locked markers run and the coverage, mutant and gate-level checks it stops); ``signoff.csv`` renewed; own checks failed only check-rc-fit; final DEFs byte-equal to the previous row's; ``release_2_4.rst``
     - 0.710
     - 0.023
     - 2.092, 0.237, 0.104
     - 110
   * - ``--only drc`` with the extra rules, -j 4, the release 2.7 layout
     - drc, 862 rules
     - pass, 0 markers, 9,112 s; ``drc_extra_rules.rst``
     - not run
     - not run
     - not run
     - not run
   * - ``--only drc`` with the extra rules, -j 4, the release 2.4 layout
     - drc, 862 rules
     - pass, 0 markers, 7,772 s; ``drc_extra_rules.rst``
     - not run
     - not run
     - not run
     - not run
   * - ``signoff run signoff/ncic.toml -j 8`` in the working copy, release 2.6 RTL on the release 2.4 flow (f703aba)
     - every check of ``ncic``
     - fail: goals (cell area 1,000,694 um2 over 1,000,000) and record; 29 passed; ``release_2_6.rst``
     - 0.646
     - 0.013
     - 2.128, 0.212, 0.104
     - 97
   * - the same with the leaves at 160 ps (d47724a)
     - every check of ``ncic``
     - fail: record only (1,012 excepted endpoints against 1,008); 30 passed; ``release_2_6.rst``
     - 0.612
     - 0.031
     - 1.973, 0.297, 0.176
     - 103
   * - ``signoff run signoff/ncic_eco2.toml -j 8`` in the working copy on the release 2.7 layout
     - every check of ``ncic_eco2``
     - fail: equiv (the ECO's synthesized netlist was a day old; ``--only equiv,rtl`` passed after ``make eco-synth``) and record; 30 passed; ``release_2_6.rst``
     - 0.612
     - 0.031
     - 1.996, 0.297, 0.175
     - 103
   * - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of e13232a (releases 2.6 and 2.7), locked files beside it, the extra DRC rules running beside it
     - every check of both levels, extra DRC rules left out
     - SIGNOFF PASS for ``ncic`` (30 passed) and ``ncic_eco2`` (31 passed); ``signoff.csv`` renewed; own checks failed only check-rc-fit; final DEFs byte-equal to the working copy's; ``release_2_6.rst``
     - 0.612
     - 0.031
     - 1.973, 0.297, 0.176 (2.7: 1.996, 0.297, 0.175)
     - 103
   * - ``--only drc`` with the extra rules, layout of 42bf6c4 (release 2.0)
     - drc
     - pass, 0 markers, 6,515 s; ``drc_extra_rules.rst``
     - not run
     - not run
     - not run
     - not run
   * - ``--only drc`` with the extra rules, release run layout of ba01ad6 (release 2.2), machine otherwise idle
     - drc
     - pass, 0 markers, 6,983 s (latch-up part 6,741 s); ``drc_extra_rules.rst``
     - not run
     - not run
     - not run
     - not run

Setup is the functional mode at the slow corner and hold the worst of both
modes and all three corners, which was the shift mode at the fast corner
in each run that passed.

The GDS of the last run was also checked with ``--only drc`` in a scratch
copy of the configuration with ``[decks] extra_rules = false``. The GDS
matched the database in every wire and cell, and the kit's 590 main rules
left no marker outside the SRAMs, in 1,303 s. The deck did mark M1.b 403
times and NW.b1 4 times inside the SRAM black boxes, all along the two
edges where SRAMs abut (S0 with S1, E with R), which sign-off does not
count. That paragraph describes a run before the whole sign-off runs that
follow: LVS, power, IR drop and the parasitics check ran in each whole run,
and the kit's extra rules on their own (``drc_extra_rules.rst``). The
density rules have not been run on any routed layout.
