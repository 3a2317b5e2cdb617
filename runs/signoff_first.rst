First whole sign-off
====================

The first whole ``signoff run signoff/ncic.toml -j 7`` was made on commit
5e6fae4 in the working tree, on the layout that the flow of commit 041208e
builds from the RTL of commit 925eac8 (the RTL freeze): the routed DEF
``build/flow/10_final.def`` and its GDS. It took about 45 minutes.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, antenna, crossings, placement,
       grid, electrical, slack, corners, coverage, routing, bench,
       constrained, exceptions, clocks, sdc, macros
     - pass
   * - parasitics, power, ir, gatesim, lvs, mutants
     - every item passes; each check failed only on its stale row in
       ``signoff/pending``, which the run asked to remove, and the rows are
       now removed
   * - rtl
     - fail: ring_out_valid and 12 of 9,130 registers differ from the RTL
   * - drc
     - not finished when this record was committed; the main rules on the
       same GDS in an earlier ``--only drc`` run with the extra rules left
       out gave no marker outside the SRAMs, and M1.b and NW.b1 markers
       where two SRAMs abut

The rtl check reported::

    FAIL  rtl          4 of 6 items passed, 1915 s
            fail outputs: 1 of 46 outputs differ from the RTL: ring_out_valid
            fail registers: 12 of 9130 registers' next states differ from the RTL:
                 u_ring_node.stage_valid_q[0], u_ring_node.stage_valid_q[10], ...

The same run proved the final netlist equal to the synthesized one
(``equiv``), and the testbench passed on the final netlist from three random
starts and from all ones (``gatesim``). The twelve registers are the valid
bits of the ring node's twelve-stage byte pipeline, an unpacked array reset
in a loop. The cause has not been found: no counterexample was written to
the check's folder, and the check was not rerun. It stays open in
``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - static IR drop, VDD and VSS
     - 0.09% and 0.19% (limit 2%)
   * - setup slack, functional, slow corner
     - 0.807 ns (fast corner 2.632 ns)
   * - hold slack, worst mode and corner
     - 0.062 ns, shift mode at the fast corner (functional 0.079 ns)
   * - LVS
     - 12 of 13 items, the thirteenth the stale row; the SRAMs are black
       boxes

What was not run
----------------

The RC fit of the per-layer resistance and capacitance to extraction, the
margin table of the checkpoints and a simulation of a shift through every
scan chain do not exist yet; they stand in ``signoff/pending`` under their
own keys. ``--record`` was not used, so ``runs/signoff.csv`` holds no
figures and the record check stays open.
