Release 1.1
===========

Release 1.1 is commit 32fa188. It adds the subtraction saturation status
(STATUS bit 11 and register 0x05) to release 1.0 as a functional ECO on the
routed 1.0 database. The release run was ``make signoff THREADS=8`` on a
clean clone of that commit, with an empty ``build/``, started at 00:09 and
ended at 01:09 (3,603 s). It rebuilt the release 1.0 layout from the
frozen RTL and flow, made the ECO on it from the patched copy, wrote the
views of both, and ran the project's own checks and the sign-off command on
each layout in turn, release 1.0 first. ``runs/signoff.csv`` was not
renewed: both configurations' record checks compared the run with it.


Verdicts
--------

The sign-off command ended, for the two configurations::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ncic: 31 passed; not applicable: frozen, levels, faults

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ncic_eco1: 32 passed; not applicable: levels, faults

and the target ended::

    signoff: failed: check-rc-fit check-margins

Those two own checks judge the flow's estimates on the 1.0 layout and are
the items of ``signoff/pending``, as in release 1.0. Every other own check
and every bad case passed, on both layouts where it runs.


The ECO's frozen and goal items, from ``build/signoff/ncic_eco1/report.json``
of the run::

    frozen   ports 0 changes, pins 0, pin_order 0, outline 0, placement 0,
             clock_tree 0, layer/TopVia1 0, layer/TopMetal1 0,
             listed: 0 frozen.except names that match no change
             note: placement: frozen.except allows 123 changes
             note: clock_tree: frozen.except allows 18 changes
             cells_added=250 cells_removed=123 cells_resized=0
             cells_moved=0 nets_rerouted=804
    goals    bench_window_latency_cycles 14036 (at most 15999)
             four_lane_latency_excess_cycles 0 (at most 0)
             die_area_um2 3.1751e+06 (at most 3.18e+06)
             cells_added 250 (at most 300)
             cells_removed 123 (at most 150)
             cells_moved 0 (at most 0)
             nets_rerouted 804 (at most 1300)

and the head of the ECO's change list (``build/eco1/flow/eco_changes.rpt``)::

    end points compared: 20339
    end points changed: 52
    registers added: 18
    registers removed: 0
    cells added: 228
    cells removed: 123
    pins reconnected: 34


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 layout
     - ECO layout
     - From
   * - setup slack, functional, slow / typical / fast
     - 0.787 / 2.097 / 2.604 ns
     - 0.787 / 2.096 / 2.603 ns
     - sign-off
   * - hold slack, worst (shift, fast); functional, fast
     - 0.053 ns; 0.062 ns
     - 0.053 ns; 0.064 ns
     - sign-off
   * - clock latency, skew, port skew, slew
     - 2.096 ns, 0.178 ns, 0.059 ns, 74 ps
     - 2.098 ns, 0.178 ns, 0.074 ns, 103 ps
     - sign-off
   * - ``clk`` insertion and skew, slow; fast
     - 2.236 and 0.178 ns; 0.988 and 0.106 ns
     - 2.244 and 0.186 ns; 0.988 and 0.106 ns
     - ``check-clock-tree``
   * - cells at synthesis, registers
     - 47,818, 9,225
     - 47,443, 9,243
     - sign-off
   * - placed cells, cell area, utilization
     - 63,797, 1,089,135 um2, 60.9%
     - 63,924, 1,091,331 um2, 61.0%
     - sign-off
   * - wire length, vias
     - 3,589,378 um, 417,250
     - 3,609,297 um, 419,676
     - sign-off
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 250, 123, 0, 0; 804 (targets 300, 150, -, 0; 1,300)
     - sign-off, frozen
   * - die
     - 3,175,102 um2
     - 3,175,102 um2
     - sign-off
   * - DRC (main rules), router markers, antenna, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
     - sign-off
   * - IR drop, power
     - 0.166% (1.99 mV), 37.9 mW
     - 0.166% (1.99 mV), 38.0 mW
     - sign-off
   * - DC electromigration, worst ratio
     - 0.189
     - 0.191
     - ``check-em``
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.4%, 98.6%
     - sign-off
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - sign-off
   * - window latency, 3 lanes
     - 14,036 cycles
     - 14,036 cycles
     - sign-off
   * - scan shift
     - 8 chains, 21,555 shifts
     - 8 chains, 21,810 shifts
     - ``check-scan-shift``
   * - four-state
     - 0 unknown outputs in 12,832 cycles
     - 0 unknown outputs in 12,832 cycles
     - ``check-four-state``
   * - views against the block, worst
     - 5.3 ps slow, 3.5 ps fast
     - 5.3 ps slow, 3.5 ps fast
     - ``check-views-timing``
   * - unit testbenches
     - 13 pass
     - 13 pass (604 checks in the register bench, 2,661 in the subtractor's)
     - ``unit-tests``, ``eco-unit-tests``
   * - equivalence of the synthesized netlist with the RTL
     - (in CI)
     - equal
     - ``eco-equiv``
   * - RC fit, margins
     - 54.1% (open); 198 of 200 at synthesis (open)
     - not judged
     - ``check-rc-fit``, ``check-margins``

The ECO's layout stages took 9 s (edit 5, route 2, finish 2) after a 10 s
change list, against 46 s for the 1.0 layout from floorplan to finish, in
the same run.

The sign-off's notes say what the run left out, as for release 1.0: the
kit's extra DRC rules and the density rules, the inside of the SRAMs, the
scan outputs in the equivalence checks, and the compare points of the
netlist-against-RTL check that rest on random cycles. The mutant draw of
the ECO configuration left five survivors: the four of release 1.0 that
``tb/README.rst`` answers, and the regenerator's LAST_SLOT bound, which the
regenerator's unit testbench catches.
