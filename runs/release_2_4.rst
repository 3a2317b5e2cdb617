Releases 2.4 and 2.5
====================

Release 2.4 is a new set of base layers: the RTL of release 2.2 with the six
faults of the run record on aborts, realignments and front-end resets
mended, on the flow, pins, outline and macro placement of release 2.2.
Release 2.5 is STATUS bit 12 made in metal on those base layers, as release
2.3 made it on release 2.2's (change document *STATUS bit 12 in metal*).
Both are commit e34a3d3. ``make signoff`` rebuilds the 2.4 layout, makes the
metal change on it and signs off both levels, ``ncic`` with
``signoff/ncic.toml`` and ``ncic_eco2`` with ``signoff/ncic_eco2.toml``.


Before the release run
----------------------

The first ``make signoff THREADS=8`` in the working copy (197e43f, from
20:24) stopped at the metal change: its detailed
route of the changed nets on groups ``spare_clk_07`` and ``spare_clk_06``
kept one or two violations for 38 rounds, a short between
``eco2_write_data_12_n`` and ``spare_clk_06_reg_0_q`` at pin B1 of
``spare_clk_06_o21ai_0``, and the stage went on, so extraction of the
spliced layout found the fault::

    [WARNING RCX-0572] Net spare_clk_06_reg_0_q touches metal of another net.
    [WARNING RCX-0572] Net tree_scan_en_030452 touches metal of another net.
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

A held Metal2 wire of the scan enable tree ran over B1 (x 1,211.52 um,
y 599.34 to 606.90 um), so the pin could take no via while every other
wire stayed. Trials in a scratch folder with the router's spread of wires
off the tracks, with the two nets routed first, with a new seed and with
the o21ai's two OR inputs swapped all kept the violation. A count by a
scratch script outside the repository put over a hundred spare pins under
other nets' Metal2 wires, but it also counted pins under their own tie
nets, so it gives no figure. Commit 005114a makes
the mapping pass over a group when a pin that the change needs is covered,
and makes the ECO route stop on a violation of a changed net (its last
check also reads the held special boxes, 6,598 of them, which the splice
does not keep). The mapping then took ``spare_clk_03`` for the bit, and
the route closed with no violation on the 25 changed nets; the goal for
rerouted nets follows the mapping's count, 25 (24 on release 2.2), as it
did before the first run of release 2.3.

The second ``make signoff THREADS=8`` in the working copy (005114a, from
21:00 to 22:14) then gave, for ``ncic``, 25 passed with rebuilt failing
(the committed views were those of release 2.2) and record failing
(``excepted_endpoints`` 1,008 against 1,058), and for ``ncic_eco2`` 27
passed with record failing; bench, coverage, mutants and gatesim were open
at both levels. Its own checks failed only on check-rc-fit. The views were
then renewed from that run (e34a3d3).


Release run
-----------

The release run was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a
clean clone of e34a3d3 with an empty ``build/`` and the locked files beside
it, from 22:14:53 to 23:33:30 (4,717 s). The kit's extra DRC rules ran beside it on a
copy of the working copy's GDS (below), and CI on a clean clone of the
next commit, 491771f, ran for part of the time. The verdicts::

    SIGNOFF OPEN ncic (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN ncic_eco2 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record

Every failure is on the pending list: the locked testbench's markers run,
whose three STATUS checks ask for the outcomes of the mended faults, and
the coverage, mutant and gate-level checks, which need every run to pass::

    OPEN  bench        16 of 17 items passed
            fail run/test=markers: BENCH FAIL: 3 errors, after: [    573.3 us] ERROR STATUS after a misplaced marker is 180, bits 0a0 should be set
    OPEN  gatesim      22 of 24 items passed

``--record`` renewed both rows of ``runs/signoff.csv``. Of the own checks
only ``check-rc-fit`` failed (54.9% of 16,367 nets within 10%), which is
pending too. The final DEF of the base layers is byte-equal to the working
copy's, whose GDS the extra DRC run checked (``checks/masks.py compare``
comparison of the two GDS files: no layer differs), and the ECO's final DEF is byte-equal to the working copy's too. The
layout pictures that ``make signoff`` wrote equal the committed ones.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ncic`` (2.4)
     - ``ncic_eco2`` (2.5)
   * - setup slack, slow, typical, fast (ns)
     - 0.710, 2.083, 2.578
     - 0.710, 2.014, 2.538
   * - hold slack (ns)
     - 0.023 (tap write data into a tap bank SRAM, fast)
     - 0.023
   * - clock latency, skew, port skew (ns); slew (ps)
     - 2.092, 0.237, 0.104; 110
     - 2.093, 0.236; 110
   * - power (mW), cell area (um2)
     - 32.28, 996,470
     - 32.28, 996,470
   * - static IR drop
     - 0.376% (4.51 mV)
     - 0.376% (4.52 mV)
   * - cells at synthesis, window latency
     - 44,600, 14,037 cycles
     - 44,632 (synthesis of the patched copy), 14,037 cycles
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 25
   * - own checks: insertion and skew at the slow corner
     - 2.265 ns, 0.411 ns
     - 2.265 ns, 0.411 ns
   * - own checks: views against the block, EM, scan shift, four-state
     - 4.9 ps; 0.241; 8 chains after 21,555 shifts; 0 unknown
     - 4.9 ps; 0.241; 8 chains after 21,555 shifts; 0 unknown
   * - masks against the base layers
     -
     - only Metal1 to Metal5 and Via1 to Via4: 6.41, 1.79, 126.35, 4.71,
       682.39, 2.13, 565.60, 0.90 and 436.77 um2
   * - changed paths at the slow corner, on sign-off's extraction
     -
     - new: ``m_axis_tready`` into the stall register 2.427 ns (hold
       0.142 ns fast), the stall into STATUS bit 12 5.739 ns over 1,611 um;
       changed: ``m_axis_tready`` into the chip output 1.062 ns (1.199 ns
       before)

The setup, hold and clock figures of the ECO level are those of the
block's own paths, which the change does not touch.


Not checked
-----------

The kit's extra DRC rules were left out of the whole sign-off, as the
configuration says, and run on the 2.4 layout alone (``drc_extra_rules.rst``):
all 862 rules left no marker (7,772 s with four jobs). The 2.5 layout, which changes only Metal1 to Metal5 and Via1 to
Via4, was not run with them. Coverage and mutants were not judged by the
sign-off (pending), and their figures come from a scratch run without the
markers run (``mutants.rst``). The density rules and the inside of the
SRAMs were not checked.
