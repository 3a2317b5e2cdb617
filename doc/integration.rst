Chip integration
================

The block ``ncic`` is a hard macro for the modem chip in IHP SG13G2. It sits
between the cell searcher and the HS-DSCH despreader, takes receive samples
on the front-end clock, taps on the core clock and configuration over the
register ring, and sends cleaned chips on the core clock. It is one flat
layout with seven SRAMs, its own power grid up to TopMetal1, and eight scan
chains. TopMetal2 is left to the chip.

This document describes release 2.6 (commit e13232a) and release
2.7 (commit e13232a), which changes only the metal and vias of
release 2.6 (see Releases). Release 2.7 is the release to take for the
chip. The figures of both come from their release run,
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone, which
builds and signs off the base layers (level ``ncic``) and the metal change
on them (level ``ncic_eco2``). Where the two releases differ, both figures
are given. Every other figure holds for both.

Sign-off gave SIGNOFF PASS at both levels, the frozen check of the metal
change included, and the run renewed ``runs/signoff.csv``. Every run of the
locked top-level testbench passed on the RTL and on the synthesized and
final netlists, and the coverage and mutant checks passed. One of the
project's own checks failed on a target that stays open and stands in the
sign-off configuration's pending list: ``check-rc-fit`` (see What was not
checked). Figures marked "sign-off" come from the sign-off reports of that
run, "own check" from the project's checks that ``make signoff`` ran around
it, and the rest from the final DEF and logs of its layout, as each section
says.


Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What changed for chip integration
   * - 1.0
     - 5656c17
     - first release of the block
   * - 1.1
     - 32fa188
     - STATUS bit 11 (SUBTRACT_SATURATED) and the read-only register 0x05
       (SATURATED), made as a functional ECO on the routed 1.0 layout, with
       the pins, outline and abstract of 1.0 and the timing models
       ``views/ncic_eco1_slow.lib`` and ``views/ncic_eco1_fast.lib`` at
       that commit
   * - 2.0
     - bf91a08
     - new base layers with the register map of release 1.1, more clock
       gates and the pins, outline and macro placement of release 1.0
   * - 2.1
     - bf1af75
     - release 2.0's RTL and boundary, with timing models written as the
       sign-off timer times each gate, and clock arrivals of its own layout
   * - 2.2
     - ba01ad6
     - release 2.1's boundary with 19 spare groups in the base layers for a
       metal-only change, and clock arrivals of its own layout
   * - 2.3
     - 48c71ce
     - STATUS bit 12 (OUTPUT_STALLED), made in metal alone on the 2.2 base
       layers, with 2.2's pins, outline and abstract and the timing models
       ``views/ncic_eco2_slow.lib`` and ``views/ncic_eco2_fast.lib`` at
       that commit
   * - 2.4
     - e34a3d3
     - new base layers from release 2.2's RTL with six faults mended,
       with release 2.2's pins, outline, macro placement and abstract (only
       the pins' antenna figures differ) and clock arrivals of its own
       layout
   * - 2.5
     - e34a3d3
     - STATUS bit 12 (OUTPUT_STALLED), made in metal alone on the 2.4 base
       layers, with 2.4's pins, outline and abstract and the timing models
       ``views/ncic_eco2_slow.lib`` and ``views/ncic_eco2_fast.lib`` at
       that commit
   * - 2.6
     - e13232a
     - new base layers from release 2.4's RTL with two faults mended, with
       release 2.4's pins, outline, macro placement and abstract (only the
       pins' antenna figures differ) and clock arrivals of its own layout
   * - 2.7
     - e13232a (this document, with 2.6)
     - STATUS bit 12 (OUTPUT_STALLED), made in metal alone on the 2.6 base
       layers, with 2.6's pins, outline and abstract and the timing models
       ``views/ncic_eco2_slow.lib`` and ``views/ncic_eco2_fast.lib``

The RTL of release 2.6 is that of release 2.4 with two faults mended. A
configuration commit that is pending when a front-end reset reaches the
core no longer ends the neighbor hold (Design review, row V5). A window
abandoned before its first whole chip now counts as an abandoned window for
the reuse of buffers, so the window after two abandoned windows no longer
takes the buffer that a complete window before them still reads (row V7).
The Specification describes the behaviour that results, and the Interface
document gives the outcomes at the ports (*Where requests meet* and
*Resets*). In release 2.5 and earlier, a commit that is pending at a
front-end reset ends the neighbor hold as well, and the neighbors then run
with frame positions of the old slot numbering until a later commit
replaces them. The register map is that of release 2.4, so STATUS bit 12
reads as zero in release 2.6.

The clock tree leaves of release 2.6 aim at 160 ps of slew at the slow
corner, where release 2.4's aimed at the libraries' 84 ps, so the tree has
fewer leaves, each driving more sinks. The chip's clock tree must be
balanced for the clock arrivals of this layout (see Clocks).

