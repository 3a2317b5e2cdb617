Power of release 1.0 and release 2.0
=====================================

Power is the sign-off's figure for the workload run of the top-level
testbench on the final netlist, with extracted parasitics, at the typical
corner (1.20 V, 25 C) and the signed-off period. The sign-off writes each
instance's power (``power/instances.tsv``) and the activity of every pin
(``activity/activity.tcl``). ``make power-groups POWER_RUN=DIR`` groups
them with ``flow/power_groups.py``: by kind of cell, by unit (a cell without
a hierarchical name counts with the first named cell that its output
reaches), and by register group (a register array or field across its
bits and lanes). The share of cycles in which a register is clocked is its
clock pin's toggle rate over the clock's, and its changes per cycle come
from its Q pin in the same way.

The two runs are these.

.. list-table::
   :header-rows: 1

   * - Release
     - Run
   * - 1.0
     - ``make gds THREADS=8`` on a clean clone of 32fa188, which rebuilds
       the release 1.0 layout, then ``signoff run signoff/ncic.toml --only
       power -j 8`` with its own output folder: 37.945 mW
   * - 2.0
     - the power check of the release run, ``make signoff THREADS=8`` on a
       clean clone of bf91a08, read from the first run of the same layout,
       ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on 0287353:
       32.08 mW

By kind of cell
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 cells
     - 1.0 mW
     - 2.0 cells
     - 2.0 mW
   * - registers
     - 9,225
     - 20.28
     - 9,201
     - 15.63
   * - clock tree buffers
     - 2,051
     - 7.94
     - 2,399
     - 6.75
   * - logic
     - 36,622
     - 5.41
     - 33,583
     - 5.28
   * - SRAMs
     - 7
     - 3.30
     - 7
     - 3.30
   * - signal buffers
     - 5,569
     - 0.77
     - 4,871
     - 0.75
   * - clock gates
     - 93
     - 0.20
     - 146
     - 0.35
   * - hold delay cells
     - 902
     - 0.04
     - 711
     - 0.03
   * - tie cells
     - 9,315
     - 0.00
     - 1,559
     - 0.00
   * - total
     -
     - 37.94
     -
     - 32.08

Leakage is 0.015 and 0.014 mW, so nearly all of the power is switching and
internal power. Register power is almost all clock-pin power: a register
clocked in every cycle drew about 4.9 uW in release 1.0, whatever its data
did, and one behind a gate that is seldom open draws a small fraction of
that. Registers and the clock tree together took 74% of the block's power in
release 1.0 and 70% in release 2.0.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.0 mW
     - 2.0 mW
   * - MAC array
     - 16.92
     - 16.18
   * - clock tree and gates
     - 8.14
     - 7.10
   * - window buffers
     - 3.26
     - 2.80
   * - register unit
     - 2.10
     - 0.05
   * - sequencer
     - 1.51
     - 1.00
   * - despreader
     - 1.11
     - 0.93
   * - regenerator
     - 1.05
     - 1.04
   * - sample input
     - 0.85
     - 0.41
   * - E and R SRAMs
     - 1.14
     - 1.13
   * - subtractor
     - 0.43
     - 0.42
   * - chip output
     - 0.45
     - 0.33
   * - tap store
     - 0.39
     - 0.34
   * - scrambler
     - 0.32
     - 0.09
   * - ring node
     - 0.19
     - 0.19

The MAC array holds half the power in both releases. Its tap ring and its
lane registers are clocked in the 79% of cycles in which a pass issues
MACs, so gating saves little there.

Registers clocked in every cycle
--------------------------------

.. list-table::
   :header-rows: 1

   * - Share of cycles clocked
     - 1.0 registers
     - 1.0 mW
     - 2.0 registers
     - 2.0 mW
   * - every cycle
     - 1,541
     - 7.62
     - 522
     - 2.54
   * - 50% to 99%
     - 1,606
     - 9.02
     - 1,693
     - 9.35
   * - 10% to 50%
     - 986
     - 1.44
     - 992
     - 1.46
   * - under 10%
     - 5,092
     - 2.20
     - 5,994
     - 2.28

