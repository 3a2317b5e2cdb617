Timing-driven global placement
==============================

The first run of the full netlist (57,081 cells, 9,440 registers at
synthesis) through detailed placement missed setup at the slow corner by
1.84 ns, with 33.3 ns of total negative slack. Global placement then
placed by wire length alone.

Cause
-----

The worst path ran from ``u_regenerator.scaled_i[0]`` to
``u_regenerator.rounded_q[24]``. Three small gates on it drove long wires
of 0.10 to 0.13 pF, each with a slew of 1.2 to 1.45 ns, and those three
stages took 4.1 ns of the 9.5 ns path::

     5    0.127    1.188    0.954    2.209 v _074881_/Y (sg13g2_nand2_1)
     2    0.107    1.447    1.648    3.858 ^ _075038_/Y (sg13g2_a21oi_1)
     2    0.100    1.198    1.541    5.398 v _075039_/Y (sg13g2_a22oi_1)
  ...
    -1.844   slack (VIOLATED)

Design repair only holds the Liberty limits of slew and capacitance, so it
left these nets alone. Placing at a density of 0.55 in a core sized for
52% utilization spreads loosely bound cones, and the placer had no reason
to keep this one together.

Fix
---

Global placement now runs timing-driven. It weights the nets of late
paths, and sizes and buffers on the way. Scan stitching still follows it,
so the chains take the placement as it comes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wire length only
     - Timing-driven
   * - setup WNS
     - -1.844 ns
     - 0.834 ns
   * - setup TNS
     - -33.29 ns
     - 0.00 ns
   * - hold WNS (ideal clocks)
     - -0.556 ns
     - -0.593 ns
   * - cell area after repair
     - 1,169,207 um2
     - 1,107,472 um2
   * - half-perimeter wire length
     - 2.93 m
     - 3.35 m
   * - global placement time
     - 2 s
     - 10 s

Wire length grew by 14% while the cell area fell by 5%. The timing-driven
pass added 6,127 buffers and inverters of its own, but it left design
repair 14 slew and 68 capacitance violations to mend with 810 buffers,
where the placement by wire length left 315 and 216, mended with 5,018.
Tie cells fell from 9,617 to 1,257 as well. After timing-driven placement
the constant reset pins of flops without a reset are driven through
buffers, while the other run gave each of those pins a tie cell of its own.

Not checked
-----------

Both runs use ideal clocks and placement parasitics. Routing congestion
and the clock tree are not yet built, so the extra wire length is still to
be judged at global routing. Hold is repaired after the clock tree.
