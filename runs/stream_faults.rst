Faults at aborts, realignments and front-end resets
===================================================

Four faults of the release 2.2 RTL lost or corrupted data after legal
input. They are mended in the RTL of release 2.4, together with two more
that the design review of the changed rules found (Design review, rows V1
and V2). Each has a test that fails on the RTL without its mend and passes
on the mended RTL. Unless a commit is named, a figure for the mended RTL
or for a bad case below comes from the own checks of the release run
(``make signoff`` on a clean clone of e34a3d3: ``make unit-tests``,
``unit-tests-bad``, ``stream-bench``, ``stream-bench-bad``,
``check-reset-domains`` and its bad case); figures for the RTL before a
mend name its commit. The layout and sign-off of the mended RTL are in the
release 2.4 record.


Abort during a reconvolution pass
---------------------------------

The pass sequencer cleared the pipeline of R returns (``regenerated_return``)
only once its state had left RUN, one cycle after the abort. An R read
granted two cycles before the abort then returned after the MAC array's
word queue had been flushed, and left one word in it. Every later pass
started with the previous pass's last word, so every later window was one
chip word off. The queue of E chips for the despreader had the same flaw,
one chip late. Both now clear in the abort cycle (a6296c1). The other
pipelines were checked and need no change: the window buffers' and the MAC
array's flushes clear their reads and queues, the regenerator's queue drains
within four cycles and restarts with the next pass, and the despreader
restarts at the next equalizer pass.

.. list-table::
   :header-rows: 1

   * - Test
     - Without the mend
     - Mended
   * - pass sequencer unit bench, an abort in each of eight cycles of RC(1)
     - 10 checks failed (``mutant_sequencer_abort_returns.patch``, 411
       passed)
     - 421 passed
   * - stream bench run ``abort``, seven aborts in RC(1)
     - ``ERROR window 8 (slot 1, index 3, after aborted window 7): 241 of 241
       chips from chip 74 on differ`` (same patch, ``make stream-bench-bad``)
     - pass, 14 aborted windows as planned

The run holds ``m_axis_tready`` low so that window *k* starts late and is in
RC(1) when the writer takes its left span. Only about three cycles in
sixteen of RC(1) have an R read in flight, so the run repeats the abort
seven times, one cycle apart. Chips 0 to 73 of the window after an aborted
one, which the aborted passes may have written, are left out of its
comparison. Aborts in RC(2) and at four or five lanes are not tried.


A realignment soon after a window completes
-------------------------------------------

When the writer began window *j*, the sequencer aborted window *j*-2.
Because window numbers count abandoned windows, a marker or front-end reset
within a window's latency of a completion began window *w*+2 early and
aborted the complete window *w*. The window buffers had the same cause: the
left span was found by the previous window's number, so it read as zero once
that buffer was taken. Buffers now rotate by windows that received a chip,
a window loses data only when the writer overwrites what it still reads
(its buffer, or chip 509 of the buffer that holds its left span), and the
left span is read by buffer position (148ca5f, 8371e39, dbb2956). A window
is aborted once only.

The review of the new rule found that two windows abandoned in a row, the
first after its chip 0, sent the window after them into the buffer of the
complete window before them, which was then aborted about 100 cycles after
its last sample with no backpressure (row V2). An abandoned window begun
after another abandoned window, or first after a reset, is read by no
window, so the writer now begins the next window in its buffer again
(a7d16bf).

.. list-table::
   :header-rows: 1

   * - Test
     - Without the mend
     - Mended
   * - stream bench ``late_marker`` (markers 1, 11 and 40 samples late)
     - ``ERROR window 4 (slot 0, index 4): 18 of 512 chips differ`` (at
       4da6714, and with ``unmended_window_life_cycle.patch``)
     - pass
   * - stream bench ``early_marker`` (markers at 1,026, 3,086 and 4,196)
     - ``ERROR window 0 (slot 0, index 0) came out as zeros from chip 0 on``
     - pass
   * - stream bench ``reset_in_window``
     - ``ERROR window 1 (slot 0, index 1) came out as zeros from chip 0 on``
     - pass
   * - stream bench ``double_abandon`` (row V2)
     - ``ERROR window 0 (slot 0, index 0, complete before two abandoned
       windows) came out as zeros from chip 0 on`` (with
       ``unmended_abandoned_buffer_reuse.patch``, and on a7d16bf^)
     - pass
   * - window buffer and pass sequencer unit benches: left span read while
       the next window fills its buffer, losses named by buffer, drop and
       abort once
     - fail (copies without the new ports, in the working copy before
       148ca5f)
     - 9,162 and 421 passed