In release 1.0, 7,684 registers sat behind one of the 93 clock gates and
1,541 were clocked in every cycle. Of these, 1,265 carried an enable in the
RTL as a multiplexer in front of the flop. The table below lists every
group of 16 or more registers that release 1.0 clocked in every cycle,
with how often it changed there and how often its gate opens in release
2.0, which is how often the group loads in the workload. The register
unit's sets load once in some 5,000 cycles, and the sequencer's per-pass
state about as seldom. The MAC array's selects and accumulators load in
every MAC cycle, and were gated for the multiplexers that the gates
replace. The despreader's ``descrambled`` registers have no load enable in
the RTL and stay on the free clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - 1.0 mW
     - 1.0 changes per cycle
     - 2.0 mW
     - 2.0 share of cycles clocked
   * - ``u_registers.shadow_q``
     - 106
     - 0.548
     - 0.0000
     - 0.000
     - 0.0002
   * - ``u_registers.pending_q``
     - 106
     - 0.547
     - 0.0000
     - 0.000
     - 0.0002
   * - ``u_registers.active_q``
     - 106
     - 0.528
     - 0.0000
     - 0.000
     - 0.0002
   * - ``u_mac_array.select_i`` and ``select_q``
     - 96 (92 in 2.0)
     - 0.561
     - 0.0492
     - 0.453
     - 0.786
   * - ``u_mac_array.accumulator_i`` and ``_q``
     - 74
     - 0.460
     - 0.0913
     - 0.378
     - 0.786
   * - ``u_sample_in.chip_samples_q``
     - 48
     - 0.194
     - 0.0078
     - 0.015
     - 0.032
   * - ``u_sequencer.target_sum``
     - 34
     - 0.164
     - 0.0000
     - 0.000
     - 0.0002
   * - ``u_registers.response_word``
     - 32
     - 0.163
     - 0.0000
     - 0.003
     - 0.0005
   * - ``u_sequencer.target``
     - 32
     - 0.154
     - 0.0000
     - 0.000
     - 0.0002
   * - ``u_chip_out.out_data_q``
     - 32
     - 0.134
     - 0.0076
     - 0.010
     - 0.029
   * - ``u_window_buffers.buffer_count``
     - 30
     - 0.133
     - 0.0011
     - 0.003
     - 0.011
   * - ``u_despreader.cpich_sum_i`` and ``_q``
     - 52
     - 0.233
     - 0.0039
     - 0.025
     - 0.029
   * - ``u_window_buffers.buffer_tag``
     - 24
     - 0.111
     - 0.0000
     - 0.000
     - 0.0002
   * - ``u_sample_in.sample_word_q``
     - 25
     - 0.107
     - 0.0118
     - 0.017
     - 0.064
   * - ``u_sample_in.first_sample_q``
     - 24
     - 0.097
     - 0.0078
     - 0.008
     - 0.032
   * - ``u_despreader.descrambled_i`` and ``_q``
     - 36
     - 0.181
     - 0.0476
     - 0.175
     - 1.000 (not gated)
   * - ``u_registers.dropped_count_q`` and ``aborted_count_q``
     - 32
     - 0.164
     - 0.0000
     - 0.001
     - 0.0006
   * - ``u_scrambler.remaining``, ``work_x``, ``work_y``
     - 52
     - 0.227
     - 0.0008
     - 0.002
     - 0.0053
   * - ``u_tap_store.bank_address``
     - 16 (12 in 2.0)
     - 0.076
     - 0.0002
     - 0.000
     - 0.0035

The largest groups behind a gate were already gated in release 1.0 and are
clocked in the MAC cycles: the tap ring (512 registers, 2.70 mW in 1.0 and
2.63 mW in 2.0, 79% of cycles), the chip window (512, 0.78 and 0.75 mW, 15%)
and the lanes' pipeline registers (about 1,300 registers, 79%). The ring is
now gated by word, which removes its hold multiplexers but leaves its
activity as it was.

Where the power went
--------------------

Release 2.0 draws 5.86 mW less than release 1.0 (15.4%). The registers
give 4.65 mW of it and the clock tree 1.19 mW: the gated groups above no
longer toggle their clock pins, and the leaf buffers behind the new gates
idle with them. The leaves are now ``sg13g2_buf_2``, which costs less clock
power than the ``buf_4`` and ``buf_8`` that the tree builder chose before,
while the gated branches need more buffers in all (2,399 against 2,051).
The 53 new gates cost 0.15 mW. Logic, buffers and hold cells changed by
under 0.2 mW. The estimate in the Release 2.0 change document was 32.3 mW.

Not measured: power at the slow or fast corner, glitch power (the sign-off
notes that its activity comes from a run without cell delays), and the
power of scan shift.
