Release 1.0
===========

Release 1.0 is commit 5656c17. The release run was
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of that
commit, with an empty ``build/``, started at 18:24 and ended at 19:05
(about 41 minutes). It synthesized the RTL of commit cb73ea7 and laid it out
with the flow whose last change is commit 58d09da, wrote the hand-off
views, ran the project's own checks with their bad cases, the sign-off
command and the electromigration check on its output.

Verdict
-------

The sign-off command ended::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  lvs          12 of 12 items passed, 1602 s
    PASS  rtl          7 of 7 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1819 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncic: 30 passed; not applicable: frozen, levels, faults, record

and the target ended::

    signoff: failed: check-rc-fit check-margins

Those two own checks are the items of ``signoff/pending``; every other own
check and every bad case passed. The goals check includes the die area
bound of the specification (3,175,102 um2 against at most 3,180,000). The
notes of the run that say what was left out or estimated:

- ``drc``: the kit's extra rules were not run (``decks.extra_rules`` is
  false in a design of over 10,000 cells; they were run on their own, see
  *The kit's extra DRC rules*); density was not checked; the SRAMs are
  black boxes in DRC and LVS.
- ``rtl`` and ``equiv``: compared only with ``scan_en`` = 0, the scan
  outputs not compared; 520 of 29,660 compare points
  (``u_mac_array.first_sum_i_q[*]`` and the like) rest on 20,000 random
  cycles, not a proof.
- ``ir``: static, with ideal supplies on the 23 TopMetal1 pin shapes of
  each rail.
- ``mutants``: the six survivors, which ``tb/README.rst`` answers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - setup slack, functional, slow / typical / fast
     - 0.787 / 2.097 / 2.604 ns
     - sign-off
   * - hold slack, worst; functional
     - 0.053 ns (shift, fast); 0.062 ns (fast)
     - sign-off
   * - clock latency, skew, port skew, slew
     - 2.096 ns, 0.178 ns, 0.059 ns, 74 ps
     - sign-off
   * - ``clk`` insertion and skew, routed layout
     - 2.236 ns and 0.178 ns slow, 0.988 ns and 0.106 ns fast
     - ``check-clock-tree``
   * - cells at synthesis, logic cells, registers
     - 47,818, 46,518, 9,225
     - sign-off
   * - placed cells, cell area, utilization
     - 63,797, 1,089,135 um2, 60.9%
     - sign-off
   * - die, core
     - 2,245.92 x 1,413.72 um (3,175,102 um2), 2,225.76 x 1,391.04 um
     - sign-off
   * - starting utilization
     - 52.2%
     - ``check-floorplan``
   * - wire length, vias
     - 3,589,378 um, 417,250
     - sign-off
   * - DRC (main rules), router markers, antenna, LVS
     - 0, 0, pass, pass
     - sign-off
   * - IR drop, power
     - 0.166% (1.99 mV), 37.9 mW
     - sign-off
   * - DC electromigration, worst ratio of current to limit
     - 0.189 (Metal1), 0.024 (Via1 to Via4), 0.015 (Metal5), 0.094
       (TopMetal1 strap fed from one end)
     - ``check-em``
   * - coverage, mutants
     - 99.4% lines, 98.6% branches; 26 of 30, 18 of 20 control
     - sign-off
   * - window latency, 3 lanes
     - 14,036 cycles
     - sign-off
   * - scan shift
     - 8 chains, 21,555 shifts
     - ``check-scan-shift``
   * - four-state
     - 0 unknown outputs in 12,832 cycles
     - ``check-four-state``
   * - views against the block
     - within 5.3 ps (slow) and 3.5 ps (fast)
     - ``check-views-timing``
   * - RC fit
     - 54.1% of 16,563 nets within 10% (open)
     - ``check-rc-fit``
   * - margins
     - 198 of 200 at synthesis (open); 200 of 200 at placement, clock tree
       and global route, setup and hold
     - ``check-margins``

``runs/signoff.csv`` holds the recorded figures of this run. The placed
picture was drawn by the run; the routed one by ``make doc/ncic_routed.png``
in the same checkout right after it, because ``make signoff`` of 5656c17
drew the routed picture only where a routed layout already existed when
make started (mended in the Makefile after the release).

The kit's extra DRC rules
-------------------------

The run's GDS is the layout that was checked with the extra rules
separately: the DEF of the release run and that of ``build/flow_rc``,
the layout of flow commit a884539, which 58d09da changed only in the names
of the tree buffers, hold the same 360,348 cell placements and the same 951,938 wire segments,
compared as sorted lists. The record *The kit's extra DRC rules* gives that
run.

What was not run
----------------

The density rules, the inside of the SRAMs, and a second seed of the
mutant draw.
