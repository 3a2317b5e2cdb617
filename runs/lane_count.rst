Lane count from the first synthesis
===================================

The architecture accepts 3 to 5 MAC lanes and leaves the choice to the first
synthesis: the lane count whose cell count lies nearest the planned 33,000 is
taken. The RTL of commit 14a86f1 was synthesized three times with only
``LANES`` in the package changed, with the flow's synthesis step at the
6.3 ns stage budget and four threads.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (7 macros included)
     - Registers
     - Area with macros (um2)
     - Estimated setup miss of the synthesis (ns)
   * - 3
     - 53,254
     - 9,129
     - 1,663,122
     - 0.02
   * - 4
     - 57,081
     - 9,440
     - 1,712,587
     - 0.02
   * - 5
     - 69,885
     - 9,779
     - 1,858,606
     - 1.01

All three lie far above the estimate of 33,000, so the nearest is three
lanes. The fourth lane costs 3,827 cells and the fifth 12,804. At five lanes
the synthesis also reports its latest path from the sequencer's step counter
into a window-buffer request gate, missing the clock by 1.01 ns; the cause of
the larger step was not analysed, since five lanes was not chosen.

``LANES`` is therefore set to 3. With three lanes the testbench passes all
its runs, and the workload's worst window takes 14,036 cycles from its last
sample to its last chip, against 15,999 (sign-off run ``--only design,bench``
on commit 14a86f1 with ``LANES`` = 3). At four lanes the same run gave
10,602 cycles, against 12,000.

The counts are over the plan because most of the block is registers and
wide datapath around the lanes: 9,100 registers are about half of the
standard-cell area. The plan's estimate is recorded here as missed; the
sign-off ceiling of 66,000 cells, and 1.5 times that at synthesis, holds.
