Tie cells, buffers and hold cells
=================================

Release 2.0 must bring the cell area under 1,000,000 um2 with every target
of release 1.0 kept. This record follows the tie cells, signal buffers and
hold cells of the layout: which stage adds them, on which nets, and what
changed. Both runs below are the whole flow to GDS on the release 1.1 RTL
(``make gds THREADS=6`` on a checkout of 77f8cf1), the first with the flow
unchanged and the second with shared tie cells. Cell counts were read from
the databases of each checkpoint, without fill, taps and SRAMs.

Tie cells
---------

Release 1.0 placed one tie cell for each constant pin: ``repair_tie_fanout``
in detailed placement gave each of the 8,031 unused reset pins, the 29 tied
flop data inputs and the 1,255 tied SRAM pins a tie cell of its own (9,315
cells in release 1.0, and 9,316 or 67,612 um2 on the release 1.1 RTL, 6% of
the cell area). Before that, the first
repair of the stage had buffered the two tie nets of synthesis, each with
thousands of pins, and those 2,264 buffers went away again with the split.

Detailed placement now shares the tie cells (``flow/tie_cells.tcl``), at
most eight pins a tie, each flop pin within 30 um and each SRAM pin within
50 um, as the Physical flow guide derives under Tie cells. The first plan
grouped by halving the pins along the longer side, as the fanout trees do,
and gave 2,336 ties, mostly of two or four pins. Gathering each free pin's
nearest neighbours from west to east gave 1,520. Legalization then moved
ties by up to 15 um in packed register banks and left 589 ties with a pin
beyond 30 um, and planning 6 um closer still left 447 (with 2,230 ties).
The stage therefore hands the pins to the nearest placed tie with room
after legalization, and gives the rest new ties planned 15 um closer::

    place_detail: round 1: 259 tie loads out of reach, 38 of them SRAM pins
    place_detail: round 2: 0 tie loads out of reach, 0 of them SRAM pins
    place_detail: 1564 tie cells held
    global_route: 1564 tie cells for 9316 pins, farthest cell pin 33.6 um, farthest SRAM pin 49.8 um

With a reach of 30 um for the SRAM pins too, 242 SRAM pins were still out
of reach after three rounds, because no row comes nearer than the 20 um
halo, which led to the separate reach for them. Later repairs move the
loads by a few microns, so the farthest flop pin stands 33.6 um from its tie
at global route; the largest mean distance over a flop tie's pins is
27.8 um, within the 33 um of wire a pin that the derivation allows.

Buffers
-------

Signal buffers by the stage that adds them, on the unchanged flow
(``sg13g2_buf_*`` and delay cells outside the clock tree, final database):

.. list-table::
   :header-rows: 1

   * - Stage
     - Maker
     - Cells
     - Nets
   * - detailed placement
     - balanced trees (``flow/fanout_tree.tcl``)
     - 2,343 (3,170 placed)
     - nets of nine or more sinks: resets, scan enables, decoded selects
   * - detailed placement
     - design repair, load splitting
     - 973
     - nets of three to seven sinks spread over 100 to 300 um
   * - detailed placement
     - design repair, slew and capacitance
     - 700
     - SRAM inputs (0.6 ns slew limit) and long nets
   * - detailed placement
     - port buffers
     - 111
     - every port but the clocks
   * - clock tree
     - setup repair
     - 348
     - late paths
   * - clock tree and global route
     - hold repair
     - 710, and 623 delay cells in all
     - see below

Of the 3,732 ``sg13g2_buf_1`` of release 1.0, 1,918 are tree buffers that
the setup repair of the clock tree sized down from ``sg13g2_buf_2``, 818
split loads, 423 setup repair, 237 hold repair, 223 slew repair, 105 port
buffers and 8 capacitance repair.

The load-splitting buffers of design repair sit on nets that break no
limit. Taking all 1,070 of them out right after that repair left no slew,
capacitance or fanout violation, but the setup slack with ideal clocks fell
to -0.84 ns, against -0.165 ns at the end of the stage, and a second repair
put back 1,027. They serve setup at that stage, and the setup repair after
the clock tree takes out 1,592 buffers and puts in 1,629 of its own, so
they were left as they are.

The trees gave a group of one load a buffer of its own: a net of nine sinks
got two buffers, one of them for a single pin. Such a load now stays on the
net for the next level to take, which saved 155 of 3,170 tree buffers at
placement. The setup repair after the clock tree had taken most of them out
already: the final databases hold 2,339 tree buffers against 2,343.

Hold cells
----------

