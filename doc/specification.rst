ROCKPOOL-NCIC specification
===========================

ROCKPOOL-NCIC removes the signal of up to two neighbor WCDMA cells from the
serving-cell sample stream of the handset modem. It sits between the cell
searcher and the HS-DSCH despreader. For each neighbor it equalizes and
despreads the cell, rebuilds its common and data channels from the soft
symbols, passes them through that cell's channel and subtracts the result from
the serving-cell samples. A final equalization pass then sends the cleaned
serving-cell chips to the despreader. The block is called ``ncic``, runs at
120 MHz in IHP SG13G2 and holds seven single-port SRAMs.

The ports, the register ring and the register map are described in the
Interface document. This document describes what the block computes and when.


Normal operation
----------------

Samples arrive at two per chip (7.68 MS/s) on ``s_axis``. The sample that
carries ``s_axis_tuser`` is the first sample of a slot of 2,560 chips. A slot holds five windows of
512 chips (1,024 samples), numbered 0 to 4 in the slot. A window lasts
16,000 core cycles at the nominal sample rate.

When the last sample of window *k* has been written, the block processes
window *k* with up to five passes, one at a time:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cell
     - Work
   * - EQ(1)
     - strongest neighbor
     - equalize the cell's range, store the chips in E, estimate its CPICH
   * - RC(1)
     - strongest neighbor
     - despread E, regenerate into R, reconvolve R with the channel and
       subtract it from the serving samples
   * - EQ(2), RC(2)
     - second neighbor
     - the same
   * - EQ(0)
     - serving cell
     - equalize the cleaned serving window and send it on ``m_axis``

The register NEIGHBORS enables zero, one or two neighbors. A disabled neighbor
has no passes. After a front-end reset the neighbors stay disabled until a
commit written after the reset becomes active, because the configured frame
positions refer to the slot numbering from before the reset. A commit pending
at the reset still becomes active at the next processing slot start, with
its registers, but leaves the neighbors disabled. The passes of one window
always use one tap set and one configuration, both fixed at the processing
slot start (see below).

Chip and sample indices
~~~~~~~~~~~~~~~~~~~~~~~

Within the processing of window *k*, chips are indexed relative to the first
chip of window *k*: chip *n* is held in the buffer of window *k* for
0 <= *n* < 512, in the buffer of window *k*+1 for 512 <= *n* < 1024, and in
the buffer of window *k*-1 for *n* < 0. Sample 2*n* is the first (earlier)
sample of chip *n* and sample 2*n*+1 the second.

Ranges and leads
~~~~~~~~~~~~~~~~

A neighbor's SF16 symbols are not aligned to the serving window. Each
neighbor *c* works on the chip range [*L_c*, *L_c* + 512) of every window,
where the lead *L_c* places a symbol boundary of that cell at the range start:

* *L_1* = 23 + ((-*P_1* - 23) mod 16), so 23 <= *L_1* <= 38
* *L_2* = 4 + ((-*P_2* - 4) mod 16), so 4 <= *L_2* <= 19

*P_c* is the cell's configured frame position (register CELLn_POSITION). The
leads do not depend on each other or on the neighbor count, so a change of
one neighbor never moves the range of the other. Window *k*+1 starts each
range where window *k* ended, so every chip of every neighbor is regenerated
exactly once while its position is unchanged. A commit that changes *P_c*
starts that cell's ranges afresh: up to 15 chips at the seam are then
regenerated twice or not at all, which is correct when the commit replaces
the cell with another one.

The equalizer of output chip *n* reads samples 2*n* - 6 to 2*n* + 9, that is
chips *n* - 3 to *n* + 4. Its reach beyond the output chip is D = 4 chips. The
channel is causal and 8 chips long, so the regeneration of chip *m* changes
chips *m* to *m* + 7. A pass therefore reads only samples from which every
earlier cell has been removed:

* EQ(2) reads up to chip 512 + *L_2* + 3 <= 512 + 22, and RC(1) has removed
  cell 1 from every chip below 512 + *L_1* >= 512 + 23.
* EQ(0) reads chips -3 to 515, and both neighbors are removed below chip
  512 + *L_2* >= 516.

EQ(1) reads up to chip 512 + *L_1* + 3, that is chips 0 to 41 of window
*k*+1 at most. RC(*c*) writes chips [*L_c*, *L_c* + 519), which ends at chip
44 of window *k*+1 at most.

Reads ahead of the samples
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass accesses a chip of window *k*+1 only after both its samples have been
written. When a pass needs a chip that has not arrived, it waits. If window
*k*+1 is abandoned before that chip arrives (a misplaced slot marker, a
front-end reset, see below), the wait ends: missing chips read as zero, writes
to them are discarded, and status bit RIGHT_SPAN_MISSING is set. If the
stream simply stops, the window waits until it resumes or is reset. A chip of
a buffer that has not been written since the core reset also reads as zero, so
the first window after a reset never reads an undefined word.

