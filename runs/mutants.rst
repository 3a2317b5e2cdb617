Surviving mutants
=================

The whole sign-off run on commit 79e48ed caught 26 of 30 mutants and 18 of
20 in control logic, above both bars. Six survived. Each was answered with a
test, a proof or a reason, and the mutant check was then run again.

Survivors of the whole run
--------------------------

The sign-off's ``mutants.csv`` of that run lists them with their draw
numbers::

    4,all,survived,,"rtl/ncic_scrambler.sv:271: u_sequencer.seek_start[0] stuck at 0 in 'seek_start[c] | pending[c]', in the logic of u_scrambler.seek_busy"
    15,all,survived,,rtl/ncic_reset_sync.sv:14: u_sample_in.u_read_reset_sync.meta_q stuck at 1
    16,all,survived,,rtl/ncic_clock_gate.sv:10: u_mac_array.g_lane[0].u_lane.u_input_gate.clk inverted at pin CLK of u_subtractor.g_word[1].u_store_gate.u_cell
    32,all,survived,,"rtl/ncic_pass_sequencer.sv:322: u_sequencer.pass_complete stuck at 0 as the condition of 'if (last_step) begin', in the logic of u_sequencer.busy"
    109,control,survived,,"rtl/ncic_regenerator.sv:100: 'slot_count < 10'(LAST_SLOT)' stuck at 1, in the logic of u_regenerator.chip_out"
    110,control,survived,,rtl/ncic_scrambler.sv:204: u_scrambler.engine_cell is never reset

Each was written as an RTL patch and answered as the table shows. The
proofs compare the mutated RTL with the RTL at the ports of one module, from
reset and with every input of that module free (``tools/mutant_equiv.sh``).
The patches of the proofs that failed are not committed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Answer
     - Command (commit)
     - Result
   * - 110, ``engine_cell`` without reset
     - Proven equal at the scrambler's ports
     - ``make check-mutant-proofs`` (d68ae0e)
     - exit 0 in 8 s, the proof itself 6 s
   * - 109, ``chip_out`` without ``LAST_SLOT``
     - Caught by ``ncic_regenerator_tb``
     - unit test on the RTL and on a copy with
       ``tests/cases/mutant_regenerator_last_slot.patch`` (9f63ce5)
     - RTL: 0 R writes after the pass, 38 passed, 0 failed; mutant: 16 R
       writes, 37 passed, 1 failed
   * - 32, ``busy`` kept set
     - Survivor
     - ``tools/mutant_equiv.sh`` on ``ncic_pass_sequencer`` (caa80aa)
     - not equal, exit 1 in 7 s
   * - 15, read reset synchronizer
     - Survivor
     - ``tools/mutant_equiv.sh`` on ``ncic_sample_in`` (caa80aa)
     - not equal, exit 1 in 1 s
   * - 16, store clock of entry 1
     - Survivor
     - ``tools/mutant_equiv.sh`` on ``ncic_subtractor`` (caa80aa)
     - not equal, exit 1 in 1 s
   * - 4, ``seek_busy`` of neighbor 1
     - Survivor
     - a variant of the proof over ``ncic`` with every unit but the
       sequencer and the scrambler as black boxes (not committed)
     - no answer, exit 2 after 364 s

The unit test presents 32 values after a pass has written its 512 chips.
The mutant's ``chip_out`` passes 16 of them to R::

    values after the end of a pass write nothing
      16 R writes from 32 values after the pass
    FAIL no R write after the pass's 512 chips at 163988000

The failed proofs are the expected result at a unit's ports, where the
inputs are free: a MAC result after the 512th chip moves the sequencer's
chip count past 512, a FIFO reset that returns within two core cycles of its
release gives the sample input a second ``stream_reset`` pulse, and the
subtractor's entry 1 is clocked on the other edge. In the block, the MAC
array, the reset timing and the sequencer's limit on serving reads keep
these from the ports, as the testbench guide argues for each in its
section on mutants. A proof over the
whole block was tried once, on draw 110 before the unit proof, and gave no
answer after 744 s, so the other survivors were not taken to the block.