The flow repairs hold in the functional mode only, at the slow and fast
corners together (``flow/corners.tcl``), with ``scan_en`` held at 0. The
scan flops' hold check on ``SCD`` has no condition in the Liberty, so that
repair covers the shift paths too, and sign-off times the shift mode
itself. The hold cells end at these pins (unchanged flow, final database):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold cells
     - Area (um2)
   * - SRAM ``A_DIN``
     - 509
     - 7,172
   * - SRAM ``A_ADDR``, ``A_MEN``, ``A_WEN``
     - 99
     - 1,359
   * - slew buffers in front of SRAM inputs
     - 152
     - 2,244
   * - flop ``D``
     - 26
     - 212
   * - flop ``SCD`` (scan shift)
     - 25
     - 181

The SRAM inputs account for 94% of them. The SRAMs' hold time is 0.36 ns
at the fast corner (0.358 ns at ``u_window_buffers.u_serving1`` in the
release 1.0 report) and about 1.0 ns at the slow one, while the SRAM clock
pins hang on register leaves at the registers' latency. The write data and
addresses therefore arrive up to 0.7 ns early at the slow corner, which
binds::

    7_cts_tree: slow corner: setup -0.278 ns (TNS -6.214), hold -0.704 ns
    7_cts_tree: fast corner: setup 2.364 ns (TNS 0.000), hold -0.313 ns

Most SRAM inputs take a slew buffer and two delay cells, close to the
least that delay cells can give: ``sg13g2_dlygate4sd3_1`` has twice the
delay for its area of ``sg13g2_buf_1`` or ``sd1_1``. Clocking the SRAMs
earlier would fix the cause, but that spends clock skew, which the block
keeps for its skew cap, so it was not done.

Scan shift needs few cells. Stitching orders each chain by location in
40 um bands, and of the 9,235 pairs of consecutive flops 3,820 share a leaf
buffer of the tree and 1,700 more hang on sibling leaves. Only 25 pairs
needed a hold cell (181 um2), so ordering the chains along the tree's leaves
after the tree is built could save at most that, and it would also have to
rewrite the chain order that the scan checks read. It was not done.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow unchanged
     - Shared ties
   * - cell area, detailed placement (um2)
     - 1,053,793
     - 996,048
   * - cell area, global route (um2)
     - 1,085,715
     - 1,029,879
   * - cell area, routed (um2)
     - 1,085,737
     - 1,029,895
   * - tie cells
     - 9,316
     - 1,564
   * - signal and clock buffers, routed
     - 6,488
     - 6,560
   * - of them ``sg13g2_buf_1``
     - 3,717
     - 3,708
   * - clock tree buffers
     - 1,926
     - 2,032
   * - hold cells (named by repair), delay cells
     - 710, 623
     - 750, 669
   * - hold cells at ``SCD``
     - 25
     - 63
   * - setup slack at placement, slow, ideal clocks (ns)
     - -0.165
     - -0.160
   * - setup slack at global route, slow / fast (ns)
     - 0.858 / 2.529
     - 0.865 / 2.593
   * - hold slack at global route, slow / fast (ns)
     - 0.242 / 0.100
     - 0.267 / 0.101
   * - setup slack routed, slow / fast (ns)
     - 0.873 / 2.561
     - 0.845 / 2.631
   * - hold slack routed, slow / fast (ns)
     - 0.245 / 0.096
     - 0.239 / 0.091
   * - overflow after global route, router markers
     - 0, 0
     - 0, 0

The slacks are the flow's own, in the functional mode. The new placement
gave a slightly different tree (106 more buffers) and 40 more hold cells,
38 of them on scan paths, which the chain order does not explain: the
consecutive flops on one leaf went from 3,820 to 3,746 of 9,235.

Sign-off timing
---------------

``signoff run signoff/ncic.toml --only slack,electrical`` on the layout
with shared ties passed both checks (42 and 19 items). Worst slack by mode
and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - functional
     - 0.838
     - 2.658
     - 0.267
     - 0.157
     - 0.073
   * - scan shift
     - 19.177
     - 21.606
     - 0.078
     - 0.038
     - 0.030

The worst hold is the removal of ``rst_n`` at
``u_reset_sync_core.sync_q`` in shift mode at the fast corner, which the
flow does not time. Its margin depends on how far that register's clock
arrives from the mean arrival that the port budget counts from. The worst
hold of release 1.0, also in shift mode at the fast corner, was 0.053 ns. Sign-off was not run on the layout of the
unchanged flow, so this record does not say how much of the difference is
the new placement and tree.

Open
----

The tie cells bring the area from 1,085,737 to 1,029,895 um2, 55,842 um2
less. The goal of 1,000,000 um2 is not met by the flow alone, and the
buffer and hold measures gave no area: the buffers that remain serve setup,
slew or the SRAM hold time. The shift mode is not timed by the flow.