A front-end reset between two windows
-------------------------------------

A window counted as open only once it held a whole chip, so a front-end
reset before the next window's first whole chip, or a misplaced marker one
sample into a window, abandoned nothing, and a right-span read of a window
that the writer had not begun always waited. The last complete window then
waited for the stream, and took the new slot's first chips as its right
span. A window is now open from its first sample, a front-end reset with no
sample of the next window abandons that empty window, which ends the wait
with a zero right span and RIGHT_SPAN_MISSING, and an abandon waits for a
chip still in the writer's skid register (148ca5f). The locked reference
model follows these rules (4da6714).

.. list-table::
   :header-rows: 1

   * - Test
     - Without the mend
     - Mended
   * - stream bench ``reset_between_windows``, two neighbors
     - ``ERROR window 1 (slot 0, index 1) was not sent within 15999 cycles
       of its last sample: 0 of its chips out, it waits for the stream``
     - pass
   * - the same without neighbors
     - the same, with 507 of its chips out
     - pass
   * - sample input unit bench, markers at samples 1,025 and 2,048, resets
       0 and 1 samples after a complete window
     - 3 failed (working copy before 148ca5f)
     - 8,521 passed


Front-end reset into the FIFO's read side
-----------------------------------------

The read side of the sample FIFO took its reset from ``rst_n & fe_rst_n``,
asserted at once, so a front-end reset changed the read pointers, and
through ``fifo_empty`` and ``fifo_pop`` the sample gate's enable,
``sample_valid_q`` and ``sample_word_q``, at any moment against ``clk``. The
read side is now reset by ``rst_n`` alone and cleared in step with ``clk``
from a synchronizer of ``fe_rst_n`` (f42f4cd). The review then found that
the write pointer, which the reset clears in one step, could reach the
read side one edge before the clear when the reset's synchronizer resolves
late (row V1); a third stage on the write pointer, cleared with the read
side, keeps it behind (58bea00). The sign-off configuration gives the new
synchronizer its crossing entry.

.. list-table::
   :header-rows: 1

   * - Test
     - Without the mend
     - Mended
   * - ``make check-reset-domains``
     - FAIL, 5 of 1,103 crossings without a reason, from ``read_pointer``,
       ``read_pointer_gray`` and the write pointer's synchronizer into
       ``sample_valid_q`` and ``sample_word_q`` (4da6714)
     - PASS, 1,107 crossings, each with a reason
   * - ``make check-reset-domains-bad`` (asynchronous read reset restored)
     - 4 of 1,111 crossings without a reason, caught
     - not applicable
   * - sample input unit bench, the read side held from each fall of
       ``fe_rst_n`` to the next ``clk`` edge (15 falls)
     - fails (working copy before f42f4cd)
     - passes (8,521 passed in all)

Neither the synchronizers' late resolution nor the write pointer's step can
be shown in simulation, and the reset-domain check does not judge crossings
between clocks, so the third stage rests on the argument above.


The locked testbench
--------------------

The markers run of the locked top-level testbench fails three STATUS checks
on the mended RTL. After a marker 40 samples into window 3 it asks for
WINDOW_ABORTED set and RIGHT_SPAN_MISSING clear, and after a marker one
sample late for RIGHT_SPAN_MISSING clear. Those are the outcomes of the
faults above. Every window of the run matches the locked model (20
compared), and the other eleven runs pass. The run, and the coverage,
mutant and gate-level checks that need every run to pass, stand in
``signoff/pending`` with that reason. A scratch run of the coverage and
mutant checks with the markers run left out of a copy of ``design.json``
(``signoff run --only coverage,mutants`` on the RTL of a7d16bf, with its six stream bench runs) gave 99.2% of lines
and 97.9% of branches, and 27 of 30 and 20 of 20 mutants caught, with
survivors 4, 17 and 22.