EQ(0) reads chips -3 to -1 from the buffer of window *k*-1 only if that
window was complete and directly precedes window *k* in the stream, with no
reset or realignment between them. Otherwise they read as zero.

Processing slot start and configuration
---------------------------------------

The processing slot start is the moment the block begins processing window 0
of a slot. It also occurs when that window is dropped or sent as zeros. Taps,
configuration and scrambling positions change only there, so all passes of a
window use one set. The marker on ``s_axis_tuser`` is not used for this,
because window 4 of a slot is processed after the next slot's marker has
arrived.

Slot numbers
~~~~~~~~~~~~

The block numbers slots modulo 15 (one radio frame is 15 slots). The first
slot after a reset of the core or front end is slot 0, and each following
slot adds one. Every window carries its slot number and window index. The
number of the slot being processed is readable in register SLOT.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Register writes over the ring change shadow registers. Writing 1 to
CONTROL.COMMIT copies all shadows at once into a pending set and sets
STATUS.COMMIT_PENDING. The pending set becomes active at the next processing
slot start, and COMMIT_PENDING then clears. SLOT.COMMIT_SLOT records the slot
number at which the last pending set became active, so you can tell exactly
which slot used it. While a commit is pending, shadow writes are accepted but
a further COMMIT is ignored and sets STATUS.COMMIT_IGNORED. A commit in the
same cycle as a processing slot start becomes active at the following one.

Scrambling code positions
~~~~~~~~~~~~~~~~~~~~~~~~~

The scrambling code of neighbor *c* is the downlink code number CELLn_CODE
(0 to 8191) of 3GPP TS 25.213, section 5.2.2. Its I and Q sequences are
mapped 0 to +1 and 1 to -1, giving the complex chip value
*s*(*i*) = *I*(*i*) + j *Q*(*i*) with *i* the chip index in the cell's radio
frame (0 to 38,399). CELLn_POSITION (*P_c*, 0 to 38,399; larger values are
reduced by 38,400) is the cell's frame chip index at the first chip of slot
number 0. In window *w* of slot *s*, the range of cell *c* therefore starts at
frame chip

*T* = (*P_c* + 2560 *s* + 512 *w* + *L_c*) mod 38,400

which is a multiple of 16. Before each window's passes, each enabled
neighbor's code generator is positioned at *T* from the configuration of that
window. The positioning takes at most 400 core cycles and is counted in the
window's processing time. No cell is ever skipped for a late positioning. Because
*T* follows from the slot number of the window that uses it, a commit that
takes effect one slot later than software intended still gives the right code
phase.

Tap sets and banks
~~~~~~~~~~~~~~~~~~

A tap set is 80 words on the tap link, in this order:

.. list-table::
   :header-rows: 1

   * - Words
     - Taps
   * - 0 to 15
     - serving-cell equalizer *w_0*\ [0..15]
   * - 16 to 31
     - neighbor 1 equalizer *w_1*\ [0..15]
   * - 32 to 47
     - neighbor 1 channel *h_1*\ [0..15]
   * - 48 to 63
     - neighbor 2 equalizer *w_2*\ [0..15]
   * - 64 to 79
     - neighbor 2 channel *h_2*\ [0..15]

``taps_last`` marks word 79. The two tap banks alternate: the active bank
serves the passes, and the link writes the other (inactive) one. A bank
becomes valid when word 79 arrives with ``taps_last``. A ``taps_last`` on any
word ends a set, and the next word is word 0 of a new set. A set that ends on
another word is invalid and sets STATUS.TAP_SET_ERROR. After word 79 without
``taps_last`` the set is invalid, TAP_SET_ERROR is set, and the words up to
and including the next ``taps_last`` are accepted and discarded.

After a core reset both banks are invalid and bank 0 is open to the link. At
each processing slot start:

1. If the inactive bank is valid, the banks swap and the new set is active.
   The bank that stopped being active is opened empty to the link.
2. Otherwise the active set is kept and STATUS.STALE_TAPS is set if a valid
   set was active. The inactive bank stays open, and a set in progress goes
   on into it. It becomes active at the next processing slot start after it
   is complete.

``taps_ready`` is high while the inactive bank is open and not yet valid. It
is low while the inactive bank holds a valid set, and while the core is in
reset. A late set is therefore used one slot later, and the link never closes
for good.

Until a valid set is active no pass runs. Each window is then sent as 512 zero
chips with its usual ``m_axis_tlast`` and ``m_axis_tuser``, and STATUS.NO_TAPS
is set.

Windows that fall behind
~~~~~~~~~~~~~~~~~~~~~~~~

The three serving buffers rotate: the sample writer fills the buffer of window
*k*+1 while window *k* is processed with the buffer of window *k*-1 serving the
equalizer's left span. The writer never waits for the passes, apart from
sharing each buffer's single port.

