Physical flow
=============

The block ``ncic`` is built from RTL to a routed layout and its GDS by make,
with one Tcl script a stage. Each stage reads the checkpoint of the stage before
it and writes its own under ``build/flow``, so a change reruns only the
stage that it touches and those after it. The tools behind each step are
listed in ``tools/README.rst``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - netlist ``build/synth/ncic.v`` and cell count ``build/synth/cells.rpt``
   * - ``make floorplan``
     - ``build/flow/1_floorplan.odb`` and ``.def``
   * - ``make place``
     - ``build/flow/6_place.odb``, ``.def`` and ``.v``, with the timing
       report ``6_place.timing.rpt``
   * - ``make cts``
     - ``build/flow/7_cts.odb``, the clock tree with setup and hold repaired
   * - ``make global_route``
     - ``build/flow/8_global_route.odb``, with the congestion and antenna
       reports
   * - ``make detailed_route``
     - ``build/flow/9_route.odb`` and the router's marker report
       ``9_route.drc.rpt``
   * - ``make final``
     - ``build/flow/10_final.odb``, ``.def``, ``.v`` and ``.spef``, with the
       extracted timing report ``10_final.timing.rpt``
   * - ``make gds``
     - ``build/flow/ncic.gds``
   * - ``make check-clock-tree``
     - insertion delay, skew and port-register arrival of ``clk``, measured
       on ``7_cts.odb`` or on the database that ``CHECK_CLOCK_DB`` names
   * - ``make flow-ci``
     - the flow through global placement and scan stitching, then the flow
       checks
   * - ``make picture``
     - ``doc/ncic_placed.png`` from the placed DEF, and
       ``doc/ncic_routed.png`` once the final DEF exists

Logs are written to ``build/logs``, one a stage, with the stage's run time
in a ``.time`` file beside it. From a clean checkout the flow reaches the
GDS in about three minutes on eight threads, of which the clock tree takes
one and routing about one. ``THREADS`` (8 by default) sets the thread
count of every step, and it is pinned so that two runs of the same inputs
give the same layout.

A stage reruns when the content of one of its inputs changes: its script,
the common scripts, the constraints, the generated cell lists or the
checkpoint before it. Dates do not count. Each stage keeps the hash of its
inputs in ``build/stamps``, and ``make clean`` removes all of it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
     - Work
   * - technology set-up
     - ``flow/tech.tcl``
     - ``build/tech``
     - cell lists, routing tracks and paths of the kit's views
   * - synthesis
     - ``tools/synth.tcl``
     - ``build/synth/ncic.v``
     - netlist at the slow corner, aimed at 6.3 ns a stage
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``1_floorplan``
     - core, rows, tracks, macros, halos, soft blockages and pins
   * - scan swap
     - ``flow/scan_swap.tcl``
     - ``2_scan_swap``
     - every flop replaced by the scan flop of the same reset type
   * - power grid
     - ``flow/pdn.tcl``
     - ``3_pdn``
     - Metal1 rails, Metal5 and TopMetal1 straps, SRAM grid
   * - global placement
     - ``flow/place_global.tcl``
     - ``4_place_global``
     - timing-driven spread of the cells over the free core, netlist left
       as synthesized
   * - spare cells
     - ``flow/spares.tcl``
     - ``4_spares``
     - spare groups planned over the placed registers and placed at their
       points, inputs tied
   * - scan stitching
     - ``flow/scan_stitch.tcl``
     - ``5_scan_stitch``
     - chains by clock domain, ordered by location
   * - detailed placement
     - ``flow/place_detail.tcl``
     - ``6_place``
     - legal placement, balanced trees on wide nets, port buffers, design
       repair, timing report
   * - clock tree
     - ``flow/cts.tcl``
     - ``7_cts``
     - trunk, tree, SRAM clock pins ahead of the leaves, setup and hold repair at
       both corners
   * - global route
     - ``flow/global_route.tcl``
     - ``8_global_route``
     - routes, repair on them, antenna diodes
   * - detailed route
     - ``flow/detailed_route.tcl``
     - ``9_route``
     - fill cells, routes on Metal1 to Metal5, antenna and wiring checks
   * - final views
     - ``flow/finish.tcl``
     - ``10_final``
     - database, DEF, netlist, extraction with the technology's
       resistances, timing
   * - GDS
     - ``flow/gds.py``
     - ``ncic.gds``
     - the final DEF merged with the layouts of the cells and SRAMs

``flow/flow_checks.tcl`` runs after scan stitching in ``make flow-ci``. It
fails when a query of the constraints matches nothing, when the timer finds
an unconstrained endpoint, an unclocked register or a loop, when a macro is
turned, off the manufacturing grid, outside the core or overlapping another
one, and when a supply pin or the grid is not connected.

Technology set-up
-----------------

