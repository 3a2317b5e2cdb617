Release 2.3
===========

Release 2.3 is commit 48c71ce. It keeps the base layers of release 2.2
and adds STATUS bit 12 (OUTPUT_STALLED) as a metal-only ECO on its routed
database (release 2.3 change document, run record *Metal-only ECO of
release 2.3*). ``make signoff`` rebuilds the release 2.2 layout, makes the
ECO on it and signs off both levels, ``ncic`` with ``signoff/ncic.toml``
and ``ncic_eco2`` with ``signoff/ncic_eco2.toml``.


First clean run
---------------

The first run was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone of ccea551 with an empty ``build/`` and the locked files beside
it, from 07:02:32 to 07:59:39, with nothing else running. Both levels
passed sign-off::

    SIGNOFF PASS ncic: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ncic_eco2: 31 passed; not applicable: levels, faults, record

but the target ended with::

    signoff: failed: check-rc-fit eco:check-four-state

The ECO's four-state check stopped at its first file
(``build/eco2/src/rtl/ncic_pkg.sv:0: error: cannot read this file``),
because nothing had yet made the ECO's patched copy: ``make eco`` needs the
routed netlist and the change list but not the copy, which the unit tests
made later in the loop. In the working copy the copy already existed, so
the check had passed there. Commit 48c71ce makes the copy and its netlist
prerequisites of ``make signoff``, and also times the changed paths on the
sign-off's own extraction after the sign-off (``make eco-paths``). The
final DEFs of both levels in this run were byte-equal to those of the
working copy.


Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on
a clean clone of 48c71ce with an empty ``build/`` and the locked files
beside it, from 08:19:56 to 09:19:39 (3,583 s), with nothing else running.
It rebuilt the release 2.2 layout from the RTL, made the ECO on it, wrote
the views of both, ran the project's own checks with their bad cases and
the sign-off command for each level, and then the electromigration check
and the timing of the changed paths. It added the ECO's 16 figures to
``runs/signoff.csv`` and left the block's rows as they were, and both final
DEFs are byte-equal to those of the working copy and of the first run.

The sign-off command ended::

    SIGNOFF PASS ncic: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS ncic_eco2: 31 passed; not applicable: levels, faults, record

and the target ended::

    EM PASS: 661349 segments and vias within the limits, worst ratio 0.3341
    signoff: failed: check-rc-fit

``check-rc-fit`` (52.7%, 8,762 of 16,618 nets, on the release 2.2 layout,
which the ECO does not change beyond its 24 nets) is the one item of
``signoff/pending``. Every other own check passed at both levels, and every
bad case failed as it must, the new ones included (``check-masks-bad``,
``check-floorplan-used-bad``, ``eco-unit-tests-bad`` and the sample
input's case in ``unit-tests-bad``).


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ncic`` (release 2.2)
     - ``ncic_eco2`` (release 2.3)
     - From
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - sign-off (``frozen``)
   * - nets rerouted
     -
     - 24 (goal at most 24)
     - sign-off (``frozen``)
   * - masks that differ from release 2.2
     -
     - Metal1 to Metal5 and Via1 to Via4 only, 1,002 um2 in all
     - own check (``check-masks``)
   * - spare cells used
     -
     - 9 in ``spare_clk_06`` and ``spare_clk_07``
     - own check (``check-floorplan``)
   * - power, workload run
     - 32.265 mW
     - 32.267 mW (goal at most 33.5)
     - sign-off
   * - cell area
     - 994,083 um2
     - 994,083 um2 (goal at most 1,000,000)
     - sign-off
   * - setup slack, functional, slow
     - 0.798 ns
     - 0.798 ns
     - sign-off
   * - hold slack, worst
     - 0.028 ns
     - 0.028 ns
     - sign-off
   * - worst new path
     -
     - 2.492 ns setup (slow), 0.113 ns hold (fast), ``m_axis_tready`` into
       the stall register
     - ``make eco-paths`` on the sign-off's extraction
   * - clock latency, skew
     - 2.030, 0.257 ns
     - 2.031, 0.257 ns
     - sign-off
   * - insertion and skew over registers and SRAMs, slow
     - 2.205, 0.401 ns
     - 2.205, 0.401 ns
     - own check
   * - static IR drop
     - 0.177%
     - 0.177%
     - sign-off
   * - DC electromigration, worst ratio
     - 0.334
     - 0.334
     - own check
   * - scan shift
     - 8 chains after 21,540 shifts
     - 8 chains after 21,540 shifts
     - own check
   * - four-state simulation
     - 0 unknown in 12,832 cycles
     - 0 unknown in 12,832 cycles
     - own check
   * - coverage, lines and branches
     - 99.5%, 98.6%
     - 99.5%, 98.6%
     - sign-off
   * - mutants caught, all and control
     - 27 of 30, 20 of 20 (survivors 15, 18, 31)
     - 26 of 30, 20 of 20 (survivors 4, 15, 18, 31)
     - sign-off
   * - views against the routed layout
     - within 4.7 ps
     - within 4.7 ps
     - own check (``check-views-timing``)
   * - DRC, LVS, antenna
     - pass
     - pass
     - sign-off

Both draws leave survivors that the unit testbenches catch (4, 15 and 18)
and one answered by an argument (31); the sign-off runs only the locked
top-level testbench. The ECO's draw differs from the block's because its
RTL differs.


Not run
-------

The kit's extra DRC rules and its density rules were not run on the
release 2.3 layout. The extra rules ran on the release 2.2 layout with no
marker, and the ECO changes only the wiring of 24 nets.
