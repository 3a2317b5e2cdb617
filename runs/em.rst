DC electromigration of the power grid
=====================================

The specification holds the static IR drop within the kit's DC
electromigration limits. The sign-off command solves each supply net and
writes the current of every segment and via (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``), but judges no current density. ``make check-em``
judges it. It reads those files and the routed DEF, finds the drawn shape
under every segment and the drawn via under every via row, and compares the
current with the kit's limit for that layer and width or cut count.

Limits
------

The limits are those of the SG13G2 Process Specification (Rev. 1.2),
section 2.15, "Maximum Current Densities". They are given for 11 years at
105 C. The specification's junction temperature is 125 C, so they are
scaled by Black's equation for the same lifetime, with an activation energy
of 0.9 eV and a current exponent of 2, which gives a factor of 0.500. The kit
gives no activation energy, and 0.9 eV is the high end of those published for
aluminium-copper lines. The technology LEF's ``DCCURRENTDENSITY`` values
agree with the per-um and per-cut figures of the table, and the check
compares them on every run.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit limit at 105 C
     - Limit used at 125 C
   * - Metal1
     - 0.36 mA up to 0.36 um, 1 mA/um above
     - 0.180 mA, 0.500 mA/um
   * - Metal2 to Metal5
     - 0.6 mA up to 0.3 um, 2 mA/um above
     - 0.300 mA, 1.000 mA/um
   * - TopMetal1
     - 15 mA/um
     - 7.50 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
     - 0.200 mA per cut
   * - TopVia1
     - 1.4 mA per cut
     - 0.700 mA per cut

Run on the signed-off layout
----------------------------

The currents are those of the whole sign-off run of ``make signoff`` on
commit 79e48ed (layout of flow commit be8d018, RTL 3aaa1bc, 36.9 mW, IR
drop 0.17%). They were copied from ``build/signoff/ncic/ir`` to
``build/em/sample`` before the next whole run could empty that folder. The
DEF is ``build/flow_be8d018/10_final.def``, whose hash is the one that the
sign-off report lists. The check was run on commit c167395::

    make check-em EM_IR_DIR=build/em/sample EM_DEF=build/flow_be8d018/10_final.def

It took 65 s on one thread. Every one of the 680,019 rows of the two files
was matched to drawn metal (346,189 of VDD and 333,830 of VSS). Every via
row found a drawn via within the solver's node merge radius, and each of
the 34,153 and 34,178 drawn vias was found by a row. The worst ratio of
current to limit per layer was:

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Worst current (mA)
     - Its limit (mA)
     - Worst ratio
   * - Metal1 (rails and cell supply pins)
     - 583,436
     - 0.0426
     - 0.220
     - 0.194
   * - Via1 to Via3 (stacks and split cuts)
     - 14,079 each
     - 0.0457
     - 2.00 (10 cuts)
     - 0.023
   * - Metal4 (SRAM supply pins)
     - 5,704
     - 0.0144
     - 2.81
     - 0.005
   * - Via4 (stacks, split cuts, SRAM pin arrays)
     - 19,791
     - 0.0457
     - 2.00 (10 cuts)
     - 0.023
   * - Metal5 (core and SRAM straps)
     - 15,045
     - 0.0199
     - 1.20
     - 0.017
   * - TopVia1
     - 6,303
     - 0.0457
     - 2.80 (4 cuts)
     - 0.016
   * - TopMetal1 as solved
     - 7,503
     - 0.0000
     - 30.0
     - 0.000
   * - TopMetal1 strap, fed from one end
     - 46
     - 2.24
     - 30.0
     - 0.075

The check passed on the 680,019 rows and the 46 strap bounds::

    0.1938  VSS Metal1 (364.030 419.580) to (365.570 419.580)  0.04261 mA of 0.2199 mA, width 0.440 um, rail
    0.1748  VDD Metal1 (1089.260 687.330) to (1089.420 687.960)  0.03145 mA of 0.1799 mA, width 0.270 um, cell pin
    0.1664  VDD Metal1 (167.755 1050.840) to (168.330 1050.840)  0.03658 mA of 0.2199 mA, width 0.440 um, rail
    EM PASS: 680065 segments and vias within the limits, worst ratio 0.1938

The worst segments are Metal1: a rail beside the via stack that feeds it,
and the supply fingers of the cells, which are 0.26 um to 0.27 um wide and
get the fixed 0.180 mA. The single split cuts between a rail and the
Metal5 strap above it reach a ratio of 0.012. No segment failed, so
``flow/pdn.tcl`` needs no change.

Bad cases
---------

``make check-em-bad`` ran on the same inputs and caught both faults.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault in the copy
     - Result
   * - ``bad_current``
     - every current times 20
     - fails on 4,601 segments over the limit, worst ratio 3.876
   * - ``bad_strap``
     - the first 1.2 um Metal5 strap of VDD drawn 0.6 um wide
     - fails on 8 Metal5 segments that leave the drawn metal

What was not checked
--------------------

* The currents are the sign-off's: the workload's average power at the
  typical corner and 1.2 V. At 1.08 V the same power draws 11% more
  current. Peak and RMS currents are not judged, as the kit gives only DC
  limits.
* The solver holds every TopMetal1 strap at the supply, since the straps
  are the block's pins, so it shows no current on them. The check bounds
  each strap by the sum of its TopVia1 currents, as if the strap were fed
  from one end only.
* Where the solver's segment crosses several drawn shapes (a rail, the
  supply pins of the cells on it, a via enclosure), the width used is the
  narrowest along the segment of the widest shape at each point. Parallel
  shapes are not added, which errs on the safe side.
* The lifetime is the kit's 11 years. With a current exponent of 1 instead
  of 2 the factor would be 0.250 and the worst ratio 0.388, still within
  the limit.

Release run
-----------

``make check-em`` in the release run (``make signoff`` on a clean checkout
of 5656c17), on the currents that its sign-off command wrote for the
release layout: 712,817 segments and vias within the limits, worst ratio
0.1887 on a Metal1 cell supply pin of VSS (0.034 mA against 0.180 mA),
0.0239 on Via1 to Via4, 0.0148 on Metal5, 0.0051 on the SRAMs' Metal4
supply pins, 0.0171 on TopVia1, and 0.0936 for a TopMetal1 strap fed from
one end. ``make check-em-bad`` in the same run caught both bad cases (5,630
segments over the limit with every current times 20; 8 segments not matched
with one strap narrowed).