Window *k* uses the buffers of windows *k*-1, *k* and *k*+1. Each window that
receives a chip takes the next buffer in turn, and a window abandoned before
its first whole chip takes none. An abandoned window keeps the chips that it
received until its buffer is taken again, and the window before it reads them
as its right span. An abandoned window that was begun after another abandoned
window, or first after a reset, is read by no window, so the next window takes
its buffer again. The earlier window counts here also when it was abandoned
before its first whole chip and took no buffer, for example by a marker on
its second sample or by a front-end reset before any of its samples. If
window *k* is complete, window *k*+1 is abandoned in this way and window
*k*+2 after some chips, window *k*+3 begins in the buffer of window
*k*+2. Window *k* then reads its right span as zero and sets
RIGHT_SPAN_MISSING, and it keeps its left span until window *k*+4 reaches
chip 509 in the buffer of window *k*-1. A window loses what it still reads in
two cases:

* The writer begins a window in the buffer of a complete window, which loses
  its chips.
* The writer reaches chip 509 in the buffer that holds the left span of a
  window *k* (chips 509 to 511 of the complete window that it continues), and
  window *k* loses its left span.

In the cycle a window loses its chips or its left span:

* If it has not started, it is dropped: none of its chips are sent,
  STATUS.WINDOW_DROPPED is set and DROPPED.COUNT increases by one. A dropped
  window 0 still makes a processing slot start.
* If it has started but has not issued its last chip to the output FIFO, it
  is aborted. Its passes stop, its chips not yet issued are sent as zeros (the
  last with ``m_axis_tlast``), STATUS.WINDOW_ABORTED is set and
  DROPPED.ABORTED increases by one.

A window that would start in that same cycle counts as not started, and a
window that is already aborted is not aborted again. Every window that is
sent is therefore 512 chips long with ``m_axis_tlast`` on the last, and a
dropped window sends nothing. An abandoned window is never processed and
counts as neither dropped nor aborted.

The output FIFO holds 16 chips. The final pass stops when the FIFO cannot
take its next chip. At 3 and 5 lanes it stops with 15 chips in the FIFO,
because the last MACs of one chip share a cycle with the first MACs of the
next, and at 4 lanes with 16. This decides how many real chips an aborted
window keeps.

The earliest loss for window *k* comes when a realignment abandons window
*k*+1 after its first chip. The window that follows then takes the buffer of
window *k*-1 and reaches chip 509 there at least 1,022 sample periods after
the last sample of window *k*, which is 15,969 core cycles at the nominal
rate. That is above the measured window latency (Latency margin), so without
backpressure and at the nominal sample rate no window is dropped or aborted.


Arithmetic
----------

All values are two's complement integers. *x* >>> *s* is an arithmetic shift
right (rounding towards minus infinity). sat16 limits a value to
[-32768, 32767]. Complex products are exact: (a + jb)(c + jd) = (ac - bd) +
j(ad + bc). Every formula below is exact at the widths given.

Samples
~~~~~~~

A 12-bit input sample *u* is stored as *x* = *u* * 8, a 16-bit value, for I
and Q alike.

Equalizer
~~~~~~~~~

For cell *c* and output chip *n*:

*e*\ [*n*] = sat16((sum over *t* = 0..15 of *w_c*\ [*t*] *x*\ [2*n* - 6 + *t*] + 8192) >>> 14)

for I and Q separately after the complex sum. EQ(*c*) writes *e*\ [*n*] for
*n* in [*L_c*, *L_c* + 512) to E at address *n* - *L_c*. EQ(0) sends *e*\ [*n*]
for *n* in [0, 512) to ``m_axis``.

Descrambling and the CPICH estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For chip *n* of the range, with code chip *s* = *s*\ (*T* + *n* - *L_c*):

*d*\ [*n*] = *e*\ [*n*] conj(*s*)

which needs 18 bits. The CPICH estimate *A* is taken over the first
256-chip symbol of the cell's frame that lies wholly in the range. That
symbol starts *j_0* = (256 - (*T* mod 256)) mod 256 chips into the range
(0 <= *j_0* <= 240), and

*A* = (sum over *j* = *j_0*..*j_0* + 255 of *d*\ [*L_c* + *j*] + 128) >>> 8

Over an aligned 256-chip symbol the P-CCPCH (C256,1) sums to zero, so *A*
holds only the CPICH.

Despreading
~~~~~~~~~~~

The range holds 32 symbols of 16 chips. For symbol *m* and code *k*
(OVSF code C16,k, 0 <= *k* < 16):

*s_k* = sum over *i* = 0..15 of *d*\ [*L_c* + 16 *m* + *i*] *C*\ [*k*][*i*]