Release 2.7 changes only metal and vias on the release 2.6 base layers. It
adds STATUS bit 12 (OUTPUT_STALLED), which the Interface document describes
(*Output stall*), and the register map is otherwise unchanged. The change
connects nine spare cells of the groups ``spare_clk_04`` and
``spare_clk_14`` and reroutes 27 nets (sign-off). No cell is added,
removed, resized or moved (sign-off), so the masks of the wells, implants,
Activ, GatPoly and contacts, and TopMetal1 and TopVia1 with the supply
grid, are those of release 2.6. ``make check-masks`` found these
differences, and none on any other layer (own check):

.. list-table::
   :header-rows: 1

   * - Layer
     - Area that differs (um2)
   * - Metal1, Via1
     - 11.8, 1.7
   * - Metal2, Via2
     - 198.3, 4.7
   * - Metal3, Via3
     - 566.9, 1.4
   * - Metal4, Via4
     - 996.3, 0.6
   * - Metal5
     - 170.3

The pins, outline and abstract are those of release 2.6. The ECO's
abstract ``views/ncic_eco2.lef`` holds the same 142 pins and obstructions
as ``views/ncic.lef``, with the supply pins listed first, because the ECO's
database is read back from DEF. In the timing models of release 2.7 the
hold arc of ``m_axis_tready`` is up to 0.13 ns longer at the slow corner
(0.05 ns at the fast corner) and its setup arc up to 0.04 ns longer
(0.02 ns), since the input's buffered net now also reaches the stall gate
in ``spare_clk_04``, about 400 um away. The clock tree path of ``clk`` is
20 ps longer (6 ps at the fast corner), and every other entry moved by
34 ps at most (11 ps at the fast corner).

The clock trees and the port budgets are those of release 2.6, but the
clock reaches the registers later. The new net ``eco2_read_d`` runs down
the core's centre line on Metal4, for about 225 um on the track beside the
clock trunk net ``clk_trunk_235149``, and couples about 22 fF onto it (the
flow's extraction of the two layouts). The mean arrival of ``clk`` at the
registers is therefore 1.996 ns in release 2.7 against 1.973 ns in release
2.6 at the slow corner, and 0.827 ns against 0.820 ns at the fast corner
(sign-off). Balance the chip's tree for the arrivals of release 2.7 (see
Clocks).


Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,245.92 x 1,413.72 um (3,175,102 um2), origin at the lower left
   * - core
     - 2,225.76 x 1,391.04 um, from (10.08, 11.34) um
   * - rows
     - ``CoreSite``, 0.48 x 3.78 um
   * - macros
     - seven SRAMs, see Keep-outs
   * - utilization at the floorplan
     - 51.3% (own check)
   * - placed cells, utilization after routing
     - 52,823 standard cells and 7 SRAMs (own check), 57.9% (cell area of
       the sign-off with the SRAMs, over the core)

The die leaves 21 sites (10.08 um) on the west and east sides of the core
and three rows (11.34 um) on the south and north sides.


Pins
----

