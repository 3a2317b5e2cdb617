Metal-only ECO of release 2.3
=============================

The ECO adds STATUS bit 12 (OUTPUT_STALLED) to the routed release 2.2
block on two of its spare groups, with no cell added, removed, moved or
resized. The release 2.3 change document gives the plan, the mapping and
the goals, all set before the first run of the ECO stage. The runs below
were made in the working copy with ``THREADS=8`` on the release 2.2
database that ``make`` rebuilt (final DEF byte-equal to the release 2.2
run's).


Mapping
-------

``make eco-spares`` (7 s) found every net that the change joins by its
function and took the nearest unused groups, ``spare_clk_07`` for the
stall (392 um from ``u_chip_out.out_valid_q``) and ``spare_clk_06`` for the
bit (147 um from ``u_registers.response_word[12]``)::

    eco_spares: net out_valid_n: _01023_ (2 sinks, 390.5 um from the group; 1 nets carry it)
    eco_spares: net tready: net31820 (3 sinks, 390.5 um from the group; 2 nets carry it)
    eco_spares: net status_write_n: _00772_ (5 sinks, 53.5 um from the group; 3 nets carry it)
    eco_spares: net status_select: _00771_ (5 sinks, 65.4 um from the group; 3 nets carry it)
    eco_spares: 25 pins connected, 7 new nets, 24 nets whose pins change

Two first attempts at the mapping found no net for the status write
strobe. The first had too few samples on the STATUS address (19 of 16,384),
so half the samples now carry it. The second took ``request_seen_q`` at its
RTL polarity, but synthesis built that register, which resets to 1, as a
reset-to-0 cell holding the complement, so the script now inverts such a
register. The strobe then matched, but only inverted (``_00772_``, the net
that also clears bits 1 to 11), which cost the plan one more inverter.


Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stage
     - Result
     - Fix
   * - 1
     - ``eco_spares``
     - stopped at the first pin: ``[ERROR ODB-0370] Attempt to
       disconnect term A of dont_touch instance spare_clk_07_nor2_0``
     - the stage releases dont_touch on each spare that it connects, and on
       the nets it joins
   * - 2
     - ``eco_hold_route``
     - routed, then ``write_def`` stopped: ``[ERROR ODB-0465] A special
       wire of net ring_out_data[4] is odd in both directions: Rect { x0:
       16695, y0: 931285, x1: 16700, y1: 931460 }``, a router patch held as
       a special box
     - such a patch is widened by 1 nm in the scratch copy, whose held
       wiring is never written back
   * - 3
     - every stage
     - complete, below
     -

The routing session held 52,802 nets as 905,766 special boxes and routed
the 24 changed nets in 6 s::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3693 um.
    Total wire length on LAYER Metal2 = 563 um.
    Total wire length on LAYER Metal3 = 2201 um.
    Total wire length on LAYER Metal4 = 827 um.
    Total number of vias = 227.

The router's marker file of the session lists 7,027 markers (6,277 off
grid, 398 minimum width, 352 spacing), none of them on a changed net. They
lie on held boxes, which the session writes as separate rectangles where
the routed database had paths and patches, and they are not in the layout
that is signed off. The final stage found no antenna violation.


Timing of the changed paths
---------------------------