with *C*\ [*k*][*i*] = (-1) to the power popcount(bitrev4(*k*) AND *i*), the
OVSF code C16,k. *s_k* needs 22 bits.

Regeneration
~~~~~~~~~~~~

With the cell's code mask *M* (CELLn_MASK, bit *k* for code *k*) and scale
*g* (CELLn_SCALE, unsigned, 128 means 1.0):

* *b_0* = *g* (*s_0* - 16 *A*) + 2048 *A* if *M*\ [0] is set, else
  2048 *A*
* *b_k* = *g* *s_k* if *M*\ [*k*] is set, else 0, for *k* = 1..15

Code 0 carries the CPICH as well as the other common channels, so the CPICH
is regenerated once at full strength (16 *A*, times 128 for the scale), and
mask bit 0 covers only the other channels of code 0. The respread and
rescrambled chip is

*v*\ [*i*] = (sum over *k* of *b_k* *C*\ [*k*][*i*]) *s*

*r*\ [*L_c* + 16 *m* + *i*] = sat16((*v*\ [*i*] + 2048) >>> 12)

with *s* the code chip of that chip. *b_k* needs 32 bits, the sum over *k*
36 and *v* 37. RC(*c*) writes *r* to R at address
*n* - *L_c*. With *g* = 128, all codes in the mask and an ideal channel, *r*
equals *e*. The mask should list only the codes the neighbor uses and *g*
should weight them below 1.0: regenerating every code at full scale
rebuilds the whole equalizer output, the serving cell's share included. For
that reason CELLn_SCALE resets to 0, which regenerates the CPICH alone.

Reconvolution and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample *q* of chips [*L_c*, *L_c* + 519):

*y*\ [*q*] = sum of *h_c*\ [*t*] *r*\ [(*q* - *t*) / 2] over *t* = 0..15 with
*q* - *t* even and (*q* - *t*) / 2 in [*L_c*, *L_c* + 512)

*x*\ [*q*] becomes sat16(*x*\ [*q*] - ((*y*\ [*q*] + 8192) >>> 14))

for I and Q separately. The first and last seven chips of the span take only
part of the sum, and the rest comes from the neighboring windows' passes.
Each pass rounds and saturates its own part, so a sample at a seam is rounded
twice.

A word written back with at least one value limited by sat16 sets
STATUS.SUBTRACT_SATURATED and increases the SATURATED count. The Interface
document gives the exact rule (*Subtraction saturation*). Release 1.0 lacks
both registers.

STATUS bit 12 (OUTPUT_STALLED) is set by a core cycle in which
``m_axis_tvalid`` is high and ``m_axis_tready`` low. The window latency
above holds only without such cycles. The stall is registered next to the
chip output and then ORed into the sticky bit, so the bit follows a stall by
two core cycles. Both registers are clocked in every cycle, because the
change is made in metal on the spare cells of the base layers (Spare cells),
whose registers sit on the clock tree ungated. The Interface document gives the exact rule
(*Output stall*).

Output chips
~~~~~~~~~~~~

``m_axis_tdata`` carries *e_0*\ [*n*] from EQ(0), I in [15:0] and Q in
[31:16]. ``m_axis_tlast`` marks chip 511 and ``m_axis_tuser`` chip 0 of
window 0 of a slot.


Cycle budget
------------

The five passes take 41,184 complex MACs a window (3 x 8,192 + 2 x 8,304).
The LANES MAC lanes follow one flat schedule over a pass (MAC index =
cycle x LANES + lane), so a pass takes ceil(MACs / LANES) cycles plus its
fill and drain.

.. list-table::
   :header-rows: 1

   * - LANES
     - MAC cycles
     - Bound
     - Left for five fills, seeks and the crossing
   * - 3
     - 13,729
     - 15,999
     - 2,270
   * - 4
     - 10,296
     - 12,000
     - 1,704
   * - 5
     - 8,239
     - 15,999
     - 7,760

Latency is counted in core cycles from the ``s_axis`` handshake of a window's
last sample to the ``m_axis`` handshake of that window's last chip, with
``m_axis_tready`` held high and two neighbors enabled. EQ(1) starts as soon as
the window's last chip is written and, at every lane count, reaches chips of
window *k*+1 later than they arrive at the nominal rate. A pass starts only
after the previous pass's last write has reached its SRAM.


Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer. ``test_mode`` bypasses the
synchronizers. The minimum length of each reset is given in the Interface
document, together with what the other domains see.

* ``rst_n`` resets the whole core domain: serving buffers read as zero, no
  tap bank is valid, the registers take their reset values, the slot number
  restarts at 0 with the next slot marker, and the sample FIFO is emptied on
  both sides.