Bad case
--------

``make check-mutant-proofs-bad`` (d68ae0e) runs the same proof on
``tests/cases/mutant_bad_mac_array_word_head.patch``, which takes
``word_head`` of the MAC array out of reset. The testbench catches that
mutant (draw 101 of the whole run, in the ``reset_sweep`` run). The proof
came out as not equal in 6 s, and the target passed (exit 0 in 29 s)::

    MUTANT PROOF FAIL: tests/cases/mutant_bad_mac_array_word_head.patch differs from the RTL at the ports of ncic_mac_array (6 s, see build/mutant_proofs/bad/report.json)
    check-mutant-proofs-bad: PASS, the mutant that changes the ports came out as not equal

Mutant check again
------------------

``signoff run signoff/ncic.toml --only mutants --out build/mut_survivors/signoff_run -j 3``
on commit 5e6ee35, with the working tree's uncommitted sign-off
configuration of that moment, drew the same mutants and gave the same
result, since its benches are the top-level runs alone:

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Whole sign-off, 79e48ed
     - 26 of 30 (86.7%)
     - 18 of 20 (90.0%)
     - 4, 15, 16, 32, 109, 110
   * - ``--only mutants``, 5e6ee35
     - 26 of 30 (86.7%)
     - 18 of 20 (90.0%)
     - 4, 15, 16, 32, 109, 110

The check took 938 s. The sign-off still lists draws 109 and 110 as
survivors, because it does not run the unit tests or the project's proofs.

Not done
--------

Draws 4, 15, 16 and 32 stay survivors on arguments from the RTL. No proof at
the block's ports was reached for them, and the checker cannot be given the
ratio of the front-end to the core clock on which draw 15 rests.

Release 2.0: a tap ring the prover could not read
-------------------------------------------------

On the RTL of 843de26 (the first 25 clock gates) the sign-off's mutant check
(``--only coverage,mutants``) caught 27 of 30 and 18 of 20: two survivors
were proved equal to the RTL (21, 27) and three were set aside by its rules
(1, 4, 92). On e4d8cbc, which gated the tap ring by word, the same draw gave
24 of 30, with every one of those five a survivor. The report said why::

    note: survivors were not tried for equivalence: the design has a loop or
          a cell that the prover cannot model
    Not mapping memory \u_mac_array.ring in module \proof
          (write clock 2 is incompatible with other clocks).

Written from sixteen gated clocks, the ring array had become a memory that
the prover's netlist reader does not map. In b9718a1 each ring word is a
register of its own in its generate block, with the same logic and the
same synthesized area. On that commit the check alone caught 27 of 30 again,
with 21 and 27 proved and 1, 4 and 92 set aside. In the whole sign-off run
on 0d890e8, with the machine loaded by a CI run beside it, the check left
4 undecided and caught 26 of 30, since it gives each proof about a minute.

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants
     - Control logic
     - Survivors
   * - ``--only coverage,mutants``, 843de26
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 15, 16, 32, 109, 110
   * - ``--only coverage,mutants``, e4d8cbc
     - 24 of 30 (80.0%)
     - 19 of 20 (95.0%)
     - 1, 4, 15, 18, 21, 27, 92
   * - ``--only lock,design,bench,coverage,mutants``, b9718a1
     - 27 of 30 (90.0%)
     - 20 of 20
     - 15, 18, 31
   * - whole sign-off, 0d890e8
     - 26 of 30 (86.7%)
     - 20 of 20
     - 4, 15, 18, 31

Draws 16 and 18 are the same mutant, the subtractor's store clock inverted,
renumbered as the RTL's text moved; draws 32 and 31 likewise are the
sequencer's ``busy``. The control draw of the later runs no longer holds 109
and 110, because the draw follows the text of each expression.

