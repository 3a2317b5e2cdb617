SRAM clock ahead of the registers, and smaller leaf buffers
===========================================================

On the release 1.1 RTL with shared tie cells (commit 01915d0), 760 of the
layout's 811 hold cells sat on SRAM inputs. The SRAMs' Liberty asks about
1.0 ns of hold on ``A_DIN``, ``A_ADDR``, ``A_MEN`` and ``A_WEN`` at the slow
corner, and the clock tree hung each SRAM on a leaf, at the registers'
latency. A data bit of serving buffer 0 at global route, slow corner, before
the change::

    2.02 ^ u_window_buffers.g_request[0].data[5]$_DFFE_PP_/CLK
    2.37 ^ .../Q (sg13g2_sdfrbpq_1)
    2.66 ^ load_slew35914/X (sg13g2_buf_1)
    3.02 ^ hold38851/X (sg13g2_dlygate4sd2_1)
    3.58 ^ hold38852/X (sg13g2_dlygate4sd3_1)
    2.25 ^ u_window_buffers.u_serving0.u_macro/A_CLK
    1.00   library hold time
    0.40   slack (MET)

The same path had 7.0 ns of setup slack, so the SRAM's clock can come
earlier. The clock tree stage now hangs each SRAM on the nearest clock net
with room whose arrival lies between the latest register's less 0.45 ns and
the registers' mean less 0.1 ns (placement parasitics, slow corner). A first
try took the parents of the leaf nets instead; in the south-west quadrant
these were up to five levels high, the serving buffers were clocked 0.8 ns
early and the skew at global route reached 1.05 ns, so the window by arrival
replaced it.

The tree builder also chose ``sg13g2_buf_4`` for 917 and ``buf_8`` for 174 of
the 1,547 leaf buffers, each driving at most eight clock pins within 100 um.
The leaves are now ``sg13g2_buf_2`` (``-sink_clustering_buffer``).

All three runs are ``make global_route THREADS=4`` on 01915d0 and the change,
and the last one was routed (``make gds``) and measured with
``make check-clock-tree``. Cell area is that of the standard cells without
fill, taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure (global route unless stated)
     - SRAMs on leaves
     - SRAMs early
     - SRAMs early, ``buf_2`` leaves
   * - cell area (um2)
     - 1,029,879
     - 1,024,501
     - 1,019,455
   * - hold cells (count, um2)
     - 862, 11,895
     - 663, 8,029
     - 615, 7,679
   * - clock tree buffers (count, um2)
     - 2,032, 31,006
     - 2,032, 31,006
     - 2,346, 25,795
   * - setup slack slow, fast (ns)
     - 0.865, 2.593
     - 1.049, 2.584
     - 1.024, 2.515
   * - hold slack slow, fast (ns)
     - 0.267, 0.101
     - 0.242, 0.100
     - 0.221, 0.100
   * - skew over registers and SRAMs, slow (ns)
     - not measured
     - 0.392
     - not measured
   * - routed: insertion, skew, slow (ns)
     - not routed
     - not routed
     - 2.236, 0.489 (earliest ``u_tap_store.u_bank1.u_macro/A_CLK``)
   * - routed: setup, hold slack slow; fast (ns)
     - not routed
     - not routed
     - 1.016, 0.195; 2.531, 0.069

The routed skew is 0.1 ns over the placement estimate, because the routed
tree is about 0.09 ns faster than estimated and the SRAM nets more so. It
stays within the 0.6 ns limit with 0.11 ns to spare. Not yet run on this
layout: sign-off.