* ``fe_rst_n`` empties the sample FIFO on both sides. The window being
  written is abandoned, also before its first whole chip. If no sample of
  the next window has arrived yet, that empty window is abandoned, so the
  last complete window reads its right span as zero. The stream is unaligned
  until the next slot marker, whose slot becomes slot 0. Windows already
  complete are processed as usual, but one that starts only after the reset,
  because backpressure held up the window before it, is processed without
  neighbors, like every window that starts while the neighbors are held
  disabled. The neighbors stay disabled until a commit written after the
  reset becomes active.
* ``ring_rst_n`` resets only the ring node. Configuration is kept.

The write side of the sample FIFO is in reset while ``rst_n`` or
``fe_rst_n`` is low. Its read side, in the core domain, is reset by
``rst_n`` alone and is held clear while ``fe_rst_n`` is low, which it learns
through a two-stage synchronizer on ``clk`` that ``test_mode`` does not
bypass. The write pointer, which the reset clears in one step, reaches the
read side through three stages, one more than the reset, so the read side is
held clear before it can see the step. A front-end reset therefore changes no
core register between ``clk`` edges. A front-end reset that begins soon after the FIFO leaves a reset is
merged with that reset when the release between them spans at most three
rising edges of ``clk``, counting only the edges that find both ``rst_n``
and ``fe_rst_n`` high. The edges are counted where the synchronizers take
the release and the fall, and each can take its input one edge later than
the ports show it. At the ports a release of two edges or fewer is therefore
merged, one of five or more is not, and one of three or four may go either
way. The second reset then keeps the FIFO in reset and
``s_axis_tready`` low for its length, but gives no stream break or neighbor
hold of its own. After a release of four edges or more it acts as a
front-end reset on its own. The two cases differ at the ports only when a
commit is written between the start of the first reset and that of the
second. After a merged pair the neighbors run with a commit written after
the first reset began, and after two separate resets they stay disabled
until a commit written after the second reset becomes active. A core reset
is never merged with the reset before it.


Slot markers
------------

The first marker after a reset aligns the stream. Samples before it are
discarded. After that the block expects a marker on every 5,121st sample,
that is one every 5,120 samples.

* When a slot's 5,120 samples have arrived and the next sample has no marker,
  the block starts the next slot on its own count and sets
  STATUS.MARKER_MISSING.
