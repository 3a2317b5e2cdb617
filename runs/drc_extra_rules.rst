The kit's extra DRC rules
=========================

The sign-off configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), which the sign-off command allows at a
release of over 10,000 cells: in an earlier session three of their six
parts had not ended after 70 minutes on this die. They were run here on
their own, each time as ``signoff run --only drc`` with a copy of
``signoff/ncic.toml`` under ``build/`` that sets ``extra_rules = true`` and
``patience = 8``, and its own ``--out``. The deck runs the main rules
(front end, back end, wells) in tiles, and the extra rules in six parts
(``extra0`` to ``extra5``), each on one core.

On the layout of be8d018
------------------------

Started at 15:53 with ``-j 4`` on the GDS of the layout that the last
whole sign-off passed (flow be8d018, RTL 3aaa1bc), output in
``build/so_drc_extra``. It ended after 3 h 07 min (11,200 s in the drc
check)::

    PASS  drc          3 of 3 items passed, 11200 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in /var/cache/ncic/build/so_drc_extra/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Time (s)
     - Markers
   * - extra0
     - 194 rules, NW.a to LBE.f (wells, seal ring, MIM, LBE and more)
     - 8,666
     - 0
   * - extra1
     - LU.a
     - 1,252
     - 0
   * - extra2
     - LU.d
     - 1,580
     - 0
   * - extra3
     - LU.d1
     - 1,227
     - 0
   * - extra4
     - LU.c, LU.c1
     - 10,597
     - 0
   * - extra5
     - slits (Slt.*)
     - 716
     - 0

With four cores the six parts queue, and ``extra0`` and ``extra4`` take
most of the time.

On the release layout
---------------------