Every signal pin is a rectangle of 0.2 x 0.72 um that reaches the die edge,
its centre 0.36 um inside it. Pins on the west and east edges are on Metal3
or Metal5, pins on the north edge on Metal2 or Metal4, and the south edge
has none. The pins are those of every release since 1.0, shape for shape.
The floorplan places each one from ``flow/pins.csv``, which
``flow/pin_table.py`` generated from the release 1.0 abstract, and
``views/ncic.lef`` has the same pins at the same places. They were placed by
interface with these constraints, the pin placer spreading each group at
least two tracks apart and 20 um from the corners:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Allowed stretch (um)
     - Placed (um)
   * - ``s_axis_*``, ``fe_clk``, ``fe_rst_n``
     - west
     - y 222.68 to 733.32 (datapath band)
     - y 280.14 to 540.54
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y 733.32 to 924.66 (beside S2)
     - y 733.74 to 744.66
   * - ``ring_*``
     - west
     - y 924.66 to 1,261.42 (control band)
     - y 925.26 to 932.82
   * - ``taps_*``
     - north
     - x 814.56 to 1,431.36 (between T0 and T1)
     - x 1,266.72 to 1,400.16
   * - ``clk``, ``rst_n``
     - north
     - x 1,112.96 to 1,132.96 (the core's centre line)
     - x 1,113.12, both
   * - ``m_axis_*``
     - east
     - y 31.34 to 713.32 (datapath band)
     - y 328.86 to 532.14

Counted by edge and layer from ``flow/pins.csv``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
   * - west
     -
     - 48
     -
     - 19
     - 67
   * - north
     - 30
     -
     - 7
     -
     - 37
   * - east
     -
     - 35
     -
     - 1
     - 36
   * - south
     -
     -
     -
     -
     - 0

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge and layers
   * - ``s_axis_tdata``, ``_tvalid``, ``_tready``, ``_tuser``
     - 27
     - west, 26 Metal3 and 1 Metal5
   * - ``fe_clk``, ``fe_rst_n``
     - 2
     - west, ``fe_clk`` Metal3 (y 472.50), ``fe_rst_n`` Metal5 (y 540.54)
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - west, 11 Metal3 and 7 Metal5
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 20
     - west, 10 Metal3 and 10 Metal5, with ``ring_clk`` on Metal3
       (y 925.26) and ``ring_rst_n`` on Metal5 (y 932.82)
   * - ``taps_data``, ``_valid``, ``_ready``, ``_last``
     - 35
     - north, 29 Metal2 and 6 Metal4
   * - ``clk``, ``rst_n``
     - 2
     - north, ``clk`` Metal4 and ``rst_n`` Metal2, both at x 1,113.12
   * - ``m_axis_tdata``, ``_tvalid``, ``_tready``, ``_tlast``, ``_tuser``
     - 36
     - east, 35 Metal3 and 1 Metal5

The supply pins ``VDD`` and ``VSS`` are described under Power.

Views
-----

``make views`` writes the hand-off views of a routed layout
(``VIEWS_FLOW_DIR``, ``build/flow`` by default) into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ncic.gds``
     - the layout, with the cells and SRAMs merged in, as the flow streamed
       it
   * - ``ncic.lef``
     - the abstract: outline, signal and supply pins, and every layer that
       the block uses blocked over the whole outline
   * - ``ncic_slow.lib``, ``ncic_fast.lib``
     - timing models of the functional mode at the slow (1.08 V, 125 C) and
       fast (1.32 V, -40 C) corners, each written in a session with that
       corner alone
   * - ``ncic.v``
     - the routed netlist without supply pins and without fill cells
   * - ``ncic_pg.v``
     - the routed netlist with supply pins, fill cells included, for layout
       versus schematic
   * - ``ncic_slow.spef``, ``ncic_fast.spef``
     - parasitics of one extraction with the technology LEF's cut
       resistances, with the capacitance taken 12% high at the slow corner
       and 12% low at the fast one, as sign-off's corners take it
   * - ``ncic_func.sdc``, ``ncic_shift.sdc``
     - the constraints of the two modes as the timer read them behind the
       clock tree, with each port delay's reference pin written out

The timing models are written from the functional constraints with no
driving cell on the clock ports, which would otherwise count into every
arc. Their arcs for the raw resets (``rst_n``, ``fe_rst_n`` and
``ring_rst_n``) credit the clock insertion delay, so the chip must keep its
own bound on those inputs.

``make update-views`` copies the LEF and the two Liberty models into
``views/``, and ``make eco-update-views`` copies those of the metal change
there as ``ncic_eco2.lef``, ``ncic_eco2_slow.lib`` and
``ncic_eco2_fast.lib``. They are committed with a note of the layout they
were written from, so that chip integration can start without a build of
the block. The committed copies come from the release 2.6 and release 2.7
layouts, and sign-off holds each level's copies to the views that
``make views`` writes. At both levels the LEF was equal to them and neither
model differed in any entry.

In the same run ``make check-views-timing`` timed the routed block flat and
each model in a one-instance wrapper at both levels, and every port arc of
the models other than the raw resets' lay within 20 ps of the block at both
corners (own check). The worst was 4.5 ps on release 2.6 (setup of
``s_axis_tdata[23]``, slow corner) and also 4.5 ps on release 2.7.

Note that the RTL ties ``scan_out`` low, and the chains exist only in the
netlists. A chip-level simulation of the RTL therefore sees no scan chain,
and one of ``ncic.v`` sees the chains of this layout.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Pin
   * - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns
     - north, Metal4
   * - ``fe_clk``
     - 32.552 ns (30.72 MHz)
     - 40 ns
     - west, Metal3
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - west, Metal3

The three clocks are asynchronous to each other. Every crossing between
them ends in a synchronizer of the block or is read behind one, so the chip
needs no relation between their phases.

Clock tree and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters at the middle of the north edge and runs down a trunk
of four buffers on the core's vertical centre line to four quadrant buffers
at the core centre. The leaves drive at most eight sinks each, and 1,809 of
the 1,851 leaf buffers in the final netlist are ``sg13g2_buf_2`` (the others
``sg13g2_buf_4`` and ``sg13g2_buf_8``). ``fe_clk`` and ``ring_clk`` have
small trees of their own near the west edge.

The layout holds 146 clock gates (``sg13g2_slgcp_1``): 128 on ``clk``, 16
on ``fe_clk`` (the words of the sample FIFO) and 2 on ``ring_clk`` (the
ring node). There is one level of gating, so no gate is clocked through
another gate. The gates are sinks of the balanced tree like the
registers, and each gated branch is balanced against the free ones. The
enables are made inside the block. A few follow a port directly (the tap
store's gates follow ``taps_valid``, the sample FIFO's word gates
``s_axis_tvalid``), and sign-off times them within those ports' budgets.
``scan_en`` opens every gate.

The SRAMs ask for about 1.0 ns of hold on their inputs at the slow corner.
Their seven clock pins therefore hang on leaf nets that the clock reaches
up to about 0.5 ns before the latest register, as the specification
gives it in section Floorplan and clocking. The clock tree stage picks for
each SRAM a net that its estimate reaches between 0.40 ns before the
latest register and 0.1 ns before the registers' mean. In the run the
chosen nets were reached 0.23 to 0.32 ns before the latest register
(``build/logs/cts.log``). In the routed layout of release 2.6 the
earliest SRAM clock pin, that of R (``u_regenerated.u_macro``), is reached
at 1.756 ns at the slow corner, 0.41 ns before the latest register (own
check).

Insertion delay
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Run
   * - ``clk`` insertion delay, latest arrival
     - 2.162 ns
     - 0.944 ns
     - own check
   * - ``clk`` earliest and mean arrival, registers and SRAMs
     - 1.756 ns, 2.023 ns
     - 0.778 ns, 0.889 ns
     - own check
   * - ``clk`` skew, registers and SRAMs
     - 0.406 ns
     - 0.166 ns
     - own check
   * - ``clk`` mean arrival at the registers (latency)
     - 1.973 ns (1.996 ns in release 2.7)
     - 0.820 ns (0.827 ns in release 2.7)
     - sign-off
   * - ``clk`` skew, registers
     - 0.297 ns
     -
     - sign-off
   * - ``fe_clk`` and ``ring_clk`` mean arrival
     - 1.061 ns, 1.409 ns
     - 0.422 ns, 0.569 ns
     - sign-off
   * - clock slew, worst
     - 103 ps (typical corner)
     -
     - sign-off

The own check is ``make check-clock-tree`` on the routed database with the
flow's own extraction (``10_final.spef``), as ``make signoff`` ran it. Its
figures above are those of release 2.6, and on release 2.7 it gave an
insertion of 2.181 ns and a skew of 0.406 ns at the slow corner (0.952 ns
and 0.166 ns at the fast corner). It reads the late arrival of the rising edge at every register
and SRAM clock pin of ``clk``, so its earliest arrival and its skew are set
by an early SRAM clock, that of R at both corners. Sign-off extracts the
layout again for each corner, and its latency and skew count the 8,624
registers of ``clk`` alone, the 15 spare registers of ``clk`` among them.
The limits are 2.7 ns of insertion and 0.6 ns of skew at the slow corner,
counted over every register and SRAM clock pin.

Balancing with the searcher and the despreader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the tap link and the chip link count from the mean
clock arrival at this block's registers, and not from the clock pin. The
cell searcher and the despreader are built to the same insertion cap of
2.7 ns, so the budgets hold when the chip's clock tree delivers ``clk`` to
the registers at both ends of a link at the same moment. That moment
follows the edge at this block's ``clk`` pin by the mean arrival at its
registers (see Insertion delay). If the block at the far end of a link has
another mean arrival, balance the difference in the chip's tree, at the
clock pin of the earlier block. Any difference that is
left is skew between the two ends, which comes off the link's budget for
setup in one direction and for hold in the other.

The registers on port paths lie close to the mean, which the budgets take
as their reference:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - port registers of ``clk`` from the mean, slow and fast
     - 0.062 ns and 0.030 ns (limit 0.3 ns), 0.063 ns and 0.031 ns in release 2.7
     - own check
   * - port skew of ``clk``, functional mode, slow corner
     - 0.053 ns over 153 port registers (limit 0.5 ns), 0.054 ns over 154
       in release 2.7
     - sign-off
   * - port skew of ``clk``, shift mode, slow corner
     - 0.176 ns over 1,274 port registers (limit 1.2 ns), 0.175 ns over
       1,276 in release 2.7
     - sign-off
   * - port skew of ``fe_clk`` and ``ring_clk``, functional, slow
     - 0.051 ns over 416 registers, 0.045 ns over 25
     - sign-off


Port budgets
------------

Each SDC in ``constraints/`` creates the
three clocks on their ports, derates cell and net delays by 5% early and
late, drives every input with ``sg13g2_buf_4`` and loads every output with
20 fF. Once the clock tree exists, each port delay takes as its reference
pin the register nearest the mean arrival of its clock.

.. list-table:: Functional mode (``ncic_func.sdc``)
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay outside the block
     - Minimum
   * - ``s_axis_*``, both ways
     - ``fe_clk``
     - 13 ns
     - 0 ns
   * - ``taps_*``, both ways
     - ``clk``
     - 3.3 ns
     - 0 ns
   * - ``m_axis_*``, both ways
     - ``clk``
     - 4.6 ns
     - 0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 22.5 ns
     - 0 ns
   * - ``scan_in[0:5]``, ``scan_out[0:5]``
     - ``clk``
     - 3.333 ns (40%)
     - 0 ns
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``fe_clk``
     - 13.021 ns (40%)
     - 0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 20 ns (40%)
     - 0 ns
   * - ``rst_n``, ``fe_rst_n``, ``ring_rst_n``
     - own clock
     - into the synchronizers within one period of it, hold cut
     -
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     -

The budget of an interface holds for its handshake signal in the other
direction too (``s_axis_tready``, ``taps_ready``, ``m_axis_tready``). A
budget is the time that the chip may take outside the block, from the
reference edge to the pin for an input and from the pin to the capturing
edge for an output. Clock uncertainty is 0.25 ns on ``clk``, 1.0 ns on
``fe_clk`` and 1.5 ns on ``ring_clk`` for setup, and 0.05 ns on each for
hold.

In the shift mode (``ncic_shift.sdc``) all three clocks run at 25 MHz.
``scan_en`` and ``test_mode`` are held at 1, and every other port has 16 ns
(40% of 40 ns) each way, with a minimum of 0 ns, in the domain of its clock.
The resets belong to their own domain there (``rst_n`` to ``clk``,
``fe_rst_n`` to ``fe_clk``, ``ring_rst_n`` to ``ring_clk``), because
``test_mode`` bypasses the reset synchronizers.

In the run's sign-off, the outputs had this much slack beyond their
budgets in the functional mode: 2.223 ns for setup at the slow corner
(``m_axis_tdata[25]``) and 0.175 ns for hold at the fast corner
(``ring_out_valid``), at both levels.

The smallest hold slack of the block is at a port, in the shift mode. At
the fast corner the removal check of ``ring_rst_n`` at the first stage of
the ring node's reset synchronizer (``u_ring_node.u_reset_sync.meta_q``)
has 0.031 ns of slack against the budget's minimum of 0 ns (sign-off,
``build/signoff/ncic/timing/shift/fast_1p32V_m40C/hold.rpt``). In scan
shift the chip must therefore change ``ring_rst_n`` no earlier than the
``ring_clk`` edge reaches this block's registers, and only 31 ps is left
for skew between the chip's launch of ``ring_rst_n`` and this block's
clock. The smallest in the functional mode, 0.059 ns at the fast corner,
lies inside the block, from ``u_window_buffers.g_request[1].data[60]`` to
``A_DIN[60]`` of S1 (sign-off,
``build/signoff/ncic/timing/func/fast_1p32V_m40C/hold.rpt``), and needs
nothing from the chip.


