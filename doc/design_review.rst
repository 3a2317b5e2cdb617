Design review
=============

The plan and the specification were reviewed by working concrete cases
through them. Each row below is a fault that was shown with a failing case,
together with its severity, the fix now in the specification, and the test or
run that covers it. Rows R1 to R7 come from the review of the plan, rows N1 to
N5 from a second review of the plan, rows S1 onwards from the review of
the specification, rows L1 onwards from the layout runs, rows G1 to G3
from the review of the clock gates of release 2.0 against the requirements
(enable timing at the gate's early clock, insertion with one more level,
scan shift, reset of gated registers, the first cycle after reset), and rows
V1 to V6 from the review of the buffer rule, the abandonment rules and the
FIFO's read-side reset of release 2.4, made on the specification and the
requirements alone. That review's report ended with its sixth fault, so
the cases that it found sound are not recorded. Row V7 was found later, by
simulation of release 2.4 with a stalled output.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Taps and configuration switched at the ``s_axis_tuser`` sample.
       Window 4 of a slot is processed after that sample, so EQ(1) used one
       slot's taps and code and the later passes the next slot's.
     - high
     - Taps, configuration and code positions change only at the processing
       slot start. A bank is open to the link only while it is inactive.
     - bench run with a new tap set and scrambling code in every slot,
       compared window by window
   * - R2
     - A cell's range ended where the next cell's equalizer still read
       uncancelled chips. With offsets 0 and 15, EQ(2) equalized 19 chips
       that still held cell 1.
     - high
     - Leads *L_c* place each range so that every chip a later pass reads has
       all earlier cells removed.
     - model assertion on every sample read by EQ(2) and EQ(0); bench runs
       with offsets (0, 15), (15, 0), (0, 0)
   * - R3
     - FHT bin 0 holds 16 times the CPICH plus the other C16,0 channels.
       Mask bit 0 plus a separate CPICH rebuild subtracted the CPICH twice.
     - medium
     - Bin 0 is regenerated as *g* (*s_0* - 16 *A*) + 16 *A* (times 128 for
       the scale); mask bit 0 covers only the other channels.
     - bench run with a neighbor carrying only CPICH and P-CCPCH, scales 1.0
       and 0.5
   * - R4
     - After a reset the first window read SRAM words that were never
       written, and the unknown values spread through the RC tail.
     - high
     - An unwritten buffer reads as zero. No pass runs until a valid tap set
       is active, and such windows are sent as zeros with STATUS.NO_TAPS.
     - bench runs with power-up and mid-traffic resets compared from the
       first window; four-state simulation of the control outputs
   * - R5
     - One shadow stage copied at the slot start could catch half of a
       cell's settings, and software could not tell when a commit took
       effect.
     - medium
     - A commit copies the shadows into a pending set at once.
       COMMIT_PENDING clears and COMMIT_SLOT records the slot when it takes
       effect.
     - bench run with commits just before and after a processing slot start,
       and a second commit while one is pending
   * - R6
     - A stage budget of 7.3 ns left out OCV and local skew and missed
       slow-corner setup by 0.4 to 1.1 ns.
     - medium
     - Stages are cut for about 6.3 ns of logic and wire.
     - placed slow-corner timing of the trial netlist
   * - R7
     - Macro E sat over the core centre where the clock trunk must run,
       adding up to 0.95 ns of imbalance.
     - medium
     - The middle row leaves a gap of at least 150 um on the vertical centre
       line, with E and R abutted east of it.
     - insertion and skew measured on the first clock tree
   * - N1
     - A tap set cut by a slot start left its bank closed, and a bank
       reopened only when it stopped being active, so ``taps_ready`` stayed
       low for good. After reset no bank was ever open.
     - high
     - At reset and at every processing slot start the inactive bank is
       opened empty, swap or not. The rest of an interrupted set is
       accepted and discarded.
     - bench run with a late tap set that recovers at the next slot
   * - N2
     - The code phase had no frame reference, so a commit that arrived just
       after a slot start was used one slot late with a code 2,560 chips
       off, for good.
     - high
     - Slots are numbered modulo 15. The configured frame position is the
       one at the first chip of slot 0, and each window's code position
       follows from its own slot number.
     - bench run with commits around the processing slot start, checked
       through COMMIT_SLOT
   * - N3
     - The CPICH estimate summed a 512-chip range not aligned to 256-chip
       symbols, so up to half of the P-CCPCH amplitude entered it and was
       subtracted as a false pilot.
     - medium
     - The estimate uses the first whole 256-chip symbol of the cell's frame
       in the range.
     - bench run with CPICH and P-CCPCH only, the symbol boundary 128 chips
       into the range
   * - N4
     - With ``s_axis_tvalid`` low for 5,000 cycles, EQ(1) read stale words
       from the buffer of window *k*\ +1 and RC(1) lost its subtraction when
       the real samples overwrote them.
     - high
     - A pass waits for each chip of window *k*\ +1. If that window is
       abandoned first, missing chips read as zero and RIGHT_SPAN_MISSING is
       set.
     - bench run with the input stopped after a window's last sample; bench
       run with a front-end reset. A misplaced marker instead aborts the
       waiting window under row S4, so it does not reach the zeros
   * - N5
     - Leads chained from the last neighbor, so changing neighbor 2 moved
       neighbor 1's range and cancelled 16 chips twice or not at all.
     - medium
     - *L_2* is chosen in [4, 19] and *L_1* in [23, 38], independently and
       also with one neighbor.
     - bench run that replaces neighbor 2 while neighbor 1 stays
   * - S1
     - The plan positioned a changed code after the commit and skipped a cell
       whose positioning was late. A commit shortly before the slot start
       left that neighbor uncancelled for a whole slot, and at one step a
       chip a positioning could take 46,000 cycles.
     - medium
     - Each neighbor's code generator is positioned before every window from
       that window's configuration, in at most 400 cycles. No cell is
       skipped.
     - bench runs with a code that changes every slot and commits around the
       slot start; latency figure of the workload run
   * - S2
     - A second commit while one was pending had no defined outcome.
     - low
     - It is ignored and sets COMMIT_IGNORED.
     - bench run with a second commit while one is pending
   * - S3
     - Under long output backpressure the writer reached a buffer still in
       use, with no rule for what was lost.
     - medium
     - A window that has not started when the writer is two windows ahead is
       dropped; one still in EQ(0) when the writer is three ahead is aborted.
       Both are counted.
     - bench run with output backpressure and overrun
   * - S4
     - The overrun rules covered only a window in EQ(0). With windows arriving
       faster than nominal, or two misplaced markers close together, the
       writer reached a buffer that a window in RC(2) still read, with no
       status.
     - high
     - The rule follows buffer ownership: when the writer begins window *j*,
       window *j*-2 is dropped if not started and aborted otherwise. Window
       numbers count abandoned windows, so the rotation never reuses an
       abandoned buffer.
     - bench run with output backpressure and overrun
   * - S5
     - A marker one sample late first started a slot by count and then
       counted as misplaced, so the slot count ran one ahead and every code
       position was 2,560 chips off. One sample early lost window 4.
     - high
     - A misplaced marker keeps the slot number when it comes in the first
       half of a slot. One in the last 16 samples completes window 4 with
       zeros.
     - bench run with markers one sample early and late
   * - S6
     - Reset values of mask 0xFFFF and scale 1.0 rebuild the whole equalizer
       output, so enabling a neighbor with default settings removed part of
       the serving cell.
     - medium
     - CELLn_SCALE resets to 0, which regenerates the CPICH alone. The
       specification explains how to set mask and scale.
     - bench run of the register reset values
   * - S7
     - An aborted window's chips ran into the next window's without
       ``m_axis_tlast``.
     - medium
     - An aborted window's remaining chips are sent as zeros, so every sent
       window has 512 chips.
     - bench run with output backpressure and overrun
   * - S8
     - After its own reset in the middle of back-to-back frames, the ring
       node could take a data byte for a frame start and execute a write
       meant for another node.
     - medium
     - After reset the node executes nothing until ``ring_in_valid`` has been
       low for a cycle. A command byte with bits 7:1 set is not executed.
     - bench run with a ring reset in mid-traffic
   * - S9
     - A ring request raised before a short core reset was seen high after
       the reset and performed, while the frame reported ERROR.
     - medium
     - The core performs a request only after seeing it low since its reset
       ended.
     - bench runs with a core reset during a ring access, at the minimum
       length
   * - S10
     - A set that the estimator began shortly before each processing slot
       start was cut every slot, so no set ever became valid.
     - medium
     - A set in progress at a slot start without a swap goes on into the open
       bank and is used one slot later.
     - bench run with a late tap set
   * - S11
     - After an abandoned window, EQ(0) read the left span from a buffer
       holding older or pre-reset samples.
     - low
     - The left span reads as zero unless window *k*-1 is complete and
       directly precedes window *k*.
     - bench runs with a misplaced marker and a front-end reset
   * - S12
     - After a front-end reset the slot count restarted at 0 while the
       configured positions referred to the old slot 0.
     - medium
     - The neighbors stay disabled after a front-end reset until a commit
       written after the reset becomes active (row V5).
     - bench run with a front-end reset in mid-traffic
   * - S13
     - The text said the slot starts with the sample after the marker, the
       interface that it starts with the marked sample: a half-chip shift
       between two readings.
     - low
     - The marked sample is the first of the slot, in both documents.
     - every bench run
   * - S14
     - A tap set and a commit that replace a neighbor take effect at slot
       starts of their own, so a new cell can run one slot with the old
       cell's taps.
     - low
     - Not fixed in the block. The integration notes ask software and the
       channel estimator to deliver both for the same slot, using
       COMMIT_SLOT and STALE_TAPS.
     - none
   * - L1
     - Flush-abutted SRAMs (S0 with S1, E with R) broke the kit's rules M1.b
       (Metal1 0.12 um apart, 0.18 um needed) and NW.b1 along the shared
       edge: 403 and 4 markers in the sign-off DRC of the first full layout.
       A gap of 0.96 um cleared M1.b but separated the macros' NWell and
       buried n-layer, which reach their outlines, and broke NW.b1 (1.80 um),
       NBL.c (3.20 um) and NBL.d (2.20 um).
     - medium
     - Abutted macros stand eight sites (3.84 um) apart, and the gap is
       closed to routing on Metal1 to Metal4. The floorplan check accepts up
       to 3.84 um as abutted.
     - sign-off DRC on the layout with the gap
   * - G1
     - The clocking section said that every gate takes its clock straight
       from the root of the tree. In the layout the 100 gates on ``clk``
       are reached at 1.29 to 1.74 ns (slow corner), behind about nine
       buffers, 0.4 to 0.8 ns ahead of their registers.
     - low
     - The specification describes the gates as sinks of the balanced tree,
       with one gate level and the measured lead. Insertion and skew are
       within their limits.
     - ``make check-clock-tree`` on the 2.0 layout; sign-off slack and
       clocks
   * - G2
     - The clocking section said that no gate enable comes from an input
       port. The tap store's even-word and write gates follow
       ``taps_valid`` (gating setup slack 3.35 and 2.36 ns, slow), and the
       sample FIFO's word gates follow ``s_axis_tvalid``. These gates are
       older than release 2.0.
     - low
     - The specification names these gates and the budgets they meet. None
       of the new enables starts at a port.
     - sign-off slack (gating checks) on the 2.0 layout
   * - G3
     - The ``!rst_n`` term in the gate enables of the sequencer, MAC array
       and window buffers was covered by no test. With it removed, the
       four-state check, the top-level testbench and the MAC array and
       window buffer unit benches still passed, because the testbench's
       reset synchronizer falls at the first clock edge and every register
       sees a reset edge.
     - low
     - Unit benches start with the reset already low and check the reset
       values of the gated registers before the first release.
     - ``make unit-tests``, with ``tests/cases/mutant_gate_reset_term.patch``
       as a bad case in ``make unit-tests-bad``
   * - V1
     - A front-end reset clears the FIFO's write pointer in one step. Its
       synchronizer on ``clk`` can pass the step one edge before the
       reset's own synchronizer, which then resolves late, and the read
       side reads an old word as a new sample, which can complete chip 0
       of a window.
     - high
     - The write pointer passes a third stage, cleared with the read side,
       so the step arrives no earlier than the clear.
     - not by a test: simulation does not resolve synchronizers late, and
       the reset-domain check does not judge crossings between clocks
   * - V2
     - Two windows abandoned in a row, the first after its chip 0: the
       window after them took the next buffer in turn, that of the
       complete window before them, which was aborted about 100 cycles
       after its last sample with no backpressure.
     - medium
     - An abandoned window begun after another abandoned window, or first
       after a reset, is read by no window, and the next window takes its
       buffer again.
     - stream testbench run ``double_abandon`` (a second marker and a
       front-end reset early in the window after an abandoned one), with
       the reuse taken out as a bad case in ``make stream-bench-bad``
   * - V3
     - A front-end reset one ``fe_clk`` cycle after the last sample of a
       window: whether that window completes or is abandoned, and whether
       a window that starts near the reset runs with the neighbors, had no
       stated outcome.
     - medium
     - Interface, Where requests meet, gives both outcomes and the cycles
       within which either may occur.
     - top-level testbench runs resets and reset_sweep, stream testbench
       reset runs
   * - V4
     - The merge of a front-end reset after a release of at most three
       ``clk`` edges was exact at the ports, but each synchronizer can take
       the release or the fall one edge late.
     - medium
     - The specification gives the band at the ports: two edges or fewer
       merge, five or more do not, three or four may go either way.
     - sample input unit testbench, releases of three and four edges
   * - V5
     - A commit made before a front-end reset and still pending became
       active at the first processing slot start after it and ended the
       neighbor hold, so the new stream ran with frame positions of the old
       slot numbering. A commit made after the reset was ignored while the
       old one was pending.
     - medium
     - Since 03bb928 the registers mark a commit that is pending, or being
       accepted, when the front-end reset reaches the core. It still
       becomes active at the next processing slot start with its
       registers, but only a commit written after the reset ends the hold.
     - neighbor hold testbench runs stale_commit, fresh_commit,
       ignored_commit and merged_resets, register unit testbench
   * - V6
     - The claim that no window is dropped or aborted without backpressure
       rests on the measured window latency (14,037 cycles). At the latency
       bound of 15,999 cycles at three or five lanes the margin after a
       realignment, 15,969 cycles, is 30 cycles short.
     - low
     - none; the specification names the measured latency and the Latency
       margin section
     - workload run (measured latency)
   * - V7
     - Two windows abandoned in a row, the first before its first whole
       chip (a marker on its second sample, or a front-end reset between
       windows). The first took no buffer, so the second was not marked as
       read by no window, and the window after them took the buffer that
       held the left span of the complete window before them. With the
       output stalled for about 1,200 samples, that complete window was
       aborted after 15 real chips (16 at four lanes).
     - low
     - Since 672087f a window abandoned before its first whole chip counts
       as an abandoned window for the rule of row V2, so the window after
       the next abandoned one takes its buffer again.
     - stream break testbench runs empty_abandon_marker and
       empty_abandon_reset, window buffer unit testbench

The review of the clock gates also worked these cases through and found
them sound, on the layout of 843de26 with the flow of 6687c3b. Every
gating check met its setup, the least on a new gate being 2.127 ns (the
MAC array's select gate, slow corner), and the enables of the shadow and
pending sets, which decode the ring node's held access word, came in at
6.1 and 5.5 ns within the ring-to-core bound (sign-off slack, 42 of 42
items). Insertion was 2.297 ns and skew 0.407 ns (``make check-clock-tree``).
All 25 new gates take ``scan_en``, and the scan shift simulation passed
through 8 chains (21,600 shifts). A gate with ``!rst_n || load`` was
simulated with the reset asserted and released at 32 offsets across the
clock period and gave no short pulse. Every port of every cycle of the
twelve top-level testbench runs was the same as on the RTL without the new
gates. The crossings check passed (8 of 8). Not examined in that review:
the gates added to the tap ring and write-data registers in e4d8cbc, which
follow the same pattern.
