Release 2.1
===========

Release 2.1 is commit bf1af75. Its RTL, pins, outline and macro placement
are those of release 2.0. It changes the technology set-up that the flow
and the modem's next blocks use to predict the routed block: the synthesis
checkpoint is timed with a wire-load table from the calibration layouts,
the clock-tree stage keeps a fifth of each capacitance limit after its setup
repair, the margin table is calibrated on the worst endpoints of every
endpoint class, every router session times each gate input on its own as
the sign-off timer does, and the RC check measures the drawn length of the
global routes (run records *Checkpoint margins*, *RC table fit* and
*Hand-off views*).

The release run was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone of that commit with an empty ``build/`` (from 14:48 to about
15:25). It rebuilt the layout from the RTL, wrote the views, ran the
project's own checks with their bad cases, the sign-off command, which
renewed ``runs/signoff.csv``, and the electromigration check. The machine
also ran the kit's extra DRC rules on the same layout in the background
with four cores.

Verdicts
--------

The sign-off command ended::

    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  ir           2 of 2 items passed, 1665 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ncic: 29 passed; not applicable: lock, frozen, levels, faults, record

and the target ended::

    EM PASS: 662672 segments and vias within the limits, worst ratio 0.3157
    signoff: failed: check-rc-fit

``check-rc-fit`` (54.4%) is the one item of ``signoff/pending``. The margin
check and the views timing check, open in release 2.0, passed, as did every
other own check and every bad case. The lock check had nothing to compare
in the clone, whose folder has no locked reference beside it;
``signoff lock`` passes in the working copy, where the seven locked files
are equal.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - From
   * - power, workload run, typical corner
     - 32.08 mW
     - 32.04 mW (goal at most 33.5)
     - sign-off
   * - cell area
     - 993,448 um2
     - 995,050 um2 (goal at most 1,000,000)
     - sign-off
   * - setup slack, functional, slow
     - 0.853 ns
     - 0.964 ns (typical 2.105, fast 2.582)
     - sign-off
   * - hold slack, worst
     - 0.048 ns
     - 0.032 ns (functional, fast, into SRAM input A_DIN[60] of tap bank 1)
     - sign-off
   * - clock latency, skew, port skew
     - 2.121, 0.280, 0.086 ns
     - 2.092, 0.222, 0.120 ns (port skew in the shift mode, 0.059 ns functional)
     - sign-off
   * - insertion and skew over registers and SRAMs, slow
     - 2.357, 0.428 ns
     - 2.244, 0.316 ns
     - own check
   * - static IR drop
     - 0.161%
     - 0.171% (2.05 mV)
     - sign-off
   * - DC electromigration, worst ratio
     - 0.236
     - 0.316
     - own check
   * - placed cells, cells at synthesis
     - 52,482, 44,572
     - 52,655, 44,572
     - sign-off
   * - coverage, lines and branches
     - 99.5%, 98.6%
     - 99.5%, 98.6%
     - sign-off
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20 (survivors 4, 15, 18 and 31)
     - sign-off
   * - checkpoint margins
     - 192, 194, 199 of 200 setup, 194 hold at the clock tree
     - all 200 at every checkpoint
     - own check
   * - RC fit
     - 54.1%
     - 54.4%
     - own check
   * - views timing
     - one arc 31.3 ps off
     - every arc within 5.2 ps
     - own check

The hold slack is 16 ps smaller than in release 2.0, and the area 1,602 um2
larger. The router now times two inputs of one gate that carry one signal
as the sign-off timer does, so its hold repair no longer counts on the
shorter early delay it used to give them. The worst hold endpoint is an
SRAM data input, which the flow repairs to its 0.1 ns margin at the flow's
own extraction. The electromigration ratio rose from 0.236 to 0.316 at the
segment kind, a Metal1 cell supply pin, and stays within the kit's limit. Survivors 4 and 18
are now caught by unit testbenches; the sign-off's draw runs the locked
top-level testbench, so it still counts them (run record *Mutants*).

Not run in this release run: the kit's extra DRC rules (run on their own,
run record *The kit's extra DRC rules*), the density rules, and the inside
of the SRAMs.