Resets
------

Each clock domain has its own active-low reset. It is asserted
asynchronously and released through a two-stage synchronizer, which
``test_mode`` bypasses. The chip may release it at any time relative to the
clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - What the other domains see
   * - ``rst_n``
     - 100 ns (three ``fe_clk`` cycles)
     - the whole core domain: serving buffers read as zero, no tap bank is
       valid, registers take their reset values, the slot number restarts
       at 0 with the next slot marker, and the sample FIFO is emptied on
       both sides
     - ``s_axis_tready`` low from assertion until the fourth or fifth
       ``fe_clk`` edge after release; ring accesses end with ERROR
   * - ``fe_rst_n``
     - 100 ns (three ``fe_clk`` cycles)
     - the write side of the sample FIFO
     - the read side of the FIFO is cleared at the second or third ``clk``
       edge after ``fe_rst_n`` falls, and the samples that it still holds
       are lost with the window being written, which is abandoned; the
       stream waits for the next slot marker, complete windows are
       processed as usual, and the neighbors stay disabled until a commit
       written after the reset becomes active (see below)
   * - ``ring_rst_n``
     - 150 ns (three ``ring_clk`` cycles)
     - the ring node: frames inside it are lost and ``ring_out_valid`` is
       low; configuration is kept
     - nothing; an access already handed to the core completes there

