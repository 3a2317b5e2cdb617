Release 2.0 change
==================

Release 2.0 is the next set of base layers of the block. It carries the
function of release 1.1 (the subtraction saturation status) in the RTL, and
it recovers power and area that the release 1.0 flow left, with every other
target of release 1.0 kept: 120 MHz with the same constraints, the clock
insertion and skew caps, the outline, pins and macro placement, scan chains
by clock of at most 2,000 flops, IR drop, electromigration, DRC, LVS,
antennas and the verification bars. A measure that costs timing, skew or a
test is not counted as a recovery.

The power analysis behind this document is ``runs/power.rst``. Its figures
come from the sign-off's per-instance power of the workload run on the
release 1.0 layout (typical corner), grouped by ``flow/power_groups.py``.


Where the power and area go
---------------------------

.. list-table:: Release 1.0, workload run, typical corner
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Cell area (um2)
   * - Registers
     - 9,225
     - 20.28
     - 585,937
   * - Clock tree buffers
     - 2,051
     - 7.94
     - 32,164
   * - Logic
     - 36,622
     - 5.41
     - 347,133
   * - SRAMs
     - 7
     - 3.30
     - (macros, not in cell area)
   * - Signal buffers
     - 5,569
     - 0.77
     - 41,140
   * - Hold delay cells
     - 902
     - 0.04
     - 12,180
   * - Clock gates
     - 93
     - 0.20
     - 2,869
   * - Tie cells
     - 9,315
     - 0.00
     - 67,605
   * - Total
     -
     - 37.94
     - 1,089,135

Register power follows the share of cycles in which a register's clock pin
rises. A register clocked in every cycle draws about 4.9 uW, one behind a
gate that is seldom open about 0.43 uW. Of the 1,541 registers clocked in
every cycle (7.62 mW), 1,265 have an enable in the RTL, and most of them
change in fewer than 1% of the cycles: the configuration copies, counts and
status of the register unit, the sequencer's per-pass state, the window
buffers' bookkeeping and the sample and chip stages.

Every register has a reset pin in this kit, so each register without a reset
has its RESET_B tied high. Release 1.0 placed one tie cell for each such pin
and for each tied SRAM pin.

In all, 2,051 registers carry their enable as
a multiplexer in front of the flop, 1,265 of them on the free-running clock
and the rest behind a gate that serves a wider enable.


Measures
--------

.. list-table::
   :header-rows: 1

   * - Measure
     - Where
   * - Clock gates, through ``ncic_clock_gate``, on register groups that
       load seldom, with the enable that the RTL already has. One gate level
       only, every gate open in scan shift.
     - RTL
   * - Shared tie cells, each driving at most 8 pins (the kit's fanout
       limit) within a stated distance, placed among their loads.
     - flow, detailed placement
   * - Buffers and hold cells that no slack, slew, capacitance or fanout
       needs are removed or downsized at the stage that adds them, and hold
       in scan shift is fixed at its cause (chain order along the clock
       tree's leaves) where that is possible.
     - flow, scan stitching, clock tree, global route


Estimate
--------

This estimate was written before the first layout run of release 2.0, from
the release 1.0 figures above and a synthesis of the release 1.1 RTL. It
sets the goals below, which are not changed after that run.

.. list-table:: Power, workload run, typical corner
   :header-rows: 1

   * - Group
     - Release 1.0 (mW)
     - Estimate (mW)
     - Reason
   * - Registers
     - 20.28
     - 15.2
     - about 1,150 registers now clocked in every cycle go behind gates,
       each from 4.9 uW to about 0.45 uW
   * - Clock tree buffers
     - 7.94
     - 7.5
     - about 145 leaf buffers (3.3 uW each) sit behind the new gates
   * - Logic
     - 5.41
     - 5.3
     - enable multiplexers removed
   * - SRAMs
     - 3.30
     - 3.30
     -
   * - Signal buffers and hold cells
     - 0.81
     - 0.7
     - fewer cells
   * - Clock gates
     - 0.20
     - 0.3
     - about 40 more gates
   * - Total
     - 37.94
     - 32.3
     -

.. list-table:: Cell area
   :header-rows: 1

   * - Item
     - Change (um2)
     - Reason
   * - Release 1.0
     - 1,089,135
     -
   * - Release 1.1 function
     - +2,200
     - the release 1.1 layout's figure (1,091,330)
   * - Tie cells
     - -57,400
     - about 1,400 shared ties of 7.26 um2 in place of 9,315
   * - Enable multiplexers
     - -21,000
     - about 1,700 registers lose the multiplexer in front of D (about
       12.5 um2 each, an o21ai or a22oi with its inverter)
   * - New clock gates
     - +1,200
     - about 40 gates of 30.8 um2
   * - Hold cells
     - -8,000
     - most hold cells serve scan shift between flops on different leaves
   * - Signal buffers
     - -6,000
     - buffers that no slack, slew, capacitance or fanout needs
   * - Estimate
     - 1,000,135
     -

The area estimate lands on the bound of 1,000,000 um2, so the goal leaves
no margin: every measure above has to deliver its share, and the figures at
placement decide whether more is needed.


Goals
-----

The goals stand as ``[[goal]]`` rows in ``signoff/ncic.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.0
   * - ``power_mw``
     - <= 33.5
     - 37.9
   * - ``cell_area_um2``
     - <= 1,000,000
     - 1,089,135


Result
------

The figures below come from the release run, ``make signoff THREADS=8`` on
a clean clone of commit bf91a08, read from the first run of the same layout
(``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on 0287353). Cell areas
are by kind of cell, from the sign-off's instance list, without fill, taps,
antenna diodes and SRAMs.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (um2)
     - Release 2.0 (um2)
     - Change (um2)
     - Estimate (um2)
   * - registers
     - 585,937
     - 584,398
     - -1,539
     - +2,200 (release 1.1's function, all groups)
   * - logic
     - 347,133
     - 320,024
     - -27,109
     - -21,000 (enable multiplexers)
   * - signal buffers
     - 41,140
     - 35,642
     - -5,498
     - -6,000
   * - hold delay cells
     - 12,180
     - 9,616
     - -2,564
     - -8,000
   * - clock tree buffers
     - 32,164
     - 27,884
     - -4,280
     - not estimated
   * - clock gates
     - 2,869
     - 4,503
     - +1,634
     - +1,200
   * - tie cells
     - 67,605
     - 11,315
     - -56,290
     - -57,400

The sign-off's cell area is 993,448 um2 against the goal of 1,000,000 um2,
and the power 32.08 mW against the estimate of 32.3 mW and the goal of
33.5 mW (``runs/power.rst``). The area came out where the estimate put it,
but by other routes. Most hold cells serve the SRAM inputs at the slow
corner, not scan shift, so the chain order could not remove them; clocking
the SRAMs ahead of the registers took about a quarter of them instead. The
RTL gates removed fewer multiplexers than estimated (8,386 um2 at synthesis
for the first 25 gates), and the rest came from gating the tap ring by
word, gating the remaining write-data registers, removing 42 register bits
that never change, and clock leaves of ``sg13g2_buf_2`` spanning up to
200 um.

Every other target of release 1.0 holds in the release run: 120 MHz with
0.853 ns of setup slack at the slow corner, hold 0.048 ns, clock insertion
2.357 ns and skew 0.428 ns over registers and SRAMs (own check), the same
outline, pins and macro placement, scan chains of at most 1,433 flops, IR
drop 0.161%, EM, DRC, LVS and antennas clean, and the verification bars.
