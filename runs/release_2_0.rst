Release 2.0
===========

Release 2.0 is commit bf91a08: new base layers of the block with release
1.1's subtraction saturation status in the RTL, and the power and area that
release 1.0 left recovered by clock gates, shared tie cells, SRAMs clocked
ahead of the registers, smaller clock leaves and the removal of register
bits that never change (Release 2.0 change document). The pins, outline
and macro placement are release 1.0's.

The release run was ``make signoff THREADS=8`` on a clean clone of that
commit with an empty ``build/`` (1,922 s, from the time command). It rebuilt the layout from the
RTL, wrote the views, ran the project's own checks with their bad cases,
the sign-off command and the electromigration check. ``runs/signoff.csv``
was not renewed: the record check compared the run with the figures of the
first run of the same layout, ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean clone of 0287353, whose RTL and flow are the same.


Verdicts
--------

The sign-off command ended::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1507 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ncic: 31 passed; not applicable: frozen, levels, faults

and the target ended::

    EM PASS: 662132 segments and vias within the limits, worst ratio 0.2364
    signoff: failed: check-rc-fit check-margins check-views-timing

Those three own checks are the items of ``signoff/pending``. Every other own
check and every bad case passed. The first run, on 0287353, had also failed
``check-floorplan-bad``, whose bad layout could not move a pin that the
floorplan now fixes; d5a7c8b mended the bad case without touching the
layout.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
     - From
   * - power, workload run, typical corner
     - 37.94 mW
     - 32.08 mW (goal at most 33.5)
     - sign-off
   * - cell area
     - 1,089,135 um2
     - 993,448 um2 (goal at most 1,000,000)
     - sign-off
   * - setup slack, functional, slow
     - 0.787 ns
     - 0.853 ns
     - sign-off
   * - hold slack, worst
     - 0.053 ns
     - 0.048 ns (shift, fast corner, ring reset synchronizer)
     - sign-off
   * - clock latency, skew, port skew
     - 2.096, 0.178, 0.059 ns
     - 2.121, 0.280, 0.086 ns
     - sign-off
   * - insertion and skew over registers and SRAMs, slow
     - 2.236, 0.178 ns
     - 2.357, 0.428 ns
     - own check
   * - static IR drop
     - 0.166%
     - 0.161%
     - sign-off
   * - EM worst ratio
     - 0.189
     - 0.236
     - own check
   * - mutants caught, control
     - 26 of 30, 18 of 20
     - 27 of 30, 20 of 20
     - sign-off
   * - scan shift
     - 21,555 shifts
     - 21,495 shifts
     - own check
   * - RC fit
     - 54.1%
     - 54.1%
     - own check (open)
   * - margin table, setup within margin at synthesis, placement, clock tree
     - 198, 200, 200 of 200
     - 192, 194, 199 of 200 (hold at the clock tree 194)
     - own check (open)
   * - views timing, worst arc
     - 5.3 ps
     - 31.3 ps (``s_axis_tvalid`` hold, slow)
     - own check (open)

The figures of the release run equal those of the run on 0287353; the
record check held all 18 within their tolerance.

Not run: the kit's extra DRC rules and density rules on this layout, and
the inside of the SRAMs.
