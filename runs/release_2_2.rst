Release 2.2
===========

Release 2.2 is commit ba01ad6. Its RTL, pins, outline and macro placement
are those of release 2.0. It puts 19 groups of spare cells into the base
layers, so that the next functional change can be made in metal and vias
alone (specification, Floorplan and clocking, Spare cells; run record
*Spare cells*), and it moves the checkpoint margins nearer their causes:
each clock gate's clock pin gets its expected lead before the clock tree,
and the logic is sized for area ahead of the placement report (run record
*Checkpoint margins*).

The release run was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone of that commit with an empty ``build/`` and the locked files
beside it, from 00:08:46 to 00:41:29 (1,963 s), with nothing else running on
the machine. It rebuilt the layout from the RTL, wrote the views, ran the
project's own checks with their bad cases, the sign-off command, which
wrote ``runs/signoff.csv``, and the electromigration check. The file it
wrote is equal to the committed one (``git diff`` in the clone was empty),
and its final DEF is byte-equal to that of the whole sign-off of the 2.2
layout in the working copy at f903b69.

Verdicts
--------

The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncic: 30 passed; not applicable: frozen, levels, faults, record

and the target ended::

    EM PASS: 661349 segments and vias within the limits, worst ratio 0.3341
    signoff: failed: check-rc-fit

``check-rc-fit`` (52.7%) is the one item of ``signoff/pending``. Every
other own check passed, among them the floorplan check with its six spare
items, the margin check and the views timing check, and every bad case
failed as it must. The lock check passed (3 of 3 items: the seven locked
files equal, no pending row off the locked list).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - From
   * - power, workload run, typical corner
     - 32.04 mW
     - 32.265 mW (goal at most 33.5), spares 0.084 mW
     - sign-off
   * - cell area
     - 995,050 um2
     - 994,083 um2 (goal at most 1,000,000), spares 3,035 um2
     - sign-off
   * - spare cells
     - none
     - 19 groups, 228 cells: 15 groups on ``clk``, 2 on ``fe_clk``, 2 on
       ``ring_clk``; every register within 410 um of a group of its clock
       (worst 400.4, 364.0 and 407.3 um)
     - own check
   * - setup slack, functional, slow
     - 0.964 ns
     - 0.798 ns (typical 2.011, fast 2.548)
     - sign-off
   * - hold slack, worst
     - 0.032 ns
     - 0.028 ns (removal, shift mode, fast, ``ring_rst_n`` into the ring
       node's reset synchronizer); functional 0.056 ns (fast, into SRAM
       input A_DIN[57] of tap bank 1)
     - sign-off
   * - clock latency, skew, port skew
     - 2.092, 0.222, 0.120 ns
     - 2.030, 0.257, 0.134 ns (port skew in the shift mode, 0.087 ns
       functional)
     - sign-off
   * - mean arrival of ``fe_clk`` and ``ring_clk``, slow
     - 1.010, 1.068 ns
     - 1.194, 1.394 ns
     - sign-off
   * - insertion and skew over registers and SRAMs, slow
     - 2.244, 0.316 ns
     - 2.205, 0.401 ns
     - own check
   * - clock slew, worst
     - 105 ps
     - 105 ps
     - sign-off
   * - static IR drop
     - 0.171%
     - 0.177% (2.12 mV, ``VSS``)
     - sign-off
   * - DC electromigration, worst ratio
     - 0.316
     - 0.334 (Metal1 rail)
     - own check
   * - scan chains, scan shift
     - 1,432 to 1,433, 424, 180
     - 1,435 to 1,436 (``clk``), 426 (``fe_clk``), 182 (``ring_clk``);
       8 chains pass after 21,540 shifts
     - own check
   * - four-state simulation
     - 0 unknown
     - 0 unknown outputs in 12,832 core cycles
     - own check
   * - cells at synthesis
     - 44,572
     - 44,572
     - sign-off
   * - coverage, lines and branches
     - 99.5%, 98.6%
     - 99.5%, 98.6%
     - sign-off
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 27 of 30 (90%), 20 of 20 (survivors 15, 18 and 31)
     - sign-off
   * - checkpoint margins
     - all 200 at every checkpoint
     - all 200 at every checkpoint, with setup margins of 4.05, 1.70, 0.85
       and 0.55 ns
     - own check
   * - RC fit
     - 54.4%
     - 52.7% (8,762 of 16,618 nets)
     - own check
   * - views timing
     - every arc within 5.2 ps
     - every arc within 4.7 ps
     - own check

Every figure of the table equals that of the whole sign-off of the 2.2
layout in the working copy at f903b69, but one: the mutants. Both runs drew
the same 30 mutants. In the working copy mutant 4 (``seek_start[0]`` stuck
at 0 in the scrambler's busy logic) survived; in the release run, with the
machine quiet, the sign-off set it aside by its rule for mutants that change
only scan mode, a RAM's idle pins or the order of words, so 27 of 30 were
caught. The unit testbench of the scrambler catches that mutant in both
(``make unit-tests-bad``).

The setup slack is 0.166 ns smaller than in release 2.1 and the hold slack
4 ps smaller. The spare registers on ``fe_clk`` and ``ring_clk`` made those
trees later (their mean arrivals 163 and 373 ps later than on the same flow
without spares, run record *Spare cells*), which chip integration has to
balance again (*Chip integration*, Clocks).

Not run in this release run: the kit's extra DRC rules (run on their own on
the same layout, run record *The kit's extra DRC rules*), the density
rules, and the inside of the SRAMs.
