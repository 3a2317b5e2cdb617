Interface
=========

The block ``ncic`` has three clock domains: the core clock ``clk`` (120 MHz),
the front-end clock ``fe_clk`` (30.72 MHz) and the ring clock ``ring_clk``
(20 MHz). They are asynchronous to each other. Every input is sampled and every
output is launched on the rising edge of the clock named in the tables below.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - Front-end clock
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - Front-end reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fe_clk``
     - Sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``fe_clk``
     - Sample ready
   * - ``s_axis_tdata``
     - in
     - 24
     - ``fe_clk``
     - Sample, I in [11:0] and Q in [23:12], two's complement
   * - ``s_axis_tuser``
     - in
     - 1
     - ``fe_clk``
     - First sample of a slot
   * - ``taps_valid``
     - in
     - 1
     - ``clk``
     - Tap word valid
   * - ``taps_ready``
     - out
     - 1
     - ``clk``
     - Tap word ready
   * - ``taps_data``
     - in
     - 32
     - ``clk``
     - Tap, I in [15:0] and Q in [31:16], two's complement
   * - ``taps_last``
     - in
     - 1
     - ``clk``
     - Last word of a tap set
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Chip valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Chip ready
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - Cleaned chip, I in [15:0] and Q in [31:16], two's complement
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last chip of a window
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - First chip of a slot
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring byte valid, from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte, from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte, to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable; disables the SRAMs
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - Scan chain inputs: chains 0 to 5 on ``clk``, 6 on ``fe_clk``, 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - Scan chain outputs, tied low in the RTL and connected at scan stitching

The scan chains and ``test_mode`` are described under Test below. In the
functional mode ``scan_en`` and ``test_mode`` must be held low.


Sample input
------------

``s_axis`` is an AXI4-Stream slave on ``fe_clk``. A sample is transferred in
a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both high. Samples
arrive at 7.68 MS/s on average (one every four ``fe_clk`` cycles), two per
chip, the earlier sample of a chip first. ``s_axis_tuser`` is high with the
first sample of a slot. ``s_axis_tready`` is low while the sample FIFO is full
and while either the core or the front end is in reset. The block never
discards a sample it has accepted, except before the first slot marker after a
reset and in a window that a misplaced marker abandons.


Tap link
--------

The tap link is a valid/ready link on ``clk``. A word is transferred in a
cycle where ``taps_valid`` and ``taps_ready`` are both high. The set layout,
the bank rules and the meaning of ``taps_ready`` are given in the
specification under Tap sets and banks. ``taps_valid`` may stay high while
``taps_ready`` is low; the word is then held until it is accepted.


Chip output
-----------

