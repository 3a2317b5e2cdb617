Releases 2.6 and 2.7
====================

Release 2.6 is a new set of base layers: the RTL of release 2.4 with two
more faults mended, on the flow, pins, outline and macro placement of
release 2.4 but for the clock tree's leaves. Release 2.7 is STATUS bit 12
made in metal on those base layers, as releases 2.3 and 2.5 made it on
earlier ones (change document *STATUS bit 12 in metal*). Both are commit
e13232a. ``make signoff`` rebuilds the 2.6 layout, makes the metal change
on it and signs off both levels, ``ncic`` with ``signoff/ncic.toml`` and
``ncic_eco2`` with ``signoff/ncic_eco2.toml``.


The two faults
--------------

Both were found on the RTL of release 2.4 by simulation and are rows V7
and V5 of the design review.

After two abandoned windows, the first abandoned before its first whole
chip, the window after them took a fresh buffer. A window abandoned before
its first chip takes a number but no buffer, so the writer's buffer still
held the last complete window, the next window was not marked as read by
no window, and the window after it took the next buffer in turn, which
held the complete window's left span. With ``m_axis_tready`` low for about
1,200 samples, the complete window was aborted after 15 real chips (16 at
four lanes), in the fault report and in the hand sweep below. Commit 672087f has the window buffers note such an abandon
until the writer begins a window, and mark that window's buffer as read
by no window.

A commit pending at a front-end reset ended the neighbor hold at its
activation, so the new stream ran with both neighbors at frame positions
of the old slot numbering, and a commit written after the reset was
ignored while the old one was pending. Commit 03bb928 has the registers
mark a commit that is pending, or accepted, in the cycle of the stream
reset. It still becomes active at the next processing slot start with its
registers, COMMIT_SLOT and COMMIT_PENDING, but raises no activation to the
pass sequencer, so only a commit written after the reset ends the hold.