After release, ``taps_ready`` (after ``rst_n``) and ``s_axis_tready``
(after both ``rst_n`` and ``fe_rst_n``) are high at the fourth rising edge
of their clock, counting the first edge that samples the release, or one
edge later if the release falls within the reset synchronizer's setup time.
The ring node forwards bytes that arrive from the fourth ``ring_clk`` cycle
after ``ring_rst_n``.

The core domain learns of ``fe_rst_n`` through a two-stage synchronizer of
its own on ``clk``, which ``test_mode`` does not bypass, and clears the
FIFO's read side in step with ``clk``. A front-end reset therefore changes
no core register between ``clk`` edges, and the chip needs no relation
between the fall of ``fe_rst_n`` and ``clk``. Whether the last samples
accepted before the reset are still in the FIFO at the clear is not
specified at the ports, so a window that they complete is either processed
or abandoned, and its chips are never corrupted. The Interface document
gives the full behaviour, including the neighbor hold and the merging of a
front-end reset with the reset before it (*Where requests meet* and
*Resets*).

To end the neighbor hold after a front-end reset, write and commit the
configuration again after the reset. A commit that is pending at the reset
still becomes active at the next processing slot start, with its
registers, but leaves the neighbors disabled. A commit made while it is
pending is ignored, so wait until COMMIT_PENDING clears before you commit
again.