``m_axis`` is an AXI4-Stream master on ``clk``. It is fed from a 16-chip
FIFO. ``m_axis_tvalid`` stays high
until the chip is accepted and ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` do not change meanwhile. A window is sent as 512 chips, chip
0 first, the last with ``m_axis_tlast``. Chip 0 of window 0 of a slot carries
``m_axis_tuser``. Backpressure stops the final pass and, if it lasts long
enough, drops or aborts windows as the specification describes. Every window
that is sent has 512 chips.

The port budgets of the tap and chip links count from the mean clock arrival
at this block's registers, because the cell searcher and the despreader are
built to the same insertion cap. The sample and ring budgets count from the
same reference in their own clocks.


Register ring
-------------

The configuration registers are reached over the chip's daisy-chained ring.
Each node forwards every byte it receives on ``ring_in_valid`` and
``ring_in_data`` to ``ring_out_valid`` and ``ring_out_data`` exactly 12
``ring_clk`` cycles later, so a gap in ``ring_in_valid`` appears unchanged at
the output.
A byte sampled on ``ring_in_valid`` and ``ring_in_data`` at one rising edge of
``ring_clk`` is on ``ring_out_valid`` and ``ring_out_data`` at the twelfth
rising edge after it.
The node's own address is 0x01.

A frame is eight bytes with ``ring_in_valid`` high in eight consecutive
cycles. Frames may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - node address
   * - 1
     - command: bit 0 is 1 for a write and 0 for a read, bits 7:1 are 0
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first
   * - 7
     - response, sent as 0x00: bit 0 DONE, bit 1 ERROR

A frame whose byte 0 matches the node's address and whose command byte has
bits 7:1 clear is executed once all eight bytes have arrived. After its own
reset the node forwards bytes but executes and changes none until
``ring_in_valid`` has been low for at least one cycle, so it never starts in
the middle of a frame. A write changes the register. A read replaces bytes 3 to
6 with the register's value in the core cycle of the access. In both cases
byte 7 leaves with DONE set, or with ERROR set if a core reset kept the
access from completing (see Where requests meet for an access near a core
reset). A read that ends with ERROR returns zero data. An
access reported with ERROR leaves nothing behind, because the core reset
restores every register. Frames for other addresses, and frames cut short by
a gap in ``ring_in_valid``, pass unchanged and are not executed.

Accesses are carried to the core domain by a four-phase request and
acknowledge handshake and are performed in one core cycle, so a ring access
and a change made by the core never tear a register. The core performs a
request only after it has seen the request low since its own reset ended, so
a request raised before a core reset is never performed after it. Where both set a status
bit in the same cycle the event wins and the bit stays set.

The core cycle in which an access is performed ends at the third or fourth
rising ``clk`` edge after the ``ring_clk`` edge that follows the one that
samples byte 7. The register changes of a processing slot start
(COMMIT_SLOT and the active set) and the STATUS rules that have a latency
(bit 12) can be checked only against that cycle.


Registers
---------

Registers are 32 bits wide. Unused bits read as zero and are ignored on
write. Addresses that are not listed read as zero and ignore writes, and
still return DONE.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E434943
     - identification
   * - 0x01
     - CONTROL
     - WO
     - 0
     - [0] COMMIT: 1 copies the shadows into the pending set; reads as
       zero
   * - 0x02
     - STATUS
     - RO, W1C
     - 0
     - see below
   * - 0x03
     - SLOT
     - RO
     - 0
     - [3:0] slot number and [6:4] window index of the window last started,
       or of a dropped window 0, which still makes a processing slot start.
       Both hold until the next window starts or a later window 0 is
       dropped. An aborted window stays shown while its zeros go out.
       [11:8] COMMIT_SLOT, slot number at which the last pending set became
       active
   * - 0x04
     - DROPPED
     - RO
     - 0
     - [15:0] COUNT of dropped windows, [31:16] ABORTED windows; both stop
       at 65,535
   * - 0x05
     - SATURATED
     - RO
     - 0
     - [15:0] COUNT of written-back words with a limited value, stops at
       65,535
   * - 0x10
     - NEIGHBORS
     - RW shadow
     - 0
     - [1:0] neighbors enabled, 0 to 2 (3 acts as 2)
   * - 0x11
     - CELL1_CODE
     - RW shadow
     - 0
     - [12:0] downlink scrambling code number of neighbor 1
   * - 0x12
     - CELL1_POSITION
     - RW shadow
     - 0
     - [15:0] *P_1*, frame chip of neighbor 1 at the first chip of slot 0.
       A value of 38,400 or more reads back as written. Only the code
       position uses the reduced value.
   * - 0x13
     - CELL1_MASK
     - RW shadow
     - 0xFFFF
     - [15:0] codes C16,0 to C16,15 to regenerate
   * - 0x14
     - CELL1_SCALE
     - RW shadow
     - 0
     - [7:0] regeneration scale *g*, 0x80 is 1.0
   * - 0x15 to 0x18
     - CELL2_CODE, CELL2_POSITION, CELL2_MASK, CELL2_SCALE
     - RW shadow
     - as for cell 1
     - the same for neighbor 2
   * - 0x20 to 0x28
     - ACTIVE_NEIGHBORS to ACTIVE_CELL2_SCALE
     - RO
     - as the shadows
     - the active set, in the order of 0x10 to 0x18.
       During the neighbor hold after a front-end reset, ACTIVE_NEIGHBORS
       keeps the active value. The hold acts on the passes only. To end
       it, write and commit the configuration again after the reset. A
       commit pending at the reset becomes active with its registers but
       leaves the neighbors disabled, and a commit made while it is
       pending is ignored, so wait until COMMIT_PENDING clears.

STATUS bits 1 to 12 are sticky. They are set by the event named and cleared
by writing 1 to them.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - COMMIT_PENDING
     - a commit waits for the processing slot start (read only)
   * - 1
     - NO_TAPS
     - a window was sent as zeros because no valid tap set was active
   * - 2
     - STALE_TAPS
     - a processing slot start found no new valid set and kept the old one
   * - 3
     - TAP_SET_ERROR
     - a set ended on a word other than word 79
   * - 4
     - WINDOW_DROPPED
     - a window was dropped
   * - 5
     - WINDOW_ABORTED
     - a window was aborted
   * - 6
     - MARKER_MISSING
     - a slot ended without a slot marker
   * - 7
     - MARKER_MISPLACED
     - a slot marker arrived before the slot had ended
   * - 8
     - RIGHT_SPAN_MISSING
     - a pass read zeros for chips of an abandoned window
   * - 9
     - COMMIT_IGNORED
     - a commit arrived while another was pending
   * - 10
     - SAMPLE_OVERFLOW
     - the sample FIFO was full, so ``s_axis_tready`` was low outside reset
       (never at the nominal rate)
   * - 11
     - SUBTRACT_SATURATED
     - the subtractor limited a value of a word that it wrote back (see
       *Subtraction saturation*)
   * - 12
     - OUTPUT_STALLED
     - ``m_axis_tvalid`` was high and ``m_axis_tready`` low in a core cycle
       (see *Output stall*; made in metal, so the base layers read zero)


Subtraction saturation
~~~~~~~~~~~~~~~~~~~~~~

A reconvolution pass RC(*c*) writes each chip of its span back to the
serving buffer as one word, which holds both samples of the chip, I and Q
each. For each of the four values the subtractor forms the difference given
in the specification (*Reconvolution and subtraction*), and sat16 limits it
when it lies outside [-32768, 32767]. A CELLn_SCALE set too high makes
regeneration over-cancel, so the differences reach the limits. A word
counts as saturated when at least one of its four values was limited. A
limited value and an exact -32768 or 32767 look the same in the buffer, so
only these two registers show the difference.

Each saturated word that the subtractor writes back sets
STATUS.SUBTRACT_SATURATED and increases SATURATED.COUNT by one, in the core
cycle after the write-back. These rules decide which words count:

* Every write-back counts, also one whose chip lies in a window that has been
  abandoned. The buffers keep the chips of that window that the sample
  writer had already written, and discard a write-back to any other chip
  of it while they set STATUS.RIGHT_SPAN_MISSING.
* An aborted window's passes stop at the abort. The words written back up to
  and including the cycle of the abort count. A word that the subtractor
  holds but has not yet written back in that cycle is dropped, so it is
  neither written nor counted.
* A dropped window never starts, so it writes nothing back and counts
  nothing.
* EQ passes and the final pass write nothing back and never count.

SATURATED.COUNT stops at 65,535. Further saturated words still set the status
bit. Writes to SATURATED are ignored and return DONE. Only ``rst_n`` clears
the bit and the count, to zero. ``fe_rst_n`` and ``ring_rst_n`` leave both
unchanged. A write of 1 to STATUS bit 11 in the same core cycle as a
saturated word leaves the bit set, as for every status bit, and the count
increases as usual.

Release 1.0 lacks both. There STATUS bit 11 reads as zero and ignores
writes, and address 0x05 is unlisted, so it reads as zero.


Output stall
~~~~~~~~~~~~

The window latency of the specification holds only while the despreader
accepts every chip. STATUS bit 12 (OUTPUT_STALLED) tells the firmware that
it did not. A core cycle stalls when ``m_axis_tvalid`` is high and
``m_axis_tready`` is low at the rising ``clk`` edge that ends it. The stall
is first registered next to the chip output and reaches the status bit one
cycle later, so the bit follows the stalls with a latency of two core
cycles:

* A stall in core cycle *N* sets the bit, and a read performed in cycle
  *N* + 2 or later returns it set.
* A write of 1 to bit 12 performed in cycle *M* clears the stalls of cycles
  *M* - 2 and earlier. A stall in cycle *M* - 1 or *M* leaves the bit set,
  so a write of 1 in a cycle that stalls never clears a stall, as for every
  status bit.
* A write of 0 to bit 12 changes nothing.

Only ``rst_n`` clears the bit, to zero, together with the register next to
the chip output. ``fe_rst_n`` and ``ring_rst_n`` leave both unchanged.
``m_axis_tvalid`` is low while ``rst_n`` is asserted and after its release
until the first chip, so no stall can occur in that time. With
``m_axis_tready`` held high the bit stays zero.

The bit is made in metal on the spare cells of the base layers. A block
built from the base layers alone (releases 2.2, 2.4 and 2.6, and every
release before 2.2) lacks it, and there STATUS bit 12 reads as zero and ignores
writes.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource or event
     - Requests
     - Outcome
   * - serving buffer port
     - pass read or write, sample writer
     - the pass wins; the writer waits, its samples held in the FIFO
   * - chip of window *k*\ +1
     - pass access before the writer has written it
     - the pass waits; if the window is abandoned first, zeros (see the
       specification)
   * - R port
     - regeneration write, reconvolution read
     - the read wins; the write waits
   * - tap banks
     - link write, pass tap load
     - never the same bank: the link writes only the inactive bank
   * - inactive tap bank
     - link word, processing slot start in the same cycle
     - the slot start acts first; a word 79 that completes a set in that
       cycle makes the bank valid for the next slot start
   * - pending set
     - commit, processing slot start in the same cycle
     - the slot start acts first; the commit takes effect at the next one
   * - STATUS bit
     - write of 1, event in the same cycle
     - the event wins; for bit 12 a stall in the cycle before the write
       wins too (see *Output stall*)
   * - SATURATED
     - saturated word, core reset
     - the reset wins; the count restarts at zero
   * - ring access
     - any register, core reset
     - DONE if the core acknowledged it before the reset, else ERROR; an
       access performed but not yet acknowledged ends with ERROR, and the
       reset undoes it.
       An access whose byte 7 arrives at least six ``clk`` cycles after
       ``rst_n`` is released, with no core reset before its byte 7 leaves,
       ends with DONE. One whose byte 7 arrives and leaves while the core is
       in reset ends with ERROR. Between these, either outcome may occur.
   * - sample stream
     - front-end reset, samples accepted before it
     - samples that the FIFO still holds when its read side is cleared, at
       the second or third ``clk`` edge after ``fe_rst_n`` falls, are lost
       with the window being written. Whether the last samples accepted
       before the reset are among them is not specified at the ports, so a
       window that they complete is either processed or abandoned. Its chips
       are never corrupted.
   * - neighbor hold
     - front-end reset, start of a complete window
     - a window that starts in the first five ``clk`` cycles after
       ``fe_rst_n`` falls runs with or without the neighbors; one that
       starts earlier runs with them, and one that starts later without
       them
   * - neighbor hold
     - front-end reset, commit
     - a commit performed in a core cycle that ends at one of the first
       four rising ``clk`` edges after ``fe_rst_n`` falls counts as written
       before the reset and does not end the hold; one in the cycle that
       ends at the fifth edge may count either way, and one performed
       later counts as written after the reset


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect in its own domain
     - What the other domains see
   * - ``rst_n``
     - 100 ns (three ``fe_clk`` cycles)
     - everything in the core domain, including the read side of the sample
       FIFO
     - ``s_axis_tready`` low from assertion until the fourth or fifth
       ``fe_clk`` edge after release (see below); ring accesses end with
       ERROR; the write side of the sample FIFO is emptied
   * - ``fe_rst_n``
     - 100 ns (three ``fe_clk`` cycles)
     - the write side of the sample FIFO
     - the read side of the FIFO is emptied, the window being written is
       abandoned, and processing of complete windows goes on
   * - ``ring_rst_n``
     - 150 ns (three ``ring_clk`` cycles)
     - the ring node: frames inside it are lost and ``ring_out_valid`` is low
     - nothing; an access already handed to the core completes there

Each reset is asserted asynchronously. After its release, ports of the reset
domain accept transfers again at the fourth rising edge of their own clock,
where the first edge that samples the release counts as the first, or one
edge later if the release falls within the setup time of the reset
synchronizer. This holds for ``taps_ready`` after ``rst_n`` and for
``s_axis_tready`` after the later release of ``rst_n`` and ``fe_rst_n``. The
ring node forwards bytes that arrive from the fourth ``ring_clk`` cycle after
``ring_rst_n`` is released.

A front-end reset that begins after a release of at most three rising
``clk`` edges, counted as in the specification under *Resets* (at the ports,
two or fewer always merge and three or four may), is merged with
the reset before it and gives no neighbor hold of its own. A commit
written after the first reset began then ends the hold. After a release of
four edges or more the neighbors stay disabled until a commit written after
the second reset becomes active.


Test
----

With ``test_mode`` high the reset synchronizers are bypassed, so the reset
ports reach the flops directly. With ``scan_en`` high the scan flops shift
and the SRAMs are disabled. Chains 0 to 5 are clocked by ``clk``, chain 6 by
``fe_clk`` and chain 7 by ``ring_clk``; each holds at most 2,000 flops. The
clock gates pass the clock while ``scan_en`` is high.