Release 2.1: unit tests for the four survivors
----------------------------------------------

The release 2.0 runs (0287353 and bf91a08) left draws 4, 15, 18 and 31 as survivors. Each
was written as a patch in ``tests/cases`` and taken to the unit test of its
module. Two are now caught there. The other two cannot be caught from the
specification.

.. list-table::
   :header-rows: 1

   * - Draw
     - Patch
     - Answer
   * - 4, ``seek_busy`` of neighbor 1
     - ``mutant_scrambler_seek_start.patch``
     - Caught by ``ncic_scrambler_tb``, checks "neighbor 0 free after N
       cycles" and "replay neighbor 0 ..."
   * - 18, store clock of entry 1
     - ``mutant_subtractor_store_clock.patch``
     - Caught by ``ncic_subtractor_tb``, passes with inputs that change 6 ns
       after the rising edge
   * - 15, read reset synchronizer
     - ``mutant_sample_in_read_reset.patch``
     - Survivor, no outcome in the specification
   * - 31, ``busy`` kept set
     - ``mutant_sequencer_busy.patch``
     - Survivor, needs a MAC result that the MAC array never gives

The scrambler test now loads a replay in the first cycle in which
``seek_busy`` is low, starting with the cycle of ``seek_start``. The mutant
reports the generator free in that cycle and hands out the previous
position::

    FAIL neighbor 1 free after 0 cycles, within 400 at 51530000
    FAIL replay neighbor 0 code 5 from chip 48, 64 chips at 52071000

(The first line names neighbor 1 by its index, 0.) The subtractor test runs
two more passes with inputs that change 6 ns after the rising edge, as a
path that uses its stage budget does. The RTL takes them at the rising edge,
while the mutant stores entry 1 at the falling edge and writes back wrong
chips::

    late inputs: 1070 passed, 0 failed          (RTL)
    late inputs: 969 passed, 101 failed         (mutant)

The subtractor's earlier passes also fail on the mutant, but their inputs
change at the falling edge, where the result depends on the simulator's
order of events.

Draw 15 leaves the read side of the FIFO one core cycle early, while the
FIFO is empty and the write side is still in reset. A sweep of two 100 ns
front-end resets with a release of 1 to 60 ns between them (a bench outside
the repository) gave a second ``stream_reset`` pulse for releases of 33 ns
and more on the RTL, and of 24 ns and more on the mutant. Every other port
was the same. The specification gives no minimum time between two resets
and no outcome for such a pair, so a test would only fix the RTL's own
threshold.

Draw 31 keeps ``busy`` set after a window ends normally. It can matter only
if the sequencer's chip count passes 512, which needs a MAC result in the
cycle after EQ(0)'s 512th chip, and then a window begun two ahead before the
next window starts. EQ(0) computes exactly 512 chips (the specification,
*Equalizer*), so the MAC array never gives that result, and the RTL would
itself send it as a 513th chip. This was read from the RTL and not
simulated.

Both make targets were run on 42bf6c4 with the working tree's changes:
``make unit-tests THREADS=4 BUILD=/var/cache/ncic/h_mut/build`` ended with
``unit-tests: PASS`` (14 benches, scrambler 93 passed, subtractor 3731
passed). ``make unit-tests-bad THREADS=4 BUILD=/var/cache/ncic/h_mut/build``
ended with ``unit-tests-bad: PASS, every bench failed on its mutant``::

    unit-tests-bad: ncic_scrambler_tb on tests/cases/mutant_scrambler_seek_start.patch: exit 0, 77 passed, 16 failed
    unit-tests-bad: caught
    unit-tests-bad: ncic_subtractor_tb on tests/cases/mutant_subtractor_store_clock.patch: exit 0, 3355 passed, 376 failed
    unit-tests-bad: caught