``make eco-paths`` times every endpoint behind a changed net on the ECO
layout and on release 2.2's. Run after the sign-off with
``PATHS_SIGNOFF_DIR``, it reads the sign-off's own extraction of each
corner (here that of the release run on 48c71ce, which ran it as part of
``make signoff``). The new paths and the
existing ones that the change lengthened, slack in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Wire (um)
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
     - Release 2.2, setup slow and fast
   * - ``m_axis_tready`` to ``spare_clk_07_reg_0``
     - 636 on ``net31820`` (469 before)
     - 2.492
     - 3.100
     - 0.376
     - 0.113
     - new
   * - ``out_valid_q`` inverted to ``spare_clk_07_reg_0``
     - 402 on ``_01023_`` (10 before)
     - 6.187
     - 7.395
     - 1.298
     - 0.433
     - new
   * - ``spare_clk_07_reg_0`` to ``spare_clk_06_reg_0``
     - 831
     - 6.227
     - 7.399
     - 1.189
     - 0.406
     - new
   * - status write strobe to ``spare_clk_06_reg_0``
     - 122 on ``_00772_`` (77 before)
     - 4.787
     - 7.014
     - 1.724
     - 0.613
     - new
   * - ``spare_clk_06_reg_0`` to ``response_word[12]``
     - 34 and 142
     - 6.801
     - 7.610
     - 0.875
     - 0.295
     - new
   * - old read data bit 12 to ``response_word[12]``
     - 307 and 142 (355 before)
     - 3.321
     - 6.490
     - 1.154
     - 0.395
     - 3.557, 6.561
   * - ``m_axis_tready`` to the chip output registers
     - 636 on ``net31820``
     - 0.985
     - 2.512
     - 0.413
     - 0.137
     - 1.081, 2.549
   * - ``out_valid_q`` inverted to the chip output registers
     - 402 on ``_01023_``
     - 4.693
     - 6.849
     - 1.454
     - 0.496
     - 5.214, 7.014
   * - core reset to the two spare registers (recovery, removal)
     - 190 and 140
     - 2.489
     - 5.955
     - 4.547
     - 1.720
     - new

The flow's own extraction (the final stage's) gave the same picture,
within 0.25 ns on every row (3.569 ns on the old read data bit, for
example). The block's worst paths are elsewhere and unchanged (setup
0.798 ns and hold 0.028 ns at sign-off, as in release 2.2). The tap on
``_01023_`` cost the most: that net is driven by an ``inv_1``, which now
carries 392 um more wire, and the chip output's data registers behind it
lost 0.52 ns. The specification's note on the spare plan compares these
figures with the reach table.


Sign-off in the working copy
----------------------------

Before the release run, the ECO configuration ran in three parts in the
working copy, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Run
     - Groups
     - Result
   * - ``--only logic,layout,timing,goals -j 8``
     - size, structure, crossings, equiv, rtl, frozen, placement, macros,
       grid, routing, antenna, power, ir, corners, parasitics, slack,
       clocks, electrical, sdc, constrained, exceptions
     - 21 passed; goals failed only on the two latency goals, whose figure
       comes from the bench that the run left out
   * - ``--only drc,lvs,rebuilt -j 6``
     - drc, lvs, rebuilt
     - 3 passed (drc 737 s, lvs 694 s)
   * - ``--only lock,design,bench,coverage,mutants,gatesim -j 8``
     - the rest
     - 6 passed; mutants 26 of 30 (86.7%) and 20 of 20, survivors 4, 15,
       18 and 31

From the first run::

    PASS  frozen       8 of 8 items passed, 180 s
    figures: ... cell_area_um2=9.9408e+05 ... power_mw=32.267 ... setup_slack_ns=0.79771 hold_slack_ns=0.027791
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24

The project's own checks on the ECO layout passed: the floorplan check with
``spare_used`` (9 cells in ``spare_clk_06`` and ``spare_clk_07``) and its
bad case, the clock tree check (2.205 ns insertion, 0.401 ns skew), the
four-state check, the scan shift through all 8 chains, the views and their
timing (within 4.7 ps), the unit testbenches of the patched copy and their
bad case, the equivalence of the patched copy's netlist, and the mask
comparison with its bad case.


Views
-----

The ECO's abstract first differed from ``views/ncic.lef`` in the order of
its pins: the final stage reads the spliced DEF into a new database, and
the DEF lists the supply pins first. The pins and obstructions are equal,
which ``flow/abstract_compare.py`` checks up to the order of the pins (and
fails on a copy with one supply rectangle moved by 0.01 um), so the ECO's
abstract is committed as ``views/ncic_eco2.lef``. The models moved by up to
0.14 ns on the setup arc of ``m_axis_tready`` and by 17 ps at most
elsewhere.


What was not done
-----------------

* No repair was needed, so none was tried with spares or wiring.
* The density rules and the kit's extra DRC rules were not run on the ECO
  layout.
* The latency of the bit is checked by the unit testbench exactly and by
  the top-level testbench only relative to the ring access's own cycle (see
  the README's listed items).
