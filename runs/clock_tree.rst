Clock tree to the plan
======================

The plan asks for a trunk from the clock pin at the middle of the north edge
down the centre line to the core centre, a split into the quadrants there
and leaf clusters of at most eight sinks, with at most 2.7 ns of insertion
delay and 0.6 ns of skew at the slow corner over every register and SRAM
clock pin of ``clk``. The trials below ran on the placed netlist of commit
a6a93ab (8,532 registers of ``clk``, 70 clock gates, 7 SRAMs), each measured
by ``checks/clock_tree.tcl`` with placement estimates.

Quadrant nets built one by one
------------------------------

The first trial placed the trunk buffers, split the sinks into four
quadrant nets by location and gave the tree builder the quadrant nets and
the 70 gated nets as separate roots. Each net was balanced on its own, so
every gated branch came on top of the latency of the leaf that reached its
gate::

    FAIL  insertion        3.288 ns at u_regenerator.g_stage[0].line_q[3][3]$_DFF_P_/CLK, limit 2.7
    FAIL  skew             1.786 ns (1.501 to 3.288, mean 2.442, earliest u_equalized.u_macro/A_CLK), limit 0.6

A round of ``repair_clock_tree`` changed no cell. The gated branches must
be balanced with the rest, which the builder does only when it builds the
whole clock at once.

Trunk held, tree built below it
-------------------------------

The trunk buffers (``sg13g2_buf_8``, one below the pin and three on the
centre line about 229 um apart) were then held with ``set_dont_touch``, and
the builder built the whole clock below the centre buffer. It balanced the
gated branches, but it gave each SRAM a short branch of its own, and
serving1 was clocked 0.60 ns before the mean.

The SRAM clock pins are therefore taken off the clock before the tree is
built and hung on the nearest leaf net that has room for one more pin. The
first version of that step picked a leaf that also drove the capture gate
of serving0. Gates sit on shallow branches, so that leaf and the SRAM were
0.63 ns early::

    FAIL  skew             0.686 ns (1.759 to 2.445, mean 2.391, earliest u_window_buffers.u_serving0.u_macro/A_CLK), limit 0.6

Leaves that drive a clock gate are now passed over. Clusters up to 100 um
across took 1,728 buffers where 60 um took 2,553, at the same latency.

Quadrant buffers held
---------------------

Below the centre buffer the builder made three branches of its own rather
than the four quadrants. Four more held buffers, placed 20 um from the
centre on the side of their quadrant, now drive the quadrants (894, 656,
826 and 883 sinks). The builder still builds the whole clock in one pass
below them, so it balances the quadrants and the gated branches against
each other, and the shorter top of the tree took 0.3 ns off the insertion
delay.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
     - Clock buffers
   * - quadrant nets as separate roots
     - 3.288
     - 1.786
     - 0.843
     - about 2,700
   * - builder alone from the pin, no trunk
     - 2.191
     - 0.295
     - 0.034
     - 2,539
   * - trunk, SRAM on a leaf beside a gate
     - 2.445
     - 0.686
     - 0.632 (serving0)
     - 2,553
   * - trunk, SRAMs on register leaves
     - 2.509
     - 0.118
     - 0.062
     - 1,728
   * - trunk and held quadrant buffers
     - 2.184
     - 0.096
     - 0.035
     - 1,765

The builder alone also passes, but it keeps no trunk and gives no control
over where the tree enters the core.

After routing
-------------

On the routed and extracted layout the check reads 2.113 ns of insertion
and 0.180 ns of skew at the slow corner, and 0.899 ns and 0.074 ns at the
fast corner. The registers on port paths lie within 0.051 ns of the mean.
On the RTL of commit 925eac8 the same flow gives 2.309 ns and 0.296 ns at
the slow corner and 0.983 ns and 0.119 ns at the fast one, and sign-off's
clocks check passes with a mean arrival of 2.148 ns, 0.295 ns of skew,
0.153 ns of port skew and a clock slew of 77 ps.
The flow's extraction uses the platform's one rules file for both corners,
so only sign-off's own extraction gives each corner its own RC.