Each mend has a test that fails without it. The bad cases take the mend
out of a copy of the RTL (``tests/cases/unmended_empty_abandon_orphan.patch``,
``unmended_stale_commit_hold.patch`` and, for the register unit testbench,
whose port list needs ``stream_reset``,
``mutant_registers_stale_commit_kept.patch``). Every line of the table comes from the release run below
(``make stream-bench``, ``hold-bench``, ``unit-tests`` and their ``-bad``
targets within ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Test
     - Mended RTL
     - Unmended RTL, first error
   * - stream break testbench, ``empty_abandon_marker +m=1 +q=40``
     - pass
     - ``ERROR window 5 (slot 1, index 0, m - 1, held before two abandoned
       windows) came out as zeros from chip 15 on``
   * - the same, ``empty_abandon_reset +m=2 +q=200``
     - pass
     - ``ERROR window 1 (slot 0, index 1, ...) came out as zeros from chip
       15 on``
   * - the same, ``empty_abandon_marker +m=4 +q=120``
     - pass
     - ``ERROR window 3 (slot 0, index 3, ...) came out as zeros from chip
       15 on``
   * - neighbor hold testbench, ``stale_commit`` and ``fresh_commit``
     - pass
     - ``window 7 (slot 0, index 0, EQ(0) alone): 498 of 512 chips differ``
   * - the same, ``ignored_commit`` and ``merged_resets``
     - pass
     - ``window 2 (slot 0, index 0, EQ(0) alone): 498 of 512 chips differ``
   * - window buffer unit testbench
     - 18,190 checks pass
     - 1,073 of 18,190 fail, first "no window loses its buffer (number 12)"
   * - register unit testbench
     - 1,860 checks pass
     - 8 fail, each a missing or extra activation pulse

In the same run the neighbor hold run ``core_reset`` passes on both, since a core reset
clears the pending commit. Outside the committed runs, the stream break
testbench's engineer ran both input forms of the fault with m = 1 to 4, q
= 40, 120 and 200 and resets of 100 and 300 ns at three, four and five
lanes, on copies of the RTL with the lane count changed: all 72 cases passed
on the mended RTL and failed on the unmended one. These sweeps are not part
of ``make``.

The locked top-level testbench was renewed with the expected outcomes of
release 2.4's mends, and its markers run passes on this RTL. The pending
rows that it held open (the markers run and the coverage, mutant and
gate-level checks) were removed (f703aba).


Cell area over its goal
-----------------------

The first whole sign-off of the mended RTL, ``signoff run signoff/ncic.toml
-j 8`` in the working copy (f703aba, output in ``build/signoff/wc35``, from
01:55), failed its goals::

    FAIL  goals        4 of 5 items passed
            fail cell_area_um2: 1.0007e+06 (at most 1e+06)

Synthesis had grown by 332 um2, but the layout by 4,230 um2 over release
2.4's 996,470 (cell areas summed from the synthesized and final netlists of
that run and of release 2.4's release run, and their clock tree logs). The clock tree took most of it: the same 8,624 sinks had
2,495 buffers (1,904 leaves) against 2,256 (1,775), mostly levels added
below gates with few registers to match the latest branch. The leaves are
filled up to eight sinks within 200 um where the slew allows, and the
tree builder reported their aim as 84 ps at the slow corner, from the
libraries::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.8 ps at the registers
    (the libraries' pace and -load_ratio; -max_slew sets another) and drive 8 pin(s) at most

The sign-off limits the clock-pin slew to 150 ps at the typical corner, and
release 2.4 read 110 ps there. Three trials in a scratch worktree, each
the whole flow to GDS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock tree cells (um2)
     - Leaves
     - Standard cells against the first layout (um2)
     - Outcome
   * - first layout (release 2.4 flow)
     - 31,291
     - 1,904
     - 0
     - area over the goal
   * - placement and repair told to spend slack beyond the target on area
     - 30,224
     - 1,874
     - -1,002 (hold cells +1,132)
     - not taken: barely under the goal, and the spare plan lost an
       ``fe_clk`` group with the denser placement
   * - leaves aim at 100 ps
     - 39,712
     - 2,585
     - +9,576
     - not taken: the builder holds the aim as a bound, and 100 ps lies
       below the 142 ps that its own aim had allowed on long leaves
   * - leaves aim at 160 ps
     - 27,225
     - 1,706
     - -3,783
     - taken (d47724a)

With the leaves at 160 ps the sign-off in the working copy (d47724a,
``build/signoff/wc35b``) read 996,895 um2 of cells, a clock-pin slew of
103 ps at the typical corner, insertion 1.973 ns and skew 0.297 ns, and
failed only ``record`` (1,012 excepted endpoints against 1,008 recorded).
Power fell from 33.07 to 32.10 mW with the smaller tree.


Metal change on the new base layers
-----------------------------------

``make eco`` in the working copy (and again, to the same DEF, in the
release run below) mapped the stall onto ``spare_clk_04`` and the bit onto
``spare_clk_14`` (the mapping passed over seven groups with a needed pin
under another net's Metal2 wire), with 7 new nets and 27 nets whose pins
change, and routed them with no violation on a changed net. The goal of
``nets_rerouted`` follows the mapping's count, 27 (25 on release 2.4).
The register of ``spare_clk_14`` lies 888 um from the anchor that the
mapping aimed at. The new net ``eco2_read_d`` runs beside the ``clk``
trunk on Metal4 for about 225 um (its routes in the final DEF), which
moves the mean ``clk`` arrival of
release 2.7 from 1.973 to 1.996 ns at the slow corner (sign-off, release run); the sign-off does no
crosstalk analysis of that pair.

A whole sign-off of the ECO level in the working copy
(``build/signoff/eco35b``) failed ``equiv``: its synthesized netlist was
that of the previous day, since ``make eco`` does not synthesize the
patched copy and ``make signoff`` does. After ``make eco-synth``,
``signoff run signoff/ncic_eco2.toml --only equiv,rtl`` passed. Every
other check but ``record`` had passed.


Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone of e13232a with an empty ``build/`` and the locked files beside
it, from 03:48:46 to 05:17:28 (5,322 s). The kit's extra DRC rules ran
beside it with four jobs on a copy of the working copy's release 2.7 GDS
(below). The verdicts::

    SIGNOFF PASS ncic: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ncic_eco2: 31 passed; not applicable: levels, faults, record

``--record`` renewed both rows of ``runs/signoff.csv``. Of the project's own
checks only ``check-rc-fit`` failed (52.6% of 16,875 nets within 10%, the
one row of ``signoff/pending``), and every bad case failed as it must. The
final DEFs of both levels are byte-equal to the working copy's, and the
release 2.7 GDS has the same masks as the working copy's copy that the
extra DRC run read (``checks/masks.py compare``: no layer differs). The
layout pictures that ``make signoff`` wrote equal the committed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4 (its release run)
     - Release 2.6
     - Release 2.7
   * - setup slack, slow corner
     - 0.710 ns
     - 0.612 ns
     - 0.612 ns
   * - hold slack
     - 0.023 ns
     - 0.031 ns
     - 0.031 ns
   * - ``clk`` insertion, skew (sign-off)
     - 2.092, 0.237 ns
     - 1.973, 0.297 ns
     - 1.996, 0.297 ns
   * - clock-pin slew, typical corner
     - 110 ps
     - 103 ps
     - 103 ps
   * - cell area
     - 996,470 um2
     - 996,895 um2
     - 996,895 um2
   * - power, workload run
     - 32.28 mW
     - 32.10 mW
     - 32.11 mW
   * - static IR drop
     - 0.376%
     - 0.264%
     - 0.264%
   * - electromigration, worst ratio
     - 0.241
     - 0.397
     - 0.398
   * - coverage, lines and branches
     - not judged
     - 99.5%, 98.5%
     - 99.5%, 98.5%
   * - mutants caught
     - not judged
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The worst electromigration ratio, on a ``VDD`` Metal1 rail at (1,170.0,
1,300.3) um, is 40% of the limit; why it rose from release 2.4's was not
examined. In the ECO the new paths met setup by 0.925 ns at
the slow corner at their worst (the read of bit 12 through
``spare_clk_14``, whose wires run about 900 um each way) and hold by
0.148 ns at the fast corner, and the tightest changed path of existing
logic was ``m_axis_tready`` into the chip output at 1.348 ns (1.418 ns
before), all from ``make eco-paths`` on the sign-off's extraction.

In the release run the ten stream break runs took 63 s and the five
neighbor hold runs 23 s with the extra DRC run beside them.


Extra DRC rules
---------------

``signoff run build/scratch/drc_extra27/ncic_eco2.toml --only drc -j 4 --out
build/signoff/drc_extra27``, a copy of ``signoff/ncic_eco2.toml`` with
``extra_rules = true`` and ``patience = 8`` on a copy of the working copy's
release 2.7 GDS, from 03:49 to 06:20:58, beside the release run and CI
for most of the time::

    PASS  drc          3 of 3 items passed, 9112 s
            pass deck: ran 862 KLayout rules; markers in build/signoff/drc_extra27/drc

Every part left no marker; the latch-up part (``extra4``) ended last, about
two and a half hours after it began. The GDS that it read has the masks of
the release run's release 2.7 GDS (``checks/masks.py compare``: no layer
differs), whose base layers are those of release 2.6 but for Metal1 to
Metal5 and Via1 to Via4. The release 2.6 GDS alone was not run with the
extra rules.
