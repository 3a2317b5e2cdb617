Operand selects and buffer strings
==================================

The margin check on the layout of be8d018 put the MAC lanes' operand sums
last: their paths start at ``u_mac_array.phase_step[1]``, whose decoded
select reached every lane through six ``sg13g2_buf_1`` in a row, each at a
fanout of eight (1.8 ns). This record follows that endpoint and the buffer
strings of the whole block through the changes that came of it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Flow
     - What changed
   * - be8d018
     - 3aaa1bc
     - be8d018
     - the signed-off layout before these changes
   * - select
     - cb73ea7
     - df20dee
     - each lane holds a registered one-hot copy of its operand select
   * - release
     - cb73ea7
     - 58d09da
     - placement leaves the netlist alone, and every net of nine or more
       sinks gets a balanced tree after it; the final extraction uses the
       technology's resistances; the RC table was refitted

``make trace-endpoints`` timed the endpoints of
``tests/cases/operand_sum_endpoints.txt`` at each checkpoint, and
``make buffer-strings`` listed the buffer strings, on each layout. The
select layout's routed slack comes from an extraction that still used the
RC table's via resistance (a tenth of the technology's), so its routed
column reads a little better than it would now.

The operand sum of lane 0
-------------------------

Setup slack of ``u_mac_array.g_lane[0].u_lane.operand_sum_q[16]`` at the
slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesis
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - be8d018
     - 3.414
     - 1.719
     - 0.873
     - 0.867
     - 0.753
   * - select
     - 3.787
     - 1.668
     - 1.534
     - 1.510
     - 1.350
   * - release
     - 3.787
     - 1.253
     - 1.489
     - 1.277
     - 1.295

The endpoint was the worst routed endpoint of be8d018 and is not among the
200 worst of either later layout. Its path now starts at the lane's own
select register (``select_i`` or ``select_q``) and passes one buffer pair
before the 16-word AND-OR. Synthesis still reads it 2.5 ns better than
routed, because synthesis has no wires and the path is about 30 logic
stages of multiplexer and ripple-carry adder; the margin record
(*Checkpoint margins*) takes this up.

Buffers by checkpoint
---------------------

Signal buffers (clock tree aside) by the name their maker gives them, from
``make buffer-strings``:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - be8d018
     - release
   * - synthesis (``1_floorplan``)
     - 1,223 from synthesis
     - 1,290 from synthesis
   * - global placement (``4_place_global``)
     - 4,848: 4,847 rebuffers of timing-driven placement
     - 1,290: the netlist as synthesized
   * - detailed placement (``6_place``)
     - 5,139: 4,615 rebuffers, 324 fanout, 36 slew, 29 capacitance, 134
       at ports
     - 4,852: 3,148 tree, 976 fanout, 552 slew, 66 capacitance, 110 at
       ports
   * - clock tree (``7_cts``)
     - 5,633: 4,370 rebuffers, 837 hold
     - 4,913: 2,246 tree, 786 fanout, 572 slew, 432 rebuffers, 715 hold
   * - global route and final
     - 5,831: 4,370 rebuffers, 347 fanout, 76 slew, 866 hold
     - 5,166: 2,246 tree, 904 fanout, 580 slew, 432 rebuffers, 841 hold

Placed cells against synthesized cells, both as the sign-off command
counts them (``synth_cells`` and ``placed_cells``): for be8d018 from the
whole sign-off on 79e48ed, for the release layout from the release run.
Tie cells were counted in the final database with the router (script run
on ``build/flow_be8d018`` and on the release layout's geometry).

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized
     - Placed
     - Of which tie cells
   * - be8d018
     - 47,207
     - 56,539
     - 1,262
   * - release
     - 47,818
     - 63,797
     - 9,315

The placed count rose because every flop without a reset now has its own
tie cell on its reset pin (8,429 ``sg13g2_tiehi``, against 397 before).
Before, timing-driven placement had buffered the tie net itself, so a few
hundred tie cells fed the 8,031 unused reset pins through buffers. Without
the tie cells the release layout places 54,482 cells (55,277 on be8d018); its signal buffers
fell from 5,831 to 5,166.

Strings left on the release layout
----------------------------------

On the final database of the release layout, 452 nets have a string of
three buffers or more below them (526 on be8d018), 367 of them exactly
three. The longest:

.. list-table::
   :header-rows: 1

   * - Root net
     - Longest string
     - Buffers
     - Loads
     - Cause
   * - ``_014111_``, the core reset after its test mux
     - 19
     - 321: 161 tree, 135 fanout, 20 slew
     - 1,118 reset pins over the whole core
     - repeaters (fanout one) that repair adds on the long branches of the
       reset tree, 2 mm across the die; not a fanout string
   * - ``_024139_``, ``_022823_``, ``_023641_``: the front-end and ring
       resets
     - 13, 8, 7
     - 15, 10, 13
     - 21 to 25 reset pins
     - repeaters from the reset synchronizer to the far flops
   * - ``net49184``, ``net47778``, ``net49051`` and others below a
       ``rebuffer`` inverter
     - 6 to 10
     - 14 to 24 tree buffers
     - scan enable and select pins
     - the clock-tree stage's timing repair splits a tree with an inverter
       pair and leaves tree buffers chained below it
   * - ``_031275_`` (``and2``), ``_004635_`` and similar decoded selects
     - 5 to 7
     - 6 to 7
     - 36 to 49 gate inputs
     - repair after the tree, as above

The strings that came from the RTL (the operand select) and from the flow
(placement's own buffering of every wide net, the resets and scan enables)
are gone. What is left is made by timing repair after the clock tree and by
repeaters on long nets; it is not changed here. The lists are in
``build/strings/<layout>/<checkpoint>.txt``.