Started at 17:38 with ``-j 6`` on the GDS of ``build/flow_rc``, the layout
of flow commit a884539 with RTL cb73ea7, output in
``build/so_drc_extra_rc``. Its DEF holds the same cell placements and wire
segments as the release run's (run record *Release 1.0*); commit 58d09da
renamed tree buffers and nets only. The GDS was streamed by the flow's own
script from that DEF.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Markers
   * - front end, back end, wells (main rules)
     - ended by 18:28
     - 0 (as in the release run's own drc check)
   * - extra1
     - 1,285
     - 0
   * - extra2
     - 1,589
     - 0
   * - extra3
     - 1,232
     - 0
   * - extra5
     - 635
     - 0
   * - extra0
     - 8,674
     - 0
   * - extra4
     - 9,668
     - 0

The run ended at 20:28, after 2 h 50 min (10,168 s in the drc check)::

    PASS  drc          3 of 3 items passed, 10168 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in /var/cache/ncic/build/so_drc_extra_rc/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

All 862 rules, the main and the extra ones, left no marker on the release
layout. With six cores every part starts at once, and ``extra4`` (9,668 s)
and ``extra0`` (8,674 s) set the run time; a whole sign-off with the extra
rules would take about three hours on this die.

Nothing was found to fix. The density rules were not run in either run.

On the release 2.0 layout
-------------------------

The same run, on the GDS of a rebuild of 42bf6c4 (the release 2.0 RTL and
flow, whose layout is that of the release 2.0 run), copied with its DEF and
netlist to ``build/drc_extra20`` beside a copy of the configuration with
``extra_rules = true`` and ``patience = 8``: ``signoff run --only drc -j 4
--out build/so_drc_extra20``. Started at 10:45 and ended at 12:34::

    PASS  drc          3 of 3 items passed, 6515 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck ran its 862 rules, and each of the six extra parts left 0 markers.

On the release 2.1 layout
-------------------------

The same run on the GDS of the release 2.1 layout (``build/flow`` at
bf1af75, whose DEF equals that of the release run), in ``build/drc_extra21``
with ``--out build/so_drc_extra21``, started at 14:49 with ``-j 4`` while
the release run and a CI run shared the machine. It had not ended when the
session stopped at about 17:05, so the check gave no verdict and counts as
not run. The parts that had ended left no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Markers
   * - front end, back end, wells (main rules)
     - 15:20 to 15:29
     - 0
   * - extra0, extra1, extra2, extra3, extra5
     - 15:07 to 16:18
     - 0
   * - extra4 (LU.c, LU.c1)
     - still running after 2 h 15 min
     - no result

extra4 took 1 h 49 min on a quiet machine for release 2.0. The extra rules
on the release 2.1 layout were not run to the end; the release 2.2 layout
below superseded it.

On the release 2.2 layout
-------------------------

The same run on the GDS of the release 2.2 layout, the one that the whole
sign-off of f903b69 passed (its DEF, GDS and synthesized netlist copied to
``build/drc_extra22`` beside a copy of the configuration with
``extra_rules = true`` and ``patience = 8``): ``signoff run
build/drc_extra22/ncic.toml --only drc -j 6 --out build/so_drc_extra22``,
started at 21:56, after the sign-off had ended. A comparison layout without
spares and a CI run shared the machine for its first half hour.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Markers
   * - front end, back end, wells (main rules)
     - 22:19 to 22:25
     - 0
   * - extra1, extra2, extra3, extra5
     - 22:13 to 22:38
     - 0
   * - extra0
     - 23:25 (5,054 s)
     - 0
   * - extra4 (LU.c, LU.c1)
     - still running at 23:51, after 1 h 50 min
     - no result

The session stopped before extra4 ended, so that run gave no verdict.

Run to the end
~~~~~~~~~~~~~~

The set was run again, early in the next session and once the release run
of ba01ad6 had ended, on that run's layout: its synthesized netlist, final
DEF and GDS copied to ``build/drc_extra22r`` beside the same configuration
copy, ``signoff run build/drc_extra22r/ncic.toml --only drc -j 6 --out
build/so_drc_extra22r``, from 00:43 to 02:39. The release run's final DEF
is byte-equal to the one above. Nothing else ran on the machine. The
signoff command ended::

    PASS  drc          3 of 3 items passed, 6983 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

with the deck item "ran 862 KLayout rules". The latch-up part's log ends::

    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0

.. list-table::
   :header-rows: 1

   * - Part
     - Run time (s)
     - Markers
   * - front end, back end, wells (main rules)
     - 333, 320, 326
     - 0
   * - extra1, extra2, extra3, extra5
     - 649, 703, 683, 379
     - 0
   * - extra0
     - 4,938
     - 0
   * - extra4 (LU.c, LU.c1)
     - 6,741
     - 0

All 862 rules left no marker outside the SRAMs on the release 2.2 layout.
The latch-up part took 1 h 52 min, against 1 h 49 min on the release 2.0
layout; the stopped run above had run it for 1 h 50 min. The
extra rules on the release 2.1 layout were never run to the end, and that
layout is superseded by this one.


Release 2.4
-----------

Started at 21:16:55 with ``-j 4`` on a copy of the GDS of the working
copy's release 2.4 layout (``build/scratch/drc_extra/ncic.gds``), whose
masks equal those of the release run's GDS layer by layer
(``checks/masks.py compare``: no layer differs), with the configuration
copy and ``patience = 8`` as above, output in ``build/signoff/drc_extra24``.
The release run and CI ran beside it for part of the time::

    PASS  drc          3 of 3 items passed, 7772 s
            pass deck: ran 862 KLayout rules; markers in build/signoff/drc_extra24/drc

Every part left no marker. The latch-up part (``extra4``) ended at
23:26:26, about two hours after it began; ``extra0`` ended at 22:50:44 and
the other parts before 22:00. The release 2.5 layout, which changes only
Metal1 to Metal5 and Via1 to Via4, was not run with the extra rules.


Release 2.7
-----------

Started at 03:49 with ``-j 4`` on a copy of the GDS of the working copy's
release 2.7 layout (``build/scratch/drc_extra27/ncic.gds``), with a copy of
``signoff/ncic_eco2.toml`` that sets ``extra_rules = true`` and
``patience = 8``, output in ``build/signoff/drc_extra27``. Its masks equal
those of the release run's release 2.7 GDS layer by layer
(``checks/masks.py compare``: no layer differs). The release run and CI ran
beside it for most of the time::

    PASS  drc          3 of 3 items passed, 9112 s
            pass deck: ran 862 KLayout rules; markers in build/signoff/drc_extra27/drc

Every part left no marker. The latch-up part (``extra4``) ended at
06:20:58; the others had ended by 05:28. The release 2.6 GDS, which differs
only on Metal1 to Metal5 and Via1 to Via4, was not run with the extra
rules.