* A marker on sample *p* of a slot (0 < *p* < 5,120, counted from 0 at the
  slot's first sample) sets STATUS.MARKER_MISPLACED and starts a new slot
  with that sample. If *p* >= 5,104, the slot's last window is completed
  with zero samples in place of the missing ones. The padded window reads
  the new slot's first chips as its right span, and window 0 of the new slot
  reads its left span as zero. Otherwise the window being written is
  abandoned, even if it holds a single sample. A marker on the first sample
  of a window (*p* a multiple of 1,024, below 5,104) abandons no window: the
  window before it reads the new slot's first chips as its right span, and
  the new window's left span reads as zero, as after any realignment. The
  new slot's number is the current one plus one if *p* >= 2,560, and the
  current one if *p* < 2,560, so a marker that moves by a few samples keeps
  the slot numbering, and with it the code positions.


Floorplan and clocking
----------------------

The outline is fixed. It was derived once, from the netlist frozen with the
RTL (commit 3aaa1bc, three lanes): 810,244 um2 of standard cells plus the
796,108 um2 of the seven macros, divided by the starting utilization of 0.52,
1.6 times as wide as it is tall, in whole rows (3.78 um) and sites (0.48 um).
That gives a core of 2,225.76 x 1,391.04 um (3,096,121 um2). The die adds
21 sites (10.08 um) at the west and east and three rows (11.34 um) at the
south and north: 2,245.92 x 1,413.72 um, or 3,175,100 um2, within the
specification's die area of at most 3,180,000 um2. A later netlist has to fit
inside this outline; its starting utilization is reported at the floorplan.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Faces
   * - north edge
     - tap bank 0, gap for ``taps_*``, ``clk`` and ``rst_n``, tap bank 1
     - R0, pins down
     - the upper band
   * - middle
     - serving buffer 2, clock trunk gap, E and R abutted
     - serving 2 R0, E and R MX
     - serving 2 the datapath band, E and R the upper band
   * - south edge
     - serving buffers 0 and 1 abutted
     - MX, pins up
     - the datapath band

Every macro pin lies on one long edge, so each macro faces the logic that
uses it and none is turned by 90 degrees. Abutted macros stand eight sites
(3.84 um) apart, because the SRAMs' NWell, buried n-layer and edge Metal1
reach their outlines and would otherwise break the kit's well and Metal1
spacing rules. No wire runs in that gap. The serving buffers line both long
edges of the datapath band, with the MAC array, the subtractor and the
capture registers between them. The upper band holds the ring node, the
registers, the tap store, the scrambler, the despreader and the regenerator.
The middle-row gap (431 um, centred on the core's vertical centre line)
carries the clock trunk and the vertical traffic between the bands, since the
macros block Metal1 to Metal4. Samples, ring and test ports are on the west
edge, taps and the core clock on the north edge, chips on the east edge.

The core clock enters at the middle of the north edge and runs down the
middle-row gap to the centre of the core, about 700 um, then to the
quadrants and leaf clusters of at most eight sinks. Insertion delay is
limited to 2.7 ns and skew to 0.6 ns at the slow corner, counted over every
register and macro clock pin of ``clk``. ``fe_clk`` and ``ring_clk`` feed small
trees near the west edge.

The SRAMs ask for about 1.0 ns of hold on their inputs at the slow corner.
Each SRAM clock pin is therefore hung on the tree ahead of the registers,
up to about 0.5 ns before the latest register, which takes the place of
most delay cells on the SRAM inputs and stays within the skew limit. The
SRAMs' setup had several nanoseconds to spare, and their read paths gain
what the inputs give up.

Clock gating
~~~~~~~~~~~~

Registers that load seldom, or that share one load enable over many bits,
sit behind clock gates. Every gate is an ``ncic_clock_gate``, the wrapper of
the kit's ``sg13g2_slgcp_1``, and takes its enable from the load condition
that the RTL already has. There is a single level of gating: no gate is
clocked by another gate's output, so a gated register sees one gate more
than a plain one and the core clock stays within the 2.7 ns insertion
limit. The gates are sinks of the balanced tree like the registers, and the
tree builder balances each gated branch against the free ones. In the
layout a gate's clock pin is reached 0.4 to 0.8 ns ahead of its registers
at the slow corner.

The block holds 146 gates: 128 on ``clk``, 16 on ``fe_clk`` (the words of
the sample FIFO) and 2 on ``ring_clk`` (the ring node). Most of those on
``clk`` serve the datapath pipelines, the queue words and the SRAM input
registers. Those below hold configuration, status and the state that a
pass or a window sets once, or replace the hold path of a register group
that loads on an enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gate opens on
   * - registers
     - shadow set, one gate for each field
     - a write to that field's shadow address
   * - registers
     - pending set
     - a commit that is accepted
   * - registers
     - active set and the commit slot
     - the processing slot start that activates a pending set
   * - registers
     - STATUS and the three counts
     - an access or any status event
   * - registers
     - the read value of an access
     - the access being performed
   * - sequencer
     - leads, target sums and targets
     - the CONFIG, TARGET and SEEK states, one gate each
   * - sequencer
     - pass settings (MAC units, reconvolution flag, first subtracted chip,
       replay cell)
     - the start of a pass
   * - MAC array
     - each word of the tap ring
     - a tap load into that word, or a MAC issue while no taps load
   * - MAC array
     - lane operand selects
     - flush, pass start or a MAC issue
   * - MAC array
     - accumulators
     - flush or a valid lane sum
   * - MAC array
     - second lane sums
     - a valid product that closes an output
   * - sample input
     - sample word, first sample of a chip, chip samples with their index,
       window and slot
     - a FIFO read, the first sample of a chip, a complete chip
   * - window buffers
     - tag, slot, index and continuity flag of each buffer
     - the window that begins in that buffer
   * - window buffers
     - write data of each buffer's SRAM request
     - a write of a pass or of the sample writer to that buffer
   * - sequencer
     - equalized and regenerated write data
     - a write of an equalized chip, or of a regenerated chip that the feed
       does not claim
   * - window buffers
     - chip count of each buffer
     - a chip in the skid register that the buffer can take
   * - scrambler
     - work registers of the seek engine
     - a seek that starts or runs
   * - despreader
     - CPICH sums
     - a CPICH clear or a CPICH chip
   * - tap store
     - bank addresses
     - a link word that can complete a pair, or a tap load
   * - chip output
     - output data
     - a stored chip

The enables are timed to the clock pin of the gate, which the tree reaches
ahead of the registers, so each of the gates above comes from registers of
its own clock through a few gates. The enables of the register sets also
decode the access address, which the ring node holds steady while the
request is up. Where a load follows ``m_axis_tready`` or ``taps_valid``,
the gate opens on the registered part of the condition and the register
keeps its own enable. Older gates do take ports: the tap store's even-word
and write gates follow ``taps_valid`` within its 3.3 ns input budget, and
the sample FIFO's word gates follow ``s_axis_tvalid`` on ``fe_clk``.

With ``scan_en`` high every gate passes the clock, so the gated registers
shift with the rest of their chain. Scan stitching traces each register's
clock through its gate to the clock port.

A gate in front of registers with an asynchronous reset also opens while
the core reset is asserted. The registers still take their reset values at
once when ``rst_n`` falls, and a simulation that starts with the reset
already low, and so sees no falling edge, clocks the reset values in by the
second ``clk`` edge. From the first cycle after the release each gate
follows its load condition alone, so the registers load in exactly the
cycles in which they loaded without the gate.

Spare cells
~~~~~~~~~~~

The base layers carry groups of spare cells, so that a later functional
change can be made in metal and vias alone. Each group stands among the
logic with its inputs tied and its outputs open. A change connects the
cells that it needs with new wires and leaves every placed cell where it is.

The group is sized for the changes that a block of this kind most often
needs after its first silicon. Each can arise in any clock domain that has
registers (``clk``, ``fe_clk`` and ``ring_clk``). The table gives the spares
on each path of a change, since the reach below is set by the longest path.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares on each path
     - Spares in all
   * - a status bit, set by an event, cleared by an access and read on the
       register ring
     - set or hold: an ``a21oi`` and an inverter; read: two ``nand2`` and an
       inverter merge the bit into its read data bit
     - 1 register, 1 ``a21oi``, 2 ``nand2``, 3 inverters (one turns the clear)
   * - a gated or inverted enable, a clock gate's enable included
     - a ``nand2`` and an inverter, a ``nor2``, or an inverter
     - 1 or 2 gates
   * - a changed reset value
     - an inverter ahead of the register's data and one behind its output
     - 2 inverters a bit
   * - a one-bit fix in a control path
     - an added condition (``o21ai``, ``nand2`` or ``nor2``), a changed select
       (``mux2``) or a polarity that follows a signal (``xor2``)
     - 1 or 2 gates
   * - a fix that moves a pulse by one cycle
     - a register and up to two gates
     - 1 register, 2 gates

One group serves the largest of these, a status bit, together with a gated
enable (with a ``nor2``) or a one-bit fix, or one bit of a changed reset
value together with a one-bit fix. A second
change that needs a register in the same place takes the next group. The
mix is:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_sdfrbpq_1`` (scan register with reset)
     - 1
     - 63.50
   * - ``sg13g2_inv_1``
     - 3
     - 16.33
   * - ``sg13g2_nand2_1``
     - 2
     - 14.52
   * - ``sg13g2_nor2_1``
     - 2
     - 14.52
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.07
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - ``sg13g2_xor2_1``
     - 1
     - 14.52
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - group
     - 12
     - 159.7

Its 23 tied-low pins and one tied-high pin share the block's tie cells
under the usual rule of at most eight pins within 30 um.

Reach
  A change is made on the routed block, whose paths the clock tree
  checkpoint passed with its setup margin in hand (0.85 ns, Physical flow
  guide, Timing margins). The reach is the longest wire, each way between a
  register and a group, for which a detour through the two spares of the
  slowest path above (an ``a21oi`` and an inverter) takes no more than that
  margin at the slow corner, with wires at the placement estimate's
  capacitance and the spares 10 um apart. That gives 410 um (0.846 ns). A
  path through three spares (a ``nand2`` ahead of the same pair) keeps within
  the margin up to 380 um. ``make`` derives both from the library and the
  margin table (``flow/spare_reach.tcl``), and a new margin table moves the
  reach with it. The margin table is in turn calibrated on layouts that
  carry the spares, so the two were settled together (Checkpoint margins
  run record).

.. list-table::
   :header-rows: 1

   * - Wire each way (um)
     - Two spares (ns)
     - Three spares (ns)
   * - 0
     - 0.171
     - 0.249
   * - 100
     - 0.339
     - 0.432
   * - 200
     - 0.513
     - 0.592
   * - 300
     - 0.676
     - 0.737
   * - 380
     - 0.800
     - 0.848
   * - 410
     - 0.846
     - 0.889

Placement
  The groups of each clock are placed after global placement, so that every
  register of that clock lies within the reach of a group. Their points
  come from a lattice of diamonds of radius 400 um (the reach less 10 um
  for legalization and later moves) at the lattice offset that needs the
  fewest points. Each point moves to the nearest row, registers left out get
  a point of their own, and points that cover no register alone are
  dropped. Since global placement spreads the logic at an even density, the
  groups follow the logic of each region. The flow writes the share of each
  region's cell area and of the groups that serve it (``spare_regions.csv``
  beside the plan). The Spare cells run record gives the counts.

Clocks, resets and scan
  A spare register is clocked from the start, as a sink of its domain's
  tree, with its data tied low, its reset tied inactive and its scan enable
  on ``scan_en``. It is stitched into its domain's chain like any other
  register. A register whose clock is tied would break a chain that passes
  through it, and one left out of the chains would be unscanned once a
  change used it. The clocked register costs clock power instead, which the
  run record gives. After a change, its data pin takes the new logic and its
  output the new loads, and it keeps its clock, its place in the chain and
  its scan enable. If the change needs a reset, the reset pin moves from the
  tie to the reset net of the nearest register of its domain. A reset value
  of 1 is made with the two inverters of the reset value change.

Using them
  Spares are found by name: ``spare_<clock>_<NN>_<kind>_<index>``, for
  example ``spare_clk_07_nand2_1`` or ``spare_fe_clk_01_reg_0``, and the plan
  lists each group's point. A change disconnects the inputs that it uses
  from their tie nets, connects them and the outputs to its nets, and
  reroutes only the nets whose pins changed (incremental global routing,
  the old wires of those nets removed, then detailed routing). It may change
  Metal1 to Metal5 and Via1 to Via4. The base layers (wells, implants,
  Activ, GatPoly and contacts), TopMetal1 with the supply grid, and every
  placed cell stay as they are, and the sign-off of the change holds the
  base layers frozen against this release's layout.

Note for the next base layers
  Release 2.3 used two groups for its status bit (release 2.3 ECO run
  record). The reach served, but for another reason than the plan gives.
  The clock tree checkpoint's setup margin measures how well that checkpoint
  predicts routed slack, not how much slack a changed path has. The paths
  that the change made or lengthened, timed on the sign-off's extraction of
  the release 2.3 layout at the slow corner (``make eco-paths`` in the
  release 2.3 run), are:

  .. list-table::
     :header-rows: 1

     * - Path
       - New wire (um)
       - Predicted (ns)
       - Slack (ns)
     * - ``m_axis_tready`` to the stall register
       - 167
       - 0.54
       - 2.492
     * - stall register to STATUS bit 12
       - 831
       - 0.00
       - 6.227
     * - old read data bit 12 to ``response_word[12]``
       - 145 each way
       - 3.15
       - 3.321 (3.557 before)
     * - ``out_valid_q`` inverted to the chip output registers
       - 392 on the tapped net
       - 5.214
       - 4.693 (5.214 before)
     * - ``m_axis_tready`` to the chip output registers
       - 167 on the tapped net
       - 1.081
       - 0.985 (1.081 before)

  A new path is predicted at the margin less the table's detour for half
  its wire each way, and a lengthened one at its old slack less that
  detour. The table has no term for a tap on an existing net.

  The registers that the change joins had 1.081 ns (the chip output's
  ``m_axis_tready`` paths) to 7.2 ns of slack on release 2.2. With the two
  spares of the table and 1.65 ps per um of wire each way, that slack allows
  550 um at the tightest and over 2,000 um on the register paths, against
  the plan's 410 um. The tap on an existing net cost the most (0.52 ns for
  392 um on a net that an ``inv_1`` drives). For the next base layer set, derive each group's reach from the
  routed slack of the registers around it rather than from the checkpoint
  margin, count a tap's load on the net it joins, and give a group a
  buffer for a long tap. The groups can then be fewer where slack is
  plentiful and nearer where it is not.

  Two placements drew groups and clock branches that the logic did not
  need. The ring node's 180 registers lie around (976, 696) um, about
  1,000 um from their pins on the west edge, and took their own
  ``ring_clk`` group there (``spare_ring_clk_00``). The two registers of
  the sample FIFO's write reset synchronizer, on ``fe_clk``, lie at
  (1,090, 1,230) um beside those of the read side, and the north-edge
  ``fe_clk`` group (``spare_fe_clk_01``) serves only them. They also account
  for part of the 163 ps that the ``fe_clk`` tree grew with the spares. Both should be placed near their pins at the next base
  layer set.

  Releases 2.4 and 2.6 are base layer sets that mend RTL faults alone, and
  keep this plan as it was. On their layouts the routed wiring of other
  nets crosses pins of spare cells on Metal2, and a held wire over a pin
  leaves a metal-only change no via there. On the release 2.6 layout seven
  of the 15 ``clk`` groups could not take STATUS bit 12 for that reason
  (the mapping's report in the release 2.6 run), so release 2.7 took
  ``spare_clk_04`` for the stall, 430 um from its anchor, and
  ``spare_clk_14`` for the bit, 888 um from its anchor, with about 1,580 um
  of new wire between them (STATUS bit 12 in metal, Nets). The next base layers
  should also keep other nets' Metal2 off the spares' pins, for example by
  routing blockages over them with the tie connections made on Metal1.

Stage budget
~~~~~~~~~~~~

A register-to-register path at the slow corner has 8.333 ns, from which come
0.25 ns of setup uncertainty, up to 0.30 ns of local skew, 0.18 ns for a scan
flop in place of a plain one, about 0.27 ns of OCV on the launch and capture
clock paths (5% of 2.7 ns each way), 5% of the data path itself and about
0.6 ns of clock-to-output and setup. That leaves about 6.3 ns of logic and
wire, which is what synthesis is given.

Latency margin
~~~~~~~~~~~~~~

With three lanes the passes take 13,729 MAC cycles. The workload run
measures 14,036 cycles from a window's last sample to its last chip, so
fills, drains, the positioning of neighbor 1's code and the crossings cost
307 cycles, and the margin against 15,999 is 1,963 cycles.
