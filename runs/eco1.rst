First functional ECO
====================

The ECO adds the subtraction saturation status of release 1.1 (STATUS bit
11 and register 0x05) to the routed release 1.0 database. The release 1.1
change document describes the change and its steps. The figures below come
from the whole sign-off of the ECO configuration with ``--record``
(``signoff run signoff/ncic_eco1.toml -j 8 --record``) on the layout that
``make eco`` built at commit 5cea679 with the testbench of 0f4bb6f. It gave
SIGNOFF PASS with 31 checks passed. The release 1.1 record gives the clean
run of both configurations.


Estimate and result
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate, before the first layout run
     - Target
     - Change list
     - Sign-off
   * - cells added
     - about 250
     - at most 300
     - 228 (18 flops, 209 gates, 1 tie cell)
     - 250, with 22 fanout and 5 hold buffers from repair
   * - cells removed
     - about 120
     - at most 150
     - 123
     - 123
   * - cells resized
     -
     -
     -
     - 0
   * - cells moved
     - 0
     - 0
     -
     - 0
   * - nets rerouted
     - about 840
     - at most 1,300
     - 528 nets with changed pins
     - 804

The copied cones are the 16 read multiplexer bits of ``response_word``
that synthesis rebuilt, STATUS bit 11, the count with its stop, and the
subtractor's flag. The flag's four range checks read the subtractor's
existing difference nets, so no adder was copied. The first change list,
before the fixes below, had 217 cells to add and 115 to remove.


Timing before and after
-----------------------

Sign-off slack in ns. The release 1.0 column is the release run on 5656c17.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO
   * - setup, functional, slow / typical / fast
     - 0.787 / 2.097 / 2.604
     - 0.787 / 2.096 / 2.603
   * - hold, functional, fast
     - 0.062
     - 0.064
   * - hold, shift, fast (the worst of all)
     - 0.053
     - 0.053
   * - clock latency, skew, port skew
     - 2.096, 0.178, 0.059
     - 2.098, 0.178, 0.074

The own clock tree check on the ECO layout gave an insertion of 2.244 ns
and a skew of 0.186 ns at the slow corner (1.0: 2.236 and 0.178). The
worst setup and hold paths are those of release 1.0.


Run time
--------

.. list-table::
   :header-rows: 1

   * - Step
     - ECO
     - Full layout
   * - synthesis
     - 10 s
     - 7 s
   * - change list
     - 15 s
     -
   * - layout stages
     - 12 s (edit 6, route 3, finish 3)
     - 51 s (floorplan to finish)
   * - GDS
     - 11 s
     - 14 s

The times are those of ``build/logs/*.time`` of the working build that
the figures above come from, with eight threads. The release 1.1 run
gave 9 s for the ECO's layout stages against 46 s. The flow
of this block is quick, so the ECO saves little time here. What it saves is
the layout: no 1.0 cell moved, and 804 of about 64,000 nets were routed
again.


What failed on the way
----------------------

Each of these was seen in a run of ``make eco`` or of the sign-off command
on its layout, and fixed in the step named.

- The scan outputs differed between the netlists, because stitching
  drives them. They are left out of the comparison (``--scan-port``).
- A register output that also feeds a scan input was left out of the value
  index, and the copy stopped on a register it could not reach. Only clock
  pins now keep a net out of the index.
- Values alone missed 15 of the 16 changed ``response_word`` bits, because
  random values rarely reach address 0x05. A net that reads a new register
  now never matches an old one.
- The sign-off equivalence check failed on ``status_q[11]``: a decode of
  STATUS writes that was 1 in 5 of 16,384 samples matched an old net that
  used data bit 8 instead of bit 11. A match now needs 32 ones and 32 zeros.
  At 64 the change list grew to 307 cells added and 192 removed, above the
  targets, so 32 was kept. A near twin then passes with a chance of about
  2^-32, and the equivalence check is the proof.
- Sixteen count flops went onto one clock leaf (23 sinks against 8, the
  electrical check). New flops now take the nearest leaf with room.
- Repair moved one 1.0 inverter by 0.48 um (the frozen placement item).
  The start database's cells stay locked through repair now.
- A short branch of the tree gave the new flops 1.647 ns of insertion
  against a mean of 2.151, and the own clock tree check failed on a skew of
  0.631 ns. Only leaves of the usual depth are used now.
- The new flops were written to the DEF without the escaped brackets that
  every 1.0 name carries, so the sign-off extraction's name map lost them
  (73 nets without full parasitics, power and IR drop not run). They are
  created with escaped names now.
- Taking fill out only in windows around the new cells left no gap wide
  enough for a flop, and legalization moved 18 cells by up to 230 um. All
  fill is taken out and put back now, and the largest move is 104 um
  (``saturated_count_q[1]``), into the nearest free rows.
- With the release 1.0 testbench, the ``slots`` run read STATUS bit 11 set:
  its random taps over-cancel in slot 1. The patched testbench expects the
  bit there, with a count of 300 that equals the model's.


What was not run
----------------

The bad cases of the own checks ran once, on the 1.0 layout, since the
checks are the same (``eco-unit-tests-bad`` is the ECO's own). The density
rules and the inside of the SRAMs were not checked, as for release 1.0.