The clock gates open while ``rst_n`` is low. A chip-level simulation that
starts with ``rst_n`` already low, and so sees no falling edge, clocks the
reset values into the gated registers by the second ``clk`` edge, well
within the minimum low time.


Test
----

``test_mode`` high bypasses the reset synchronizers, so the reset pins reach
the flops directly. ``scan_en`` high makes the scan flops shift, disables
the SRAMs and opens every clock gate. Both must be held low in functional
operation. ``scan_en`` reaches every flop through the balanced buffer tree
that detailed placement builds on every net of nine or more sinks, within
the fanout limit of 8.

Every flop of the layout is a scan flop on one of eight chains, kept apart
by clock. Scan stitching orders each domain's flops in horizontal bands of
40 um and cuts them into chains of equal length, and no chain ends on the
first stage of a synchronizer. Scan stitching traces the clock of a gated
flop through its gate to the clock port. The counts below are those of
``5_scan_stitch.chains`` of the release 2.6 layout, the 19 spare registers
included. The scan shift simulation in the run passed on the final
netlist of release 2.6 (8 chains, 21,570 shifts, own check) and on that of
release 2.7 (8 chains, 21,570 shifts).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0 to 3
     - ``clk``
     - ``scan_in[0:3]``, ``scan_out[0:3]``
     - 1,437 each
   * - 4 and 5
     - ``clk``
     - ``scan_in[4:5]``, ``scan_out[4:5]``
     - 1,438 each
   * - 6
     - ``fe_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 426
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 182

That is 9,232 flops, at most 2,000 a chain. The order of each chain, from
``scan_in`` to ``scan_out``, is written by scan stitching to
``5_scan_stitch.chains`` in the layout folder, one chain a line. It is not
among the views. The simulation shifted all three clocks together at
25 MHz, with ``test_mode`` and ``scan_en`` high and the resets released.
Capture was not simulated.


Spare cells
-----------

The base layers hold 19 groups of spare cells, so that the next functional
change to the block can be made in metal and vias alone, on this release's
routed database. Each group holds one scan register and eleven gates
(specification, Floorplan and clocking, Spare cells), 159.7 um2 of cells,
with every gate input tied low and every gate output open. The groups of
each clock cover its registers: every register lies within 410 um of a group
whose register is on its clock (15 groups on ``clk``, 2 on ``fe_clk``, 2 on
``ring_clk``), the farthest 401.1 um on ``clk``, 387.0 um on ``fe_clk``
and 357.1 um on ``ring_clk`` (own check). The 228 spare cells take
3,035 um2. Release 2.7 used nine cells for STATUS bit 12: the ``nor2``, the
register and an inverter of ``spare_clk_04``, and the ``a21oi``, the
``o21ai``, a ``nand2``, the register and two inverters of ``spare_clk_14``.
The other 17 groups, and the unused cells of those two, stay as they were
for the next change.

A change holds the wiring of every net that it does not change, so a spare
pin that lies under a Metal2 wire of another net can take no via. The
mapping of STATUS bit 12 passed over seven ``clk`` groups for that reason
(``spare_clk_03``, ``05`` to ``07``, ``09``, ``10`` and ``13``, in
``build/eco2/flow/eco_changes.rpt``). Check the pins that your change needs
in the same way before you choose its groups.

Spares are found by name, ``spare_<clock>_<NN>_<kind>_<index>`` (for example
``spare_clk_07_nand2_1`` or ``spare_ring_clk_01_reg_0``); ``spare_plan.csv``
in the layout folder lists each group's point. Each spare register is
clocked, reset-free (its reset pin tied high), data tied low and on its
domain's scan chain from the start, so a change rewires its data pin and
output and keeps its clock and chain.