``flow/tech.tcl`` reads the installed platform and writes the cell lists to
``build/tech/cells.tcl``. It starts from the kit's own lists and only bars
more cells, so every list stays within what the PDK supports.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
   * - don't use (layout)
     - the platform's list, tri-state drivers, latches, ``sg13g2_buf_16``,
       ``sg13g2_inv_16``, ``sg13g2_sdfbbp_1``
   * - don't use (synthesis)
     - the layout list, scan flops, delay cells, fill and antenna cells
   * - clock tree
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` (root)
   * - hold
     - ``sg13g2_dlygate4sd1_1`` to ``sd3_1``, ``sg13g2_buf_1``
   * - tie
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
   * - fill
     - the platform's fill without decap cells (``sg13g2_fill_1``,
       ``sg13g2_fill_2``)
   * - antenna
     - ``sg13g2_antennanp``

The 16x buffer and inverter are barred because the Liberty fanout limit of
8 leaves them nothing to drive. Decap cells are left out of fill because
they break rule M1.b next to routed Metal1. Routing tracks on Metal1 to
Metal5 have a pitch of 0.48 um in x (the site width) and 0.42 um in y (the
Metal1 pitch), which puts them on the cell pins.

``flow/rc.tcl`` holds the per-layer resistance and capacitance for the
estimates before routing, fitted to OpenRCX extraction of this block as the
section on the RC table describes.

Floorplan
---------

The outline is fixed: a core of 2,225.76 x 1,391.04 um, which the
specification derived once from the netlist frozen with the RTL (its
standard cells plus the 796,108 um2 of the seven SRAMs at a starting
utilization of 0.52, 1.6 times as wide as tall, in whole rows of 3.78 um
and sites of 0.48 um). The die leaves 10.08 um on the left and right and
11.34 um at the bottom and top for the pins: 2,245.92 x 1,413.72 um. The
floorplan stage reports the starting utilization of the netlist it gets.

The SRAMs are found by their masters (``RM_IHPSG13_1P_*``) and told apart
by their instance names. Every SRAM pin lies on the bottom edge, so each one
is placed in R0 (pins down) or MX (pins up) to face the logic that uses it.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Orientation
     - Position
   * - T0
     - ``u_tap_store/u_bank0``
     - R0
     - north-west corner
   * - T1
     - ``u_tap_store/u_bank1``
     - R0
     - north-east corner
   * - S0
     - ``u_window_buffers/u_serving0``
     - MX
     - south-west corner
   * - S1
     - ``u_window_buffers/u_serving1``
     - MX
     - south edge, abutting S0 (3.84 um apart)
   * - S2
     - ``u_window_buffers/u_serving2``
     - R0
     - middle row, west of the centre gap
   * - E
     - ``u_equalized``
     - MX
     - middle row, east of the centre gap
   * - R
     - ``u_regenerated``
     - MX
     - middle row, abutting E (3.84 um apart)

The middle row sits 60% of the way up the free height between the south
and north rows, which makes the datapath band below it larger than the
control band above. Its gap is centred on the core's vertical centre line,
so the clock trunk runs straight down from the north edge. E and R together
are 48.8 um wider than S2, so S2 stands 48.8 um further from the west edge
than R stands from the east edge. Both edge channels are 60 um or more where
the core leaves a gap of at least 150 um, else R goes flush with the east
edge. Every macro has a 20 um halo in which no row is left. Channels under
100 um between a macro and the core edge get a soft placement blockage, to
avoid packing cells where the routes leave the channel.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Stretch
   * - ``s_axis_*``, ``fe_clk``, ``fe_rst_n``
     - west
     - datapath band
   * - ``test_mode``, ``scan_*``
     - west
     - beside S2
   * - ``ring_*``
     - west
     - control band
   * - ``taps_*``
     - north
     - between T0 and T1
   * - ``clk``, ``rst_n``
     - north
     - 20 um about the centre line
   * - ``m_axis_*``
     - east
     - datapath band

Pins on the west and east edges use Metal3 and Metal5, those on the north
edge Metal2 and Metal4. Release 1.0 placed them within these stretches with
the pin placer, which spreads them by the netlist's connectivity, so a new
netlist would move them. Since the chip places the block by its abstract,
the floorplan now places every pin at its release 1.0 layer, position and
size from ``flow/pins.csv``. ``make pin-table PIN_LEF=FILE PIN_SOURCE=TEXT``
writes that table from an abstract with ``flow/pin_table.py``; the
committed table comes from the release 1.0 abstract (5656c17). The
floorplan stops on a port missing from the table or a table row that names
no port.

Placement and wide nets
-----------------------

Global placement is timing-driven, but leaves the netlist as synthesis wrote
it (``-keep_resize_below_overflow 0``). Its own buffering strings the loads
of a wide net behind one buffer after another, each at a fanout of eight:
on the layout of be8d018 a decoded select of the MAC lanes reached its
loads through six ``sg13g2_buf_1`` in a row, the core reset through 17 and
``scan_en`` through 12.

After scan stitching and legalization, detailed placement first takes out
the synthesized netlist's buffers, then gives every signal net of nine or
more sinks, other than clocks and tie nets, a balanced tree
(``flow/fanout_tree.tcl``): the sinks are cut by place into groups of at
most eight by halving along the longer side, each group gets a buffer at its
centre (``sg13g2_buf_2``, then ``buf_4`` and ``buf_8`` at the higher
levels), and the same is done to the buffers until the driver has eight
loads or fewer. A group of one load gets no buffer: the load stays on the
net and is counted with the buffers at the next level. Repair then sizes
the tree and adds repeaters where a branch is long.

``make buffer-strings`` lists, at each checkpoint of a layout, the signal
nets behind which buffers drive buffers three or more deep, with the buffers
by name and the largest groups of loads. ``runs/buffer_strings.rst`` records
the lists before and after.

Spare cells
-----------

The spare cell stage runs after global placement, because the plan needs the
registers where they will stay. ``flow/spare_reach.tcl`` first times the
detours of the specification (Floorplan and clocking, Spare cells) against
the clock tree checkpoint's setup margin in ``flow/margins.csv`` and writes
the reach to ``spare_reach.csv``. ``flow/spares.tcl`` then writes every
placed cell with its clock domain and unit, ``flow/spare_plan.py`` plans the
points of each domain (``spare_plan.csv``, and ``spare_regions.csv`` with
each region's share of the logic and of the groups), and the stage places
the mix of ``flow/spare_group.csv`` at each point in two short rows.

Every gate input and each register's data pin go to a tie-low net and the
register's reset to a tie-high net, so that tie sharing in detailed placement
treats them like the other tied pins. Each register is connected to its
domain's clock port and to ``scan_en``, with its scan input on its own output
until scan stitching puts it on its domain's chain.

Detailed placement sets the spare gates ``dont_touch`` once the ties are
shared, because repair would otherwise remove or resize gates whose outputs
are open. The spare registers are held only after the clock tree is built,
since the tree builder stops on a sink that it may not touch. Before they
were held, one was sized up to drive a long scan wire.

The floorplan check holds the placed groups to the plan: their count by
clock and mix, every register within the reach of a group of its clock, each
group within 30 um of its point, the inputs tied and the outputs unloaded
(``checks/README.rst``).

Area recovery
-------------

Detailed placement sizes the logic for setup and area before its timing
report. A setup repair with a margin of 0.2 ns sizes cells on paths that
meet as well, mostly down, and a power recovery then gives up the slack
above 0.6 ns (``repair_timing -recover_power 100 -setup_margin 0.6``). The
clock tree stage's setup repair sizes no cell down (``-skip_size_down``),
and after its setup and hold repair the stage recovers area again, ahead of
its own report, with the same 0.6 ns kept. Each checkpoint therefore times
the sizes that the block keeps, and no path that placement timed is slowed
below 0.6 ns behind its back. Before that, once the ties are shared, ties
with few loads are emptied into neighbours that have room within the same
reach. The run record *Checkpoint
margins* (Release 2.2) gives what the other orders of these steps cost.

Tie cells
---------

Every flop of the kit has a reset pin, so synthesis ties the reset pin of
each flop without a reset high, and it ties the SRAMs' mask, BIST and delay
pins and a few flop data inputs as well. It leaves one ``sg13g2_tiehi`` and
one ``sg13g2_tielo`` driving all of them. Detailed placement
(``flow/tie_cells.tcl``) gathers these pins by place into groups of at most
eight, the kit's fanout limit, and gives each group a tie cell on the row
nearest to its centre. The pins are taken from west to east, each free pin
starting a group with its nearest free neighbours, and a member is dropped
while it lies out of reach of the group's tie.

The reach follows from noise on an unused reset pin. A tie cell holds its
net through one transistor of about the size of the output of an
``sg13g2_inv_1``, and ``RESET_B`` is asynchronous, so a glitch deep enough
clears the flop at any time. In the worst case the neighbours that couple to
the net switch together and faster than the tie cell restores it, and the
net then moves by the coupled share of its capacitance. About half of the
extracted wire capacitance of this block is coupling (RC table), so a net of
n pins with L of wire moves by

::

    dV / VDD = 0.5 c L / (c L + n C_pin)

with c = 0.147 fF/um for signal wires and C_pin = 4.83 fF for ``RESET_B`` of
``sg13g2_sdfrbpq``. Holding the glitch to a quarter of the supply, half the
way to the input's switching point, needs c L <= n C_pin, or at most 33 um
of wire for each pin of the net. A route is never longer than a star from
the tie to every pin, so a tie with each of its pins within 30 um meets the
bound at any fanout, and the 3 um left over take up the small moves of
the loads in later repairs. Distances are Manhattan, from the tie's centre
to the pin.

The rows stop at the 20 um halo of each SRAM, so no tie can come nearer to
an SRAM pin than that. The SRAM pins are sampled at the SRAM's clock edge,
where a reset pin acts at any time, and they may lie 50 um from their tie,
the halo and the 30 um.

Legalization moves a tie by up to about 15 um in a packed register bank, so
the plan is followed by up to three rounds: the placed ties take the pins
nearest first, up to eight each and within reach, and the pins left over
get new ties planned 15 um inside their reach, which are then legalized.
In the third round each pin still left gets a tie of its own. The ties
are then fixed in place and held from repair, which would otherwise merge
them, buffer them or move them, and the stage stops if a tie is left without
a load or with more than eight. Global routing checks them again.

.. list-table::
   :header-rows: 1

   * - Figure
     - One tie a pin
     - Shared ties
   * - tie cells
     - 9,316
     - 1,564
   * - tie cell area
     - 67,612 um2
     - 11,351 um2
   * - farthest flop pin from its tie
     - 26.7 um
     - 33.6 um
   * - largest mean distance of a flop tie's pins
     - 26.7 um
     - 27.8 um
   * - farthest SRAM pin from its tie
     - 39.0 um
     - 49.8 um

The figures are read at global route, on the release 1.1 RTL, from the
flow before and after the change (run record *Tie cells, buffers and hold
cells*).

Power grid
----------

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
     - vertical straps, the block's supply pins
     - 4.0 um
     - 100.8 um

TopMetal2 is left to the chip. The rails join the TopMetal1 straps through
stacked vias. A stack cannot pass a Metal5 strap, so each core strap lies on
a rail of its own net and joins it with single cuts every 4.8 um, which
leave Metal2 to Metal4 free to cross under the strap. The core straps are
kept under 1.4 um wide, because a wider Metal5 wire needs two cuts on each
via from below (the LEF's MINIMUMCUT rule), and a single split cut breaks
it. Over the SRAMs the
Metal5 straps join the upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and
``VSS!``. ``VDD!`` covers only the 38.8 um next to the pin edge, so the
25.2 um pitch crosses it at least once.

The widths follow from a rough estimate of 60 mW at 1.2 V (50 mA), or about
25 mA/mm2 of core, with the SRAMs counted at a full access rate. The chip
feeds the block along its TopMetal1 straps. A Metal1 rail (0.31 ohm/um)
that runs 100.8 um between two straps of its net carries about 8 uA and
drops under 0.1 mV, and its stacked via adds about as much. The static drop
is therefore far below the 2% of the supply that each rail may lose, and
the pitch is set by routing instead. TopMetal1 carries no signals. The
Metal5 core straps take 2.3% of that layer, and those over the SRAMs take a
sixth of it, since Metal5 is the only layer on which signals cross them.

Scan
----

The scan swap runs right after the floorplan because the router's own scan
replacement crashes on this kit once the power grid exists. Each flop is
rebuilt as ``sg13g2_sdfrbp`` or ``sg13g2_sdfrbpq`` of the same drive, its
scan enable on ``scan_en`` and its scan input on its own output until
stitching. The clock gates are ``sg13g2_slgcp_1`` instances of the RTL,
which drives their test enable from ``scan_en``.

Stitching follows global placement. Each flop's clock is traced back
through buffers and clock gates to its port, and the chains are kept apart
by clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 5
     - ``clk``
     - ``scan_in[0:5]``, ``scan_out[0:5]``
   * - 6
     - ``fe_clk``
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``

A domain's flops are ordered in horizontal bands of 40 um, alternating in
direction, and cut into chains of equal length. A chain holds at most 2,000
flops, and the stage stops if a domain needs more. No chain ends on the
first stage of a synchronizer: the last flop of a chain is one whose data
comes from logic of its own domain, not from another domain, a port or a
tie cell. ``scan_en`` reaches every flop through a buffer tree that design
repair builds within the fanout limit of 8.

Clock tree
----------

The core clock enters at the middle of the north edge. Four trunk buffers
(``sg13g2_buf_8``) carry it down the core's vertical centre line, one below
the pin and three about 229 um apart, the last at the core centre. The
centre line passes through the gap of the middle row, so the trunk meets no
macro. Beside the centre buffer four more drive one quadrant each, and every
register and clock gate goes to the quadrant on its side of the centre. The
trunk and quadrant buffers are held as placed, and the tree builder grows
the rest of the clock below them in one pass, so it balances the quadrants
and the gated branches against each other. Its leaves drive at most eight
sinks, because the kit's fanout limit of 8 binds clock nets too, and span
at most 200 um. A leaf is an ``sg13g2_buf_2``, which drives eight clock pins
over 200 um with a slew well within the limit. The builder's own choice of
``buf_4`` and ``buf_8`` for the leaves cost 5,200 um2 of cell area and their
clock power for no gain in skew, and with a span of 100 um, 893 of the 1,950
leaves drove only two to four pins, mostly registers behind a gate spread
wider than that (run record *SRAM clock ahead of the registers*). Left to
the libraries, the leaves aim at a slew of 84 ps at the slow corner, which
kept them at 4.5 sinks on average (1,904 leaves for 8,624 sinks) and put
the cell area of release 2.6 at 1,000,700 um2, over its goal. They aim at
160 ps instead, since the sign-off limits the clock-pin slew to 150 ps at
the typical corner, and the tree then has 1,706 leaves and takes about
4,000 um2 less (run record *Release 2.6 and 2.7*).

The builder gives a macro a short branch of its own, which clocked the SRAMs
up to 0.6 ns early. The seven SRAM clock pins are therefore taken off the
clock before the tree is built and hung back on it afterwards. The SRAMs
ask for about 1.0 ns of hold on their inputs at the slow corner, so each
is clocked somewhat ahead of the registers, which takes the place of delay
cells on their data and address pins. With placement parasitics, each SRAM
goes on the nearest clock net with room for one more pin whose driver the
clock reaches no earlier than the latest register less 0.45 ns and no
later than the registers' mean less 0.1 ns, and never on a net that drives
a clock gate. Routed, that puts the SRAMs up to about 0.5 ns ahead of the
latest register, with the skew over registers and SRAMs within the 0.6 ns
limit. ``fe_clk`` and ``ring_clk`` get trees of their own from their pins
on the west edge.

After the tree the constraints are read again, with ``clock_tree_built``
set, so that the port budgets count from the mean clock arrival at the
registers. Setup is then repaired with 0.2 ns in hand and hold with 0.1 ns,
at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners together.
Delay cells on the SRAM input nets cover what is left of the hold that the
SRAMs ask, about 1.0 ns at the slow corner and 0.4 ns at the fast one. The buffer of every
input is held from here on, because setup repair would otherwise take out
the buffer of ``rst_n``, whose removal check counts only in shift mode.

You can measure the tree on any checkpoint with ``make check-clock-tree``,
naming the database in ``CHECK_CLOCK_DB`` and, for a routed one, its SPEF
file in ``CHECK_CLOCK_PARASITICS``. The check reads the late arrival of the
rising edge at every register and SRAM clock pin of ``clk`` and fails when
a limit is missed or a figure cannot be read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit at the slow corner
   * - insertion delay, the latest arrival
     - 2.7 ns
   * - skew, latest less earliest arrival
     - 0.6 ns
   * - registers on port paths, from the mean arrival
     - 0.3 ns

The fast corner is reported beside them. ``make check-clock-tree-bad``
runs the check against an insertion limit of 0.5 ns and passes only when
the check fails.

Routing
-------

Signals and clocks are routed on Metal2 to Metal5 globally and on Metal1
to Metal5 in detail. TopMetal1 carries only the supply and TopMetal2 is
left to the chip. Global routing keeps back part of each layer's capacity:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity kept back
   * - Metal2
     - 25%
   * - Metal3
     - 40%
   * - Metal4
     - 5%
   * - Metal5
     - 15%

Vertical traffic between the bands can pass the middle row only in its gap
and in the channels beside it, on Metal2 and Metal4, so those two layers
keep back less than the others. After the first route the design is
repaired on the routes and routed again in full, and hold is repaired once
more on an incremental route. If that leaves an edge over the kept
capacity, the whole design is routed again. An edge may then stay one track
over the kept capacity only where the router reports the real tracks free
(GRT-9010) and ends without error; the stage says so in its log, and
detailed routing with its marker check follows. The stage stops with an
error on any edge further over, because detailed routing must not start on
such a route. If it stops, read the congestion reports ``8_global_route.*.rpt``
and the placed picture before you change the adjustments. Antennas are
then repaired with diodes, keeping every net 30% under the ratio limit.

Plain fill cells go into the rows before detailed routing, since decap
cells break rule M1.b beside routed Metal1. The router's own checks of
markers, antennas and wiring follow, and the final stage writes the
database, DEF and netlist before it extracts the parasitics, because
extraction drops the router's patches from the wires. The RC table of the
estimates sets each layer's resistance in the database, and every
checkpoint keeps it, so the final stage sets the technology LEF's
resistances back (20 ohm a cut on Via1 to Via4, 0.103 ohm a square on
Metal2 to Metal5) before it extracts with the platform's rules file. It then
times the extracted layout at both corners.

GDS
---

``flow/gds.py`` reads the final DEF in KLayout with the technology and cell
LEF and the platform's layer map, and takes every cell from the layouts of
the standard cells and SRAMs. It stops if a placed cell has no layout. The
map puts each pin shape on datatype 2 over its drawing on datatype 0, with
its label on datatype 25, so the pins need no copy to another datatype.

Hand-off views
--------------

``make views`` writes the views that chip integration reads into
``build/views``, from the final database of ``VIEWS_FLOW_DIR`` (by default
``build/flow``). The router writes all of them except the GDS, which is a
copy of the layout's own stream. ``make update-views`` copies the abstract
and both models into ``views/``, where sign-off holds them to the layout
(``[[rebuilt]]`` in the configuration).

Every stage, and the session that writes each model, times each input of a
gate on its own, as the sign-off timer does. The router by default times
two inputs that carry the same signal as switching together, which
shortened an early delay by 29 ps and made the slow model's hold arc at
``s_axis_tvalid`` pessimistic in release 2.0. The setting is held with the
router's other options (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ncic.gds``
     - Layout stream
   * - ``ncic.lef``
     - Abstract with the pins on their layers and every used layer
       blocked over the outline, so the top routes over the block on
       TopMetal2 only
   * - ``ncic.v``, ``ncic_pg.v``
     - Netlist without fill cells and supplies, and with both
   * - ``ncic_slow.spef``, ``ncic_fast.spef``
     - Extracted parasitics of each corner
   * - ``ncic_slow.lib``, ``ncic_fast.lib``
     - Liberty timing models
   * - ``ncic_func.sdc``, ``ncic_shift.sdc``
     - Constraints of each mode, written with the port budgets resolved

The wires are extracted once with the platform's rules and the technology
LEF's cut resistances. The slow SPEF takes the capacitance 12% high and the
fast one 12% low, with nominal resistance, as the sign-off corners do.

Each model is written in a session with its own corner alone, because with
both loaded the fast model gets the slow clock-to-output. Its constraints
are the functional ones with no driving cell on the clock ports, which
would otherwise count into every arc. The setup and hold arcs carry the
block's 5% derates and the clock-to-output arcs carry none, so the top
derates those as any cell. The raw resets' arcs credit the clock insertion
delay, so the top must keep its own bound on them. The mode constraints are
written with both corners loaded, so that each port budget refers to a
register near the mean clock arrival at every corner.

``make check-views`` reads each view back: the abstract, netlist, SPEF and
each mode's constraints in OpenROAD; the netlist with supplies in netgen;
each model in OpenSTA and in synthesis, linked in a one-instance wrapper;
the stream in KLayout. It fails on any error or missing figure.
``make check-views-timing`` times the routed block flat with each corner's
SPEF, and the model in the wrapper, on the model constraints with the
clocks at the ports, and compares each port's worst setup and hold slack
and each output's late and early slack. A difference over 20 ps fails:
that is under half the 50 ps hold uncertainty, so a top closed on the
models keeps most of that margin. The raw resets are left out.
``make check-views-timing-bad`` passes only when the fast model fails at
the slow corner and a copy of the slow model with one setup arc 50 ps late
fails on that arc and on no arc that the unedited model passes. The figures of the released layout are in
``views/README.rst``.

ECOs
----

A change after release is made on the routed database of the release
before it, never by running the flow again. ``ECO_KIND`` chooses how. A
functional ECO (``ECO_KIND=functional``, the release 1.1 change document)
copies the new logic's cones into the database as new cells. A metal-only
ECO (``ECO_KIND=metal``, the default, the change document of STATUS bit 12)
connects spare cells of the base layers and adds, removes and moves
nothing. The targets take the change's name as ``ECO_NAME`` (the patch is
``eco/ncic_ECO_NAME.patch``, STATUS bit 12's is ``eco2``).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-source``
     - ``build/ECO_NAME/src``, a copy of the RTL, model, testbenches and
       ``design.json`` with the patch applied
   * - ``make eco-synth``
     - ``build/ECO_NAME/synth/ncic.v``, the copy synthesized with the
       block's script and settings
   * - ``make eco-equiv``
     - the equivalence of that netlist with the patched RTL
   * - ``make eco-unit-tests``, ``make eco-unit-tests-bad``
     - the unit testbenches of the patched copy, and one of them on the
       copy with the mutant ``ECO_UNIT_BAD_PATCH``, which must fail
   * - ``make eco-spares`` (metal-only)
     - ``eco_changes.tcl`` and its report, the spare mapping that
       ``flow/eco_spares.py`` finds on the routed netlist
   * - ``make eco``
     - for a metal-only ECO ``ECO_NAME_1_spares`` (spares connected, the
       changed nets unrouted), ``ECO_NAME_2_route.def`` (their new wiring
       spliced in), ``10_final.odb`` and the GDS in
       ``build/ECO_NAME/flow``, and the views in ``build/ECO_NAME/views``;
       for a functional one the change list and its edit, repair and route
       checkpoints instead
   * - ``make eco-paths``
     - the slack of every endpoint behind a changed net, on the ECO and on
       its start (``eco_paths.csv``, ``eco_paths_start.csv``)
   * - ``make eco-update-views``
     - copies the ECO's abstract and models into ``views/ncic_ECO_NAME.lef``,
       ``views/ncic_ECO_NAME_slow.lib`` and ``views/ncic_ECO_NAME_fast.lib``,
       and checks that the abstract holds the start's pins and obstructions
   * - ``make check-masks``
     - the GDS against that of the base layers, layer by layer

A metal-only ECO routes its changed nets in a scratch session that reads
the edited DEF and turns every other net into a special net with its
shapes as special wires. The detailed router moves the wires of nets near
the ones that it routes, and neither a FIXED wire type nor dont_touch keeps
it from that, but it never touches a special net. Only the changed nets'
entries are then taken from the session's DEF into the edited one, so
every other wire stays exactly as it was. The route fails on any violation
that names a changed net; its last check also reads the held special
boxes, which the splice does not keep. The mapping passes over a group in
which a pin that the change needs lies under another net's Metal2 wire,
because such a pin can take no via while that wire is held. The spares are held with
dont_touch in the base layers, and the ECO releases each one that it
connects.

An ECO needs a sign-off configuration of its own with the block's limits,
a [frozen] table against ``build/flow/10_final.def`` and the ECO's own
targets. ``signoff/ncic_eco2.toml`` is that of STATUS bit 12 (releases 2.3,
2.5 and 2.7), and release 1.1's
locked limits ``signoff/ncic_eco1.limits.toml`` stay in the project.


Timing
------

Synthesis builds the core clock for 6.3 ns of logic and wire a stage, which
is what the 8.333 ns period leaves at the slow corner after 5% derates on
data and clock, 0.25 ns of uncertainty, 0.3 ns of local skew and a scan flop
at each end. After detailed placement the constraints of the functional
mode are read, with their derates, and setup is reported at the slow corner
(1.08 V, 125 C) with ideal clocks and placement parasitics. From the clock
tree on, clocks are propagated and each stage reports setup and hold at
both corners, with placement estimates, global routes or, in the final
stage, extracted parasitics. Only the functional mode is timed in the flow,
and sign-off times the shift mode as well. The figures of each run are kept
in ``runs/runs.rst``.

Timing margins
--------------

Each checkpoint before routing predicts the routed, extracted slack only
to within a margin, and ``flow/margins.csv`` holds that margin for setup
at synthesis, placement, clock tree and global route, and for hold at
clock tree and global route. The table is part of the technology set-up
that the modem's other blocks take over. You can read it as a bound: an
endpoint with a checkpoint slack of S will end up between S less the
margin and S plus the margin once routed and extracted.

The slacks are read in the functional mode, setup at the slow corner and
hold at the fast one, each checkpoint timed as its own stage times it:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Database
     - Clocks
     - Parasitics
   * - synthesis
     - ``1_floorplan``, with the placement's fanout trees
     - ideal, with the clock gates' leads
     - the wire-load table ``flow/wire_load.csv``
   * - placement
     - ``6_place``
     - ideal, with the clock gates' leads
     - placement estimate
   * - clock tree
     - ``7_cts``
     - propagated
     - placement estimate
   * - global route
     - ``8_global_route``
     - propagated
     - global-route estimate
   * - routed
     - ``10_final``
     - propagated
     - ``10_final.spef`` from OpenRCX, with the technology's resistances

Synthesis is timed on the floorplan database because it holds the
synthesized netlist unchanged and each layout folder keeps its own. The
scan swap comes after it, so the synthesis margin also covers the scan
flops, which cost the worst endpoints of the calibration run about
0.13 ns. Before it is timed, the synthesis buffers of every net of nine or
more sinks are replaced by a balanced tree of eight sinks a buffer, as
detailed placement does, with the sinks grouped in name order. Without
them the core reset, a net of over a thousand sinks behind one buffer,
read its recovery checks up to 10 ns late. The endpoints are the 200 worst
of the routed layout for each check, and they are found at the earlier
checkpoints by name, since registers keep their instance names through the
flow. An endpoint that a checkpoint lacks counts as outside its margin.

Clock gate lead. The tree reaches a clock gate's clock pin ahead of the
registers behind the gate, by the depth of the branch below it. Every stage
with ideal clocks, and the synthesis and placement checkpoints with them,
gives each gate's clock pin a negative latency of::

    lead = intercept + slope * log8(registers behind the gate)

and its output a latency of zero, so that the registers keep the ideal
edge. ``make gate-lead`` measures the lead of every gate of the calibration
layouts (the mean clock arrival at its registers less the arrival at its
clock pin, routed, slow corner) with ``flow/gate_lead.tcl`` and fits the
rule with ``flow/gate_lead.py`` into ``flow/gate_lead.csv``. On the 2- and
4-lane layouts of release 2.1 the rule is 0.096 + 0.286 ns per factor of
eight, and it lies within 0.14 ns of all 292 gates, from 0.19 ns for a
gate of two registers to 1.08 ns for one of 1,292. A gate's kind by size
needs no rule of its own: the gates of up to 8, 9 to 64, 65 to 512 and
over 512 registers all lie within that band.

Rule of derivation. The table is derived from at least two calibration
layouts whose inputs differ, and checked on a layout that is none of them.
For each checkpoint and check, the margin is the largest deviation, either
way, between the checkpoint's slack and the routed slack over the 200
endpoints of every calibration layout, plus a guard of 0.05 ns, rounded up
to the next 50 ps. It is symmetric because a checkpoint must predict the
routed slack, and a pessimistic estimate misleads repair as much as an
optimistic one. The largest deviation is taken because the 200 endpoints
are the whole population the margin speaks for; the guard stands for what
a layout outside the calibration set brings, which one calibration layout
alone underestimated (the run record *Checkpoint margins*). The table also
records the lowest and highest signed deviation, which show the direction
of each estimate.

The calibration layouts are the RTL built at two and at four lanes by the
same flow (``make variant VARIANT_LANES=2`` and ``4``), so their netlists,
placements and worst paths differ from the three-lane block, while the
estimates are made the same way. The table holds their routed SPEF digests,
and the check refuses either of them.

.. list-table:: Margins from the 2- and 4-lane layouts of flow commit a884539 (RTL cb73ea7)
   :header-rows: 1

   * - Checkpoint
     - Check
     - Deviation (ns)
     - Margin (ns)
   * - synthesis
     - setup
     - +0.181 to +1.604
     - 1.70
   * - placement
     - setup
     - +0.028 to +0.222
     - 0.30
   * - clock tree
     - setup
     - -0.048 to -0.000
     - 0.10
   * - clock tree
     - hold
     - -0.010 to +0.102
     - 0.20
   * - global route
     - setup
     - -0.025 to +0.034
     - 0.10
   * - global route
     - hold
     - -0.014 to +0.114
     - 0.20

Up to release 2.0 the synthesis checkpoint had no wires, and its deviation
grew with the number of logic stages on a path: the MAC lanes' operand sums, 30 stages
of multiplexer and ripple-carry adder, read up to 2.7 ns better at
synthesis than routed, against about 0.2 ns on the SRAM read paths that
make up most of the 200. The synthesis margin is therefore wide, and an
endpoint of that kind outside the calibration set can still miss it. The
library's wire-load models (``5k``, ``30k``) were tried on that checkpoint
and spread the deviations no less (-1.06 to +1.01 ns and -2.35 to
+0.80 ns over the three layouts), since one model slows every net alike.
From release 2.1 each net gets the mean routed wire capacitance of the
calibration layouts' nets with as many sinks (``make wire-load``), which
brought the operand sums of the release 2.0 layout from +2.57 ns to within
0.3 ns, and the margins are calibrated on the worst endpoints of every
endpoint class as well (Technology set-up, section Margin table). Release
2.2 gives the synthesis and placement checkpoints the clock gates' leads,
moves the sizing for area ahead of the placement report (section Area
recovery) and builds the fanout trees at synthesis. Note that the spare
reach follows the clock tree setup margin, so a new table changes the spare
plan and with it the layouts it was derived on. The release 2.2 table is
therefore derived over both spare plans that its own margin gives (run
record *Checkpoint margins*).

A deviation is the checkpoint's slack less the routed slack, so a
positive one is optimistic.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make margins``
     - times the checkpoints of every layout in ``MARGIN_CALIBRATION``
       (``build/lanes2/flow build/lanes4/flow``) and writes
       ``flow/margins.csv``
   * - ``make gate-lead``
     - measures the clock gates' leads on every layout in
       ``MARGIN_CALIBRATION`` and writes the rule ``flow/gate_lead.csv``
   * - ``make trace-endpoints``
     - times the endpoints named in ``TRACE_ENDPOINTS`` at every
       checkpoint of ``MARGIN_RUN``
   * - ``make check-margins``
     - times the checkpoints of ``MARGIN_RUN`` (``build/flow`` by default)
       and counts, for each row of the table, the endpoints within the
       margin
   * - ``make check-margins-bad``
     - runs the check against a copy of the table with every margin at
       zero, and passes only when every row fails

The check passes only when all 200 endpoints lie within the margin at
every checkpoint. It refuses the calibration layouts, which it knows by
the digests of the routed SPEF in the table's header, and a run with a
checkpoint written after its slacks were measured. The
slacks and each endpoint's deviation are written to ``build/margins``.
The figures of each check are kept in the run record *Checkpoint margins*.

RC table
--------

Before routing, wires are timed from their length and the resistance and
capacitance per micron in ``flow/rc.tcl``. Placement and the clock tree
use the ``set_wire_rc`` values for signal and clock nets, and global routes
use the value of each layer. The table is part of the technology set-up
that the modem's other blocks take over. The flow's target is that the
global-route wire capacitance of at least 90% of the nets with more than
50 um of routed wire lies within 10% of the extracted capacitance.

``make rc-fit`` writes the table from a complete layout (``RC_FIT_FLOW``,
``build/flow_77b1e00`` by default). For every net it reads the extracted
resistance and capacitance from ``10_final.spef``, the routed length on
each layer and the via count from ``10_final.odb``, and the global-route
length on each layer from ``8_global_route.odb``. The router reports no
per-layer length of a global route, so ``flow/rc_fit.tcl`` estimates the
routes once per layer with that layer at 1 fF/um and every other at zero.
The fit confirms that these lengths reproduce the estimate made with the
table in force. ``flow/rc_fit.py`` then fits by least squares on the
relative error, over the nets with more than 50 um of routed wire:

* capacitance of Metal2 to Metal5 to the global-route lengths, so that it
  also takes up the difference between global and detailed routes
* capacitance of Metal1, which global routes do not use, to the routed
  lengths
* resistance of Metal1 to Metal5 and of Via1 to Via4 to the routed lengths
  and via counts

The capacitance counts the coupling capacitance of the extraction as well
as the capacitance to ground, because the timer grounds the coupling
capacitors of a SPEF file. Pin capacitance is left out on both sides.
TopVia1 and TopVia2 are too rare to fit and take the technology LEF's
resistance (``--tech-lef``). The fit needs a layout extracted with the
technology's own resistances, which the final stage has done since commit
6e096d6. The
``set_wire_rc`` values are the layer values weighted by the global-route
length of the signal nets and of the clock nets respectively.

.. list-table:: RC table fitted on the layout of flow commit 77b1e00 (RTL cb73ea7)
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
     - Platform C (fF/um)
     - Fitted C (fF/um)
   * - Metal1
     - 8.546
     - 0.684
     - 0.069
     - 0.114
   * - Metal2
     - 2.535
     - 0.438
     - 0.169
     - 0.156
   * - Metal3
     - 1.543
     - 0.440
     - 0.183
     - 0.155
   * - Metal4
     - 0.631
     - 0.440
     - 0.166
     - 0.141
   * - Metal5
     - 0.684
     - 0.440
     - 0.086
     - 0.136
   * - signal wires
     - 2.073
     - 0.440
     - 0.173
     - 0.147
   * - clock wires
     - 2.486
     - 0.440
     - 0.145
     - 0.148

Via1 to Via4 fit to between 19.90 and 19.99 ohm a via, against the
technology LEF's 20 ohm. The extracted resistance follows the routed lengths
and vias to within 10% on 99.9% of the nets fitted, while a per-layer
capacitance leaves a spread of about 13% from net to net, because nearly
half of the extracted capacitance is coupling to whatever runs beside the
wire, and the global routes' detours add to it. The figures are in the run record *RC table fit*.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make rc-fit``
     - fits the table to ``RC_FIT_FLOW`` and writes ``flow/rc.tcl``, with
       the fit's log in ``build/rc_fit/fit``
   * - ``make check-rc-fit``
     - estimates the global routes of ``CHECK_RC_FLOW`` (``build/flow`` by
       default) with ``flow/rc.tcl`` and counts the nets within 10%
   * - ``make check-rc-fit-bad``
     - runs the check with every capacitance of the table times 1.3 in a
       copy, and passes only when the check fails on the share

The check prints a histogram of the relative error, the worst nets with
their routed and global-route lengths, and the share of resistance within
10% for information. It fails on a missing, unparsed or stale input, such
as a layout whose ``10_final.spef`` is older than its
``8_global_route.odb`` while it is rebuilt. Its files are written to
``build/rc_fit/check``.