The sign-off's mutant check runs the locked top-level testbench only, so
it still lists all four draws as survivors: the release 2.1 run
(``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of
bf1af75) caught 26 of 30, with 4, 15, 18 and 31 surviving, 2 proved equal
and 1 set aside, and 20 of 20 control mutants. The same run's
``make unit-tests-bad`` caught both new bad cases.


Release 2.3: survivor 15
------------------------

The specification now gives the outcome that draw 15 changes (Resets): a
front-end reset that begins after a release of at most three rising
``clk`` edges, counting only the edges that find both ``rst_n`` and
``fe_rst_n`` high, merges with the reset before it and gives no stream
break or neighbor hold of its own; after four edges or more it acts on its
own. A sweep outside the repository (every pair of front-end, core and
both resets, releases of 0 to 9 edges at three clock phases) showed that
the RTL gives the second reset its own pulse from four edges and the
mutant from three, with every other output of the sample input equal over
288,833 cycles. ``ncic_sample_in_tb`` now releases the FIFO for three and
four edges, after a front-end and after a core reset, each at the shortest
and the longest timing of that count. ``make unit-tests unit-tests-bad``
(own build folder, before commit 58fee45) passed, and the new bad case
failed as it must::

    PASS  ncic_sample_in_tb: 7914 passed, 0 failed
    unit-tests-bad: ncic_sample_in_tb on tests/cases/mutant_sample_in_read_reset.patch: exit 0, 7910 passed, 4 failed

The sign-off's draw still lists 15 as a survivor, because it runs the
locked top-level testbench only. Draw 31 stays a survivor for the reason
above.


Release 2.4: a draw without a sign-off verdict
----------------------------------------------

On the release 2.4 RTL the locked top-level testbench's markers run fails
(``signoff/pending``), and the mutant check then judges nothing, because
every run must pass with no mutant on. For a figure, the check was run on a
copy of ``design.json`` without that run (``signoff run --only
coverage,mutants`` on the RTL of a7d16bf with the six stream break runs of
that commit as an extra bench, out folder ``build/signoff/scratch_no_markers``).
The RTL changes moved the draw. It caught 27 of 30 (90%) and 20 of 20
control mutants, with 1 set aside and these survivors:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Answer
   * - 4
     - ``seek_start[0]`` stuck at 0 in the scrambler's busy term
     - ``tests/cases/mutant_scrambler_seek_start.patch``, caught by the
       scrambler unit testbench (release 2.1)
   * - 17
     - the clock of the subtractor's store word 1 inverted at its gate
     - the same mutant as draws 16 and 18 of release 2.0,
       ``mutant_subtractor_store_clock.patch``, caught by the subtractor unit
       testbench's late-input passes (3,355 passed, 376 failed)
   * - 22
     - ``u_sample_in.window_abandon_q`` without its reset
     - new check in ``ncic_sample_in_tb``: an abandon pulse in flight when
       the core reset falls must end at once, with
       ``mutant_sample_in_abandon_reset.patch`` as its bad case (8,517
       passed, 4 failed; 8,521 passed on the RTL)

Draw 17 changes nothing that the block's zero-delay simulation can show.
The subtractor's inputs change only at rising edges, so the store word
takes the same value half a cycle early, and it is read in the cycle it is
written only with the queue full and a seventh word arriving, which the
sequencer's count of outstanding reads never allows. In silicon the mutant
turns a full-cycle path into a half-cycle one.


Release 2.6
-----------

With the locked testbench's markers run passing again, the release run of
release 2.6 (``make signoff`` on a clean clone of e13232a) judged coverage
and mutants itself: 99.5% of lines and 98.5% of branches, 27 of 30 mutants
(90.0%) and 20 of 20 control mutants caught, one set aside by the rule for
RAM pins and scan mode. The survivors are draws 4, 17 and 22 of the table
above, with the same answers; the mends of release 2.6 left the draw as it
was. The ECO level of release 2.7 gave the same figures on its patched
copy.