The groups stand at these points (the mean of their cells' lower left
corners in the final DEF, in um from the die's lower left corner). The last
column counts the registers of the group's clock within 400 um of its
planned point, which is the reach less 10 um kept for legalization
(``spare_plan.csv``):

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - x, y (um)
     - Registers within 400 um
   * - spare_clk_00
     - ``clk``
     - 2010, 12
     - 698
   * - spare_clk_01
     - ``clk``
     - 2228, 207
     - 700
   * - spare_clk_02
     - ``clk``
     - 29, 227
     - 88
   * - spare_clk_03
     - ``clk``
     - 809, 227
     - 850
   * - spare_clk_04
     - ``clk``
     - 1611, 220
     - 1162
   * - spare_clk_05
     - ``clk``
     - 410, 606
     - 1213
   * - spare_clk_06
     - ``clk``
     - 1209, 606
     - 1261
   * - spare_clk_07
     - ``clk``
     - 2010, 604
     - 1052
   * - spare_clk_08
     - ``clk``
     - 31, 1006
     - 203
   * - spare_clk_09
     - ``clk``
     - 808, 1008
     - 661
   * - spare_clk_10
     - ``clk``
     - 1612, 1007
     - 492
   * - spare_clk_11
     - ``clk``
     - 2228, 1008
     - 394
   * - spare_clk_12
     - ``clk``
     - 412, 1253
     - 413
   * - spare_clk_13
     - ``clk``
     - 2009, 1252
     - 483
   * - spare_clk_14
     - ``clk``
     - 1210, 1395
     - 746
   * - spare_fe_clk_00
     - ``fe_clk``
     - 30, 267
     - 422
   * - spare_fe_clk_01
     - ``fe_clk``
     - 1212, 1395
     - 2
   * - spare_ring_clk_00
     - ``ring_clk``
     - 903, 622
     - 157
   * - spare_ring_clk_01
     - ``ring_clk``
     - 28, 826
     - 23

A change is made as follows. Start from the routed database of the release
that it changes. Disconnect the spare inputs that the change uses from
their tie nets and connect them, and the spare outputs, to the changed
nets. Destroy the wires
of every net whose pins changed, route them again incrementally (global,
then detailed), and extract and sign off the result with the base layers
frozen. Only Metal1 to Metal5 and Via1 to Via4 may change. The wells,
implants, Activ, GatPoly, contacts, TopMetal1 and every placed cell stay as
they are, so the change costs no new base-layer masks. The timing of a
change must be checked on its own: the reach only promises that a detour
through two spares fits the 0.85 ns that the clock tree checkpoint keeps in
hand, not that the changed path had that slack.


Power
-----

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. Each is
a single pin of 23 TopMetal1 shapes, 4.0 um wide, in the routed DEF of the
run:

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps across the die
     - Short strap
   * - ``VDD``
     - 22, at x 68.48 to 2,185.28 um, pitch 100.8 um, y 11.12 to
       1,402.60 um
     - x 2,210.78 um, y 648.93 to 971.46 um
   * - ``VSS``
     - 22, at x 60.48 to 2,177.28 um, pitch 100.8 um, y 10.71 to
       1,403.01 um
     - x 2,219.90 um, y 648.96 to 971.49 um

The chip connects its grid to these straps from TopMetal2. The block's grid
below them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - horizontal straps across the core, each on a rail of its own net
     - 1.2 um
     - 105.84 um
   * - Metal5
     - horizontal straps over each SRAM and its halo
     - 2.0 um
     - 25.2 um
   * - TopMetal1
     - vertical straps, the supply pins
     - 4.0 um
     - 100.8 um

The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to the
Metal5 straps over them. No signal is routed on TopMetal1 or TopMetal2
(sign-off: no net above Metal5, no wire on TopMetal1 or TopMetal2).

The workload run of the testbench on the final netlist drew 32.10 mW at the
typical corner (sign-off), about 27 mA at 1.2 V, and 32.11 mW in release
2.7. The spare cells take 0.083 mW of it (sign-off, power by instance).
Sign-off groups the power of release 2.6 as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - sequential cells
     - 15.78
   * - clock network
     - 6.91
   * - combinational logic
     - 6.11
   * - SRAMs
     - 3.30
   * - total
     - 32.10

Leakage is 0.014 mW of the total. Power at the slow and fast corners,
glitch power and the power of scan shift were not measured.

IR drop
~~~~~~~

The static IR drop limit is 2% of the supply on each rail, and in a
hierarchy the drops of the levels add. Sign-off in the run measured the
block's own drop with ideal supplies on its 23 pin shapes of each net:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Where
   * - ``VDD``
     - 0.091% (1.09 mV)
     - ``u_mac_array.g_lane[0].u_lane.product_i[30]$_DFF_P_`` at
       (424.4, 945.5) um
   * - ``VSS``
     - 0.264% (3.17 mV)
     - ``hold36792`` at (11.5, 223.2) um

The block therefore takes 0.09% of the 2% on ``VDD`` and 0.26% on ``VSS``,
and the chip's grid down to the TopMetal1 straps may drop the remaining
1.91% and 1.74%. The drop was
computed from each cell's power in the workload run at the typical corner.
The block holds no decap cells, because they break rule M1.b beside routed
Metal1.

Electromigration
~~~~~~~~~~~~~~~~

``make check-em`` compares the current of every grid segment and via in
sign-off's static solution with the DC limits of the SG13G2 Process
Specification (section 2.15, Maximum Current Densities), derated from
105 C to 125 C by a factor of 0.5. In the run all 663,005 segments
and vias of release 2.6 lay within their limits (own check):

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst current
     - Limit
     - Ratio
   * - Metal1
     - 0.087 mA
     - 0.220 mA
     - 0.397
   * - Via1 to Via4
     - 0.062 mA
     - 2.00 mA
     - 0.031
   * - Metal4
     - 0.014 mA
     - 2.81 mA
     - 0.005
   * - Metal5
     - 0.024 mA
     - 1.20 mA
     - 0.020
   * - TopVia1
     - 0.062 mA
     - 2.80 mA
     - 0.022
   * - TopMetal1 strap, fed from one end
     - 2.47 mA
     - 30.0 mA
     - 0.082

The worst segment is a ``VDD`` rail on Metal1, 0.44 um wide, at
(1,170.0, 1,300.3) um. The currents are the workload's average
at the typical corner.


Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Macro
     - Lower left (um)
     - Size (um)
     - Orientation
   * - S0
     - ``u_window_buffers.u_serving0.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 10.08, 11.34
     - 784.48 x 191.34
     - MX
   * - S1
     - ``u_window_buffers.u_serving1.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 798.40, 11.34
     - 784.48 x 191.34
     - MX
   * - S2
     - ``u_window_buffers.u_serving2.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 122.72, 733.32
     - 784.48 x 191.34
     - R0
   * - E
     - ``u_equalized.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1,338.72, 733.32
     - 416.64 x 191.34
     - MX
   * - R
     - ``u_regenerated.u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1,759.20, 733.32
     - 416.64 x 191.34
     - MX
   * - T0
     - ``u_tap_store.u_bank0.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 10.08, 1,281.42
     - 784.48 x 118.78
     - R0
   * - T1
     - ``u_tap_store.u_bank1.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1,451.36, 1,281.42
     - 784.48 x 118.78
     - R0

Inside the block:

* Every SRAM has a 20 um halo in which no row is left, so no cell stands
  within 20 um of a macro.
* The two gaps between abutted SRAMs, 3.84 um wide, are blocked on Metal1
  to Metal4 (x 794.56 to 798.40 um, y 11.34 to 202.68 um between S0 and
  S1; x 1,755.36 to 1,759.20 um, y 733.32 to 924.66 um between E and R).
  No wire runs there, and the gap keeps the SRAMs' wells and buried
  n-layers apart.
* The 60 um channel east of R (x 2,175.84 to 2,235.84 um, y 733.32 to
  924.66 um) has a soft placement blockage, because a packed channel
  overflows at its mouth in global routing.
* The middle row leaves a 431.52 um gap (x 907.20 to 1,338.72 um) on the
  core's centre line for the clock trunk and the upright traffic between
  the bands, since the SRAMs block Metal1 to Metal4.

For the chip, the block uses every layer from Metal1 to Metal5 for signals
and TopMetal1 for its supply straps, and its abstract blocks each of them
over the whole outline. Chip wires may therefore cross the block only on
TopMetal2, and reach it only at its pins. The keep-outs above lie inside
the outline and need nothing from the chip.


What was not checked
--------------------

* The inside of the SRAMs. DRC and LVS take them as black boxes.
* The kit's density rules, which neither sign-off nor any other run
  checked.
* The kit's extra DRC rules in the release run. Sign-off ran the 590 main
  rules only, because the configuration leaves the extra rules out for
  their run time of about two hours on this die. They ran separately on the
  release 2.7 layout, whose masks equal those of the release run's, and
  all 862 rules left no marker outside the SRAMs (9,112 s). The release 2.6
  GDS alone, which differs from it only on Metal1 to Metal5 and Via1 to
  Via4, was not run with them.
* Dynamic IR drop, and peak or RMS currents in the grid. Sign-off judged
  the static drop only, and the electromigration check judged the average
  currents only.
* Flat timing of the block in the chip. The block is signed off alone, with
  the port budgets above.
* Capture in the scan shift simulation, and the timing of a shift other
  than by sign-off's shift-mode analysis.

One of the block's own targets stays open in the sign-off configuration,
and ``make signoff`` failed on its check in the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Release 2.6
   * - ``check-rc-fit``
     - the flow's RC table brings 90% of the nets over 50 um within 10% of
       extraction
     - 52.6% (8,874 of 16,875 nets), open

It concerns the flow's estimates before routing, and the checks of the
layout passed in sign-off with it open. The Technology set-up document
describes it. The margin table and the views timing passed in the run.
