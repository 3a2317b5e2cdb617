Technology set-up
=================

The block ``ncic`` was built on a technology set-up that the modem's next
blocks in IHP SG13G2 can take over: cell lists and routing tracks generated
from the installed kit, the global-route layer adjustments, an RC table for
wire estimates before routing, and a table of timing margins for each
checkpoint of the flow. The cell lists, tracks and adjustments apply to any
block as they are. The RC table and the margin table were measured on
``ncic`` (one flat layout, 120 MHz, 47,207 cells at synthesis, seven SRAMs),
so you should derive them again on your own block's layouts with the make
targets below before you rely on them.


Files and make targets
----------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Script
     - Writes
   * - ``make tech``
     - ``flow/tech.tcl``
     - ``build/tech/cells.tcl``, ``synth_dont_use.txt``, ``tracks.tcl``
       and ``views.tcl``
   * - ``make rc-fit``
     - ``flow/rc_routed.tcl``, ``flow/rc_fit.tcl``, ``flow/rc_fit.py``
     - ``flow/rc.tcl``, with the fit's log in ``build/rc_fit/fit``
   * - ``make check-rc-fit``
     - the same
     - ``build/rc_fit/check/check.log``
   * - ``make check-rc-fit-bad``
     - the same
     - ``build/rc_fit/bad/check.log``
   * - ``make margins``
     - ``flow/margins.tcl``, ``flow/margins.py``
     - ``flow/margins.csv``, with each endpoint's deviation in
       ``build/margins/RUN/deviations.csv``
   * - ``make check-margins``
     - the same
     - ``build/margins/RUN/check.log`` and ``deviations.csv``
   * - ``make check-margins-bad``
     - the same
     - ``build/margins/check_bad.log``

``RUN`` is the name of the layout folder that was timed. The files under
``build/tech`` are not committed. Every stage of the flow depends on
``build/tech/cells.tcl``, so a plain ``make`` writes them first.
``flow/rc.tcl`` and ``flow/margins.csv`` are generated too, but they are
committed, with a header that names the layout they were derived from.
Rerun their make target rather than editing them.

The global-route adjustments and the routing layers are not generated. They
stand in ``flow/global_route.tcl`` and ``flow/detailed_route.tcl``.


Running the set-up
------------------

``make tech`` runs ``tclsh flow/tech.tcl build/tech``. The script reads
three files of the OpenROAD platform in
``$FLOW_HOME/platforms/ihp-sg13g2``: ``config.mk`` for its don't-use and
fill lists, ``make_tracks.tcl`` for the top-metal tracks, and
``lef/sg13g2_stdcell.lef`` for the cell names and classes. It reruns when
the content of one of them or of the script changes, or when ``FLOW_HOME``
or ``PDK_ROOT`` points elsewhere. It stops with an error when a cell that
it names is missing from the installed library, when ``config.mk`` has no
``DONT_USE_CELLS`` or ``FILL_CELLS``, or when the LEF has other than one
antenna cell. A good run prints::

    tech: reading /opt/orfs/flow/platforms/ihp-sg13g2
    tech: 84 cells in the library
    tech: wrote build/tech/cells.tcl

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read by
   * - ``cells.tcl``
     - the Tcl variables ``dont_use_cells``, ``synth_dont_use_cells``,
       ``clock_buffer_cells``, ``clock_root_buffer``, ``hold_cells``,
       ``tie_high_cell``, ``tie_low_cell``, ``fill_cells`` and
       ``antenna_cell``
     - every stage, through ``flow/common.tcl``, and the synthesis script
   * - ``synth_dont_use.txt``
     - the synthesis list, one cell a line
     - anything that wants the list outside Tcl
   * - ``tracks.tcl``
     - one ``make_tracks`` command a layer
     - the floorplan, after ``initialize_floorplan``
   * - ``views.tcl``
     - the paths ``tech_lef``, ``cell_lef``, ``slow_lib``, ``fast_lib`` and
       ``sram_dir``
     - every stage, and the synthesis script

The standard-cell LEF and Liberty are the platform's copies, at the slow
corner (``sg13g2_stdcell_slow_1p08V_125C.lib``) and the fast one
(``sg13g2_stdcell_fast_1p32V_m40C.lib``). The SRAM views come from the
kit's ``libs.ref/sg13g2_sram``, at 1.08 V and 125 C and at 1.32 V and
-55 C, because the platform has no view of the 512x32 macro. Sign-off of
the layout of be8d018 read the same standard-cell Liberty. Note that the
kit's own ``libs.ref/sg13g2_stdcell`` holds a later revision of the
library (0.1.4, against 0.1.3 in the platform), whose Liberty differs in
footprints, pin capacitances and timing tables, and whose LEF files differ
too. Its don't-use marks are the same. Keep to the platform's copies if you
want figures that compare with this block's.

Run into a scratch folder at commit 0f39126, the script wrote the same four
files, byte for byte, as those in ``build/tech`` from which the layout of
be8d018 was built.


Cell lists
----------

The kit's starting point has three parts. The cell LEF holds 84 cells. The
Liberty files mark 11 of them ``dont_use``: the fill cells ``sg13g2_fill_1``,
``_2``, ``_4`` and ``_8``, the decap cells ``sg13g2_decap_4`` and ``_8``,
the antenna diode ``sg13g2_antennanp``, both clock gates (``sg13g2_lgcp_1``
and ``sg13g2_slgcp_1``), the signal-hold cell ``sg13g2_sighold`` and the
scan flop with set and reset ``sg13g2_sdfbbp_1``. The platform's
``config.mk`` bars ``sg13g2_lgcp_1``, ``sg13g2_sighold``, ``sg13g2_slgcp_1``
and ``sg13g2_dfrbp_2``, names ``sg13g2_fill_1``, ``_2``, ``sg13g2_decap_4``
and ``_8`` as fill, and names the tie cells. It names no clock-tree, hold or
antenna cells. The set-up starts from these lists and only adds bars or
leaves cells out, so every list stays within what the kit supports.

.. list-table::
   :header-rows: 1

   * - List
     - Variable
     - Cells
     - Change against the kit
   * - don't use, layout
     - ``dont_use_cells``
     - 18: the platform's four; the tri-state drivers ``sg13g2_ebufn_2``,
       ``_4``, ``_8`` and ``sg13g2_einvn_2``, ``_4``, ``_8``; the latches
       ``sg13g2_dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``;
       ``sg13g2_buf_16``, ``sg13g2_inv_16`` and ``sg13g2_sdfbbp_1``
     - 14 cells barred beyond the Liberty marks: ``sg13g2_dfrbp_2``, the six
       tri-state drivers, the five latches and the two 16x cells
   * - don't use, synthesis
     - ``synth_dont_use_cells``
     - 32: the layout list, the scan flops ``sg13g2_sdfrbp_1``, ``_2``,
       ``sg13g2_sdfrbpq_1``, ``_2``, the delay cells
       ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``, and the fill, decap
       and antenna cells
     - the scan flops and delay cells barred as well
   * - clock tree
     - ``clock_buffer_cells``, ``clock_root_buffer``
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``; root
       ``sg13g2_buf_8``
     - ``sg13g2_buf_1``, ``sg13g2_buf_16`` and the inverters left out
   * - hold
     - ``hold_cells``
     - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``, ``sg13g2_buf_1``
     - none in the kit to compare with
   * - tie
     - ``tie_high_cell``, ``tie_low_cell``
     - ``sg13g2_tiehi`` (pin ``L_HI``), ``sg13g2_tielo`` (pin ``L_LO``)
     - the platform's
   * - fill
     - ``fill_cells``
     - ``sg13g2_fill_1``, ``sg13g2_fill_2``
     - ``sg13g2_decap_4`` and ``_8`` taken out of the platform's list
   * - antenna
     - ``antenna_cell``
     - ``sg13g2_antennanp`` (pin ``A``)
     - the only cell of class ``CORE ANTENNACELL`` in the LEF

Don't use
~~~~~~~~~

The layout list is given to every stage with ``set_dont_use``. Tri-state
drivers, latches and ``sg13g2_sighold`` have no place in this design, which
is built from edge-triggered flops. The 16x buffer and inverter are barred
because the Liberty limits every output to a fanout of 8
(``default_max_fanout``), so they buy nothing over an 8x cell and crowd the
rows. ``sg13g2_sdfbbp_1`` is named as well, although the Liberty already
marks it.

The synthesis list adds the scan flops, because the flop swap after the
floorplan replaces each flop with the scan flop of the same reset type, and
the delay cells, which only hold repair may place. Synthesis reads the slow
Liberty with this list.

``sg13g2_slgcp_1`` stays barred although every clock gate of the design is
one. The RTL instantiates it in its clock-gate wrapper, synthesis holds
those instances, and a bar only keeps the tools from inserting the cell or
sizing another cell to it. The layout of be8d018 holds 93 of them. If your
block infers clock gates in synthesis instead, it must name a gate that no
list bars.

Clock tree
~~~~~~~~~~

The library has no clock buffers of its own, so the tree is built from
the signal buffers ``sg13g2_buf_2`` to ``_8``. ``sg13g2_buf_8`` serves as the root, as
the trunk and quadrant buffers that the clock-tree stage places by hand, and
as the root buffer of a clock that the tree builder leaves without a tree.
The builder takes leaf clusters of at most 8 sinks, because the fanout limit
of 8 binds clock nets too.

Hold
~~~~

The hold list names the three delay cells and the smallest buffer. Note that
the flow does not pass it on: the ``repair_timing -hold`` calls of the
clock-tree and global-route stages take no cell list, so repair chooses
from every cell that the layout list leaves. The delay cells in the routed
layout of be8d018 are all from the list (480 ``sg13g2_dlygate4sd3_1``, 171
``sd2_1`` and 86 ``sd1_1``, counted in the COMPONENTS of its final DEF).

Tie
~~~

Synthesis maps constants to the two tie cells, and detailed placement
gives each load of a tie net a tie cell of its own beside it
(``repair_tie_fanout -separation 5``). The layout of be8d018 holds 865
``sg13g2_tielo`` and 397 ``sg13g2_tiehi``.

Fill
~~~~

The rows are filled before detailed routing with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only. The decap cells are taken out because they break
rule M1.b next to routed Metal1. ``sg13g2_fill_4`` and ``_8`` exist in the
library but are not in the platform's list, so the set-up does not use
them. The layout of be8d018 holds 294,329 ``sg13g2_fill_2`` and 17,846
``sg13g2_fill_1``, and no decap cell.

Antenna
~~~~~~~

Antennas are repaired with ``sg13g2_antennanp`` after global routing, with
``repair_antennas -ratio_margin 30``, which keeps every net 30% under the
ratio limit so that detailed routing does not cross it again. On the layout
of be8d018 the check before repair found no net to mend, no diode was
placed, and the router's antenna check and sign-off's antenna check both
passed.


Routing tracks and layers
-------------------------

The platform's ``make_tracks.tcl`` swaps the pitches of the two directions:
its tracks on the horizontal layers run 0.48 um apart and those on the
vertical layers 0.42 um, which misses the cells' pin grid. The set-up
writes its own tracks for Metal1 to Metal5, at 0.48 um in x (the site
width) and 0.42 um in y (the Metal1 pitch), both from offset 0. That is the
pitch that the technology LEF gives each layer in its preferred direction,
and a row (3.78 um) holds exactly nine tracks. TopMetal1 and TopMetal2 keep
the platform's tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction in the LEF
     - LEF pitch (um)
     - Platform x / y pitch (um)
     - Set-up x / y pitch (um)
   * - Metal1
     - horizontal
     - 0.42
     - 0.48 / 0.48
     - 0.48 / 0.42
   * - Metal2
     - vertical
     - 0.48
     - 0.42 / 0.42
     - 0.48 / 0.42
   * - Metal3
     - horizontal
     - 0.42
     - 0.48 / 0.48
     - 0.48 / 0.42
   * - Metal4
     - vertical
     - 0.48
     - 0.42 / 0.42
     - 0.48 / 0.42
   * - Metal5
     - horizontal
     - 0.42
     - 3.48 / 0.48
     - 0.48 / 0.42
   * - TopMetal1
     - vertical
     - 2.28
     - 2.28 / 2.28, offset 1.46
     - the platform's
   * - TopMetal2
     - horizontal
     - 4.0
     - 4.0 / 4.0, offset 2.0
     - the platform's

Against the platform's file, the vertical layers lose tracks and the
horizontal ones gain them, up to the LEF's own pitch.

Signals and clocks are routed on Metal2 to Metal5 in global routing and on
Metal1 to Metal5 in detailed routing. TopMetal1 carries only the supply
straps, and TopMetal2 is left to the chip. Global routing keeps back part
of each layer's capacity, where the platform's ``fastroute.tcl`` keeps back
0.05 on every layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity kept back
   * - Metal2
     - 0.25
   * - Metal3
     - 0.5
   * - Metal4
     - 0.05
   * - Metal5
     - 0.15

Each adjustment is at least the platform's, so it only lowers capacity.
Traffic between the bands above and below the middle macro row can cross
that row only in its gap and in the channels beside it, on the two upright
layers, so Metal2 and Metal4 keep back less than the others. Metal2 came
down in steps: the mouth of the gap beside macro E and the channel east of
macro R overflowed with Metal2 at 0.5, and at 0.4 while Metal4 kept back
0.15, and one edge there stayed a track over at 0.3 once abutted macros
stood apart. The values are tuned to the seven macros of ``ncic``, whose Metal1 to Metal4
obstructions leave the middle-row gap and the edge channels as the only
upright paths. With them the layout of be8d018 routed with no gcell edge
over capacity after the last global route and no marker after detailed
routing. A block with another floorplan should judge them at global route
first. The global-route stage stops with an error when an edge is over
capacity, so detailed routing never starts on such a route.


RC table
--------

Before routing, wire delay is estimated from length with the resistance and
capacitance per micron in ``flow/rc.tcl``, which every stage sources.
Placement and the clock tree use its ``set_wire_rc`` values for signal and
clock nets, global routes use the value of each layer and via. The table was
fitted to the OpenRCX extraction of this block, which the final stage runs
with the platform's rules file ``rcx_patterns.rules``.

Fit
~~~

``make rc-fit`` fits the table to a complete layout, named by
``RC_FIT_FLOW`` (``build/flow_041208e`` by default), and writes
``flow/rc.tcl``. For every net it reads the extracted resistance and total
capacitance from ``10_final.spef``, the routed length on each layer and the
via counts from ``10_final.odb``, and the global-route length on each layer
from ``8_global_route.odb``, which it measures by estimating the routes once
a layer with that layer at 1 fF/um and the others at zero. It then fits by
least squares on the relative error, over the nets with more than 50 um of
routed wire:

* capacitance of Metal2 to Metal5 to the global-route lengths, so that the
  value also takes up the difference between global and detailed routes
* capacitance of Metal1, which global routes hardly use, to the routed
  lengths
* resistance of Metal1 to Metal5 and of Via1 to Via4 to the routed lengths
  and via counts

Capacitance counts the coupling capacitance of the extraction with the
ground capacitance, because the timer grounds the coupling capacitors of a
SPEF file, and leaves out pin capacitance on both sides. The
``set_wire_rc`` values are the layer values weighted by the global-route
length of the signal nets and of the clock nets. The fit stops if the layer
passes do not add up to the estimate of the table in force (more than 1% of
the nets off by more than 0.5%), or if a value comes out at zero or less.

The table in ``flow/rc.tcl`` was fitted on the layout of flow commit 041208e
(RTL 925eac8), over its 17,762 nets with more than 50 um of routed wire,
whose extracted capacitance is 48.2% coupling. The table before it was the
platform's correlation table (``setRC.tcl``), with the Metal1 capacitance
taken from the technology LEF, and the fit's log gives both:

.. list-table:: RC table fitted on the layout of flow commit 041208e
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Fitted R (ohm/um)
     - Platform C (fF/um)
     - Fitted C (fF/um)
   * - Metal1
     - 8.546
     - 0.678
     - 0.069
     - 0.122
   * - Metal2
     - 2.535
     - 0.438
     - 0.169
     - 0.150
   * - Metal3
     - 1.543
     - 0.440
     - 0.183
     - 0.161
   * - Metal4
     - 0.631
     - 0.440
     - 0.166
     - 0.138
   * - Metal5
     - 0.684
     - 0.441
     - 0.086
     - 0.131
   * - signal wires
     - 2.073
     - 0.440
     - 0.173
     - 0.144
   * - clock wires
     - 2.486
     - 0.440
     - 0.145
     - 0.141

Via1 to Via4 fit to 1.94, 1.97, 1.93 and 1.85 ohm, against the platform's
2.0 ohm and the technology LEF's 20 ohm. TopVia1 and TopVia2 keep the
platform's 0.40 and 0.22 ohm, because too few routes use them to fit. The
via values are not a measurement of the vias, as the next section shows. On the same layout, signal nets ran 20%,
26%, 23% and 30% of their global-route length on Metal2 to Metal5, and clock
nets 20%, 15%, 28% and 37%. These shares set the ``set_wire_rc`` values, so
a block that routes differently gets different ones from the same layer
values.

Fit figures
~~~~~~~~~~~

The flow's target is that the global-route capacitance of at least 90% of
the nets with more than 50 um of routed wire lies within 10% of the
extracted capacitance. ``make check-rc-fit`` estimates the global routes of
a layout (``CHECK_RC_FLOW``, ``build/flow`` by default) with the table and
counts those nets. The table misses the target:

.. list-table::
   :header-rows: 1

   * - Table
     - Layout
     - Nets over 50 um
     - Capacitance within 10%
     - Median error
     - Run
   * - platform
     - 041208e
     - 17,762
     - 38.7%
     - +5.2%
     - ``make rc-fit`` on 041208e, run record *RC table fit*
   * - fitted
     - 041208e
     - 17,762
     - 55.4%
     - -2.4%
     - ``make check-rc-fit CHECK_RC_FLOW=build/flow_041208e``, the same
       record
   * - fitted
     - be8d018, built with the fitted table
     - 17,400
     - 55.0% (9,577)
     - -1.8%
     - ``make check-rc-fit`` in ``make signoff`` on 79e48ed

On be8d018 the same check put 60.7% of the nets within 10% on resistance,
and 80.7% within 10% on capacitance once the pin capacitance is added to
both sides. The run record *RC table fit* gives the histograms and
the worst nets.

What the table leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Coupling is the limit. A per-layer value is an average over the neighbours
that a wire happens to have, while the extracted coupling of one net depends
on what is routed beside it. Over the nets of the fit, the median error ran
from +9.1% on the fifth with the least coupling (under 29% of their
capacitance) to -12.5% on the fifth with the most (55% to 85%). Fitted to
the exact routed lengths instead of the global routes, the best per-layer
capacitance still put only 50.0% of the nets within 10%, and the router's
own estimate from the kit's extraction rules gave 55.4%. The target stays
open with these three attempts, and the sign-off configuration lists it as
pending.

The resistance side has a fault of its own. Sourcing ``flow/rc.tcl``
writes its values into the technology layers of the database: in
``openroad``, with the technology LEF read, Via1 went from 20.0 to 1.94 ohm
and the Metal2 sheet resistance from 0.103 to 0.088 ohm. The final stage
sources the table before it extracts, so ``10_final.spef`` carries the
table's via resistance, about a tenth of the LEF's 20 ohm that sign-off
uses. Summed over every net of be8d018, ``10_final.spef`` holds 2.38 Mohm
of resistance and sign-off's typical-corner SPEF of the same layout
9.88 Mohm, while their capacitance agrees within 2.3% (503.3 against
492.2 pF). The difference is about what 412,787 vias at 18 ohm more each
would add. The fitted via values therefore only return the table's own, and
the resistance share and the routed slacks of the margin table rest on that
extraction. The capacitance fit is not affected. Read the resistance figures
of this section with that in mind until the final stage extracts with the
LEF's cut resistances.

Also left out:

* pin capacitance, on both sides of the fit
* corners: one table serves both, and the flow's extraction uses the one
  nominal rules file, while sign-off takes the slow corner's wire
  capacitance as that of the rules times 1.12 and the fast one's times 0.88
  (sign-off's note on the layout of be8d018, 551.2 pF of wire at slow
  against 433.1 pF at fast)
* TopVia1 and TopVia2, which keep the platform's resistance
* resistance as delay: it is compared as the sum of each net's resistors

To fit the table to your own block, build one layout, then run
``make rc-fit RC_FIT_FLOW=build/YOUR_LAYOUT RC_FIT_RUN="..."`` and check the
result on a second layout built with the new table.


Margin table
------------

Each checkpoint before routing predicts the routed, extracted slack only to
within a margin, and ``flow/margins.csv`` holds that margin: for setup at
synthesis, placement, clock tree and global route, and for hold at clock
tree and global route. Read it as a bound. An endpoint with a checkpoint
slack of S will end up between S less the margin and S plus the margin once
routed and extracted, within the population that the table was derived on.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``checkpoint``
     - ``synthesis``, ``placement``, ``clock_tree`` or ``global_route``
   * - ``check``, ``corner``
     - setup at ``slow``, hold at ``fast``
   * - ``margin_ns``
     - the margin
   * - ``lowest_deviation_ns``, ``highest_deviation_ns``
     - the signed spread of the deviations it came from

Two header lines name the calibration layout and the first 16 hex digits of
the SHA-256 of its routed SPEF file.

Derivation
~~~~~~~~~~

``make margins`` times the layout named by ``MARGIN_CALIBRATION``
(``build/flow_db8f8da`` by default) with ``flow/margins.tcl``, one router
session a checkpoint. The routed layout comes first: with ``10_final.spef``
read and the functional constraints behind the clock tree, it picks the 200
worst setup endpoints at the slow corner and the 200 worst hold endpoints
at the fast corner, merged over every path group. Each earlier checkpoint
then times those endpoints by name, set up as its own stage times it:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Database
     - Clocks
     - Parasitics
   * - synthesis
     - ``1_floorplan``
     - ideal
     - none
   * - placement
     - ``6_place``
     - ideal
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
     - ``10_final.spef``

Synthesis is timed on the floorplan database, which holds the synthesized
netlist unchanged, so its margin also covers the scan flops that the swap
puts in afterwards. An endpoint is found at an earlier checkpoint by its
name, which registers keep through the flow. ``flow/margins.py`` takes each
deviation as the checkpoint's slack less the routed slack, so a positive one
is optimistic. A margin is the largest deviation either way over the 200
endpoints, rounded up to the next 50 ps. It is symmetric because a
pessimistic estimate misleads repair as much as an optimistic one.

The table now in ``flow/margins.csv`` was derived on the layout of flow
commit db8f8da (RTL 3aaa1bc, the first layout built with the fitted RC
table):

.. list-table:: Margins from the layout of flow commit db8f8da
   :header-rows: 1

   * - Checkpoint
     - Check
     - Deviation (ns)
     - Margin (ns)
   * - synthesis
     - setup
     - +0.163 to +0.291
     - 0.30
   * - placement
     - setup
     - -0.071 to +0.141
     - 0.15
   * - clock tree
     - setup
     - -0.045 to +0.009
     - 0.05
   * - clock tree
     - hold
     - -0.023 to +0.044
     - 0.05
   * - global route
     - setup
     - -0.018 to +0.010
     - 0.05
   * - global route
     - hold
     - -0.013 to +0.018
     - 0.05

Synthesis is optimistic on every endpoint. On the earlier calibration
layout of 041208e, timed on ``2_scan_swap`` with the scan flops in place,
the largest synthesis deviation fell from 0.316 to 0.186 ns, so about
0.13 ns of the synthesis margin is the scan flops.

Check
~~~~~

``make check-margins`` times another layout (``MARGIN_RUN``, ``build/flow``
by default) the same way and counts, for each row, the endpoints within the
margin. It passes only when all 200 lie within it at every checkpoint. An
endpoint that a checkpoint lacks counts as a miss. The check refuses the
calibration layout itself, which it knows by the SPEF digest, and a layout
whose checkpoint files are out of build order, as they are while it is
rebuilt.

On the layout of be8d018, the one that the whole sign-off run passed, the
table of db8f8da fails (``make check-margins`` with the table as derived
in commit 7914eed, figures recorded in commit 79e48ed)::

    FAIL  synthesis    setup 161 of 200 within 0.30 ns, deviation +0.146 to +2.661 ns
    FAIL  placement    setup 161 of 200 within 0.15 ns, deviation -0.008 to +0.988 ns
    FAIL  clock_tree   setup 103 of 200 within 0.05 ns, deviation -0.096 to +0.134 ns
    FAIL  clock_tree   hold  198 of 200 within 0.05 ns, deviation -0.024 to +0.053 ns
    FAIL  global_route setup 195 of 200 within 0.05 ns, deviation -0.082 to +0.126 ns
    PASS  global_route hold  200 of 200 within 0.05 ns, deviation -0.014 to +0.024 ns

The worst misses are the MAC lanes' operand sums, whose paths start at
``u_mac_array.phase_step[1]`` and run through a string of six
``sg13g2_buf_1`` rebuffers that repair built after placement. They were not
among the 200 worst endpoints of db8f8da, so no margin derived there covers
them. The second cause is that one calibration layout gives a thin basis:
on the clock-tree setup row the deviations spread by 0.23 ns on be8d018
against 0.05 ns on db8f8da. The target stays open, and the sign-off
configuration lists it as pending. The run record *Checkpoint margins*
gives the paths and the earlier tables.

What the table covers
~~~~~~~~~~~~~~~~~~~~~

The 200 worst setup endpoints of these layouts are mostly registers that
capture SRAM read data, whose paths are mostly the SRAM's access time, so
the setup margins rest on one kind of path. A logic path that repair still
works on after a checkpoint is not bounded by its margin. The table does not
cover the shift mode, setup at the fast corner, hold at the slow corner,
endpoints beyond the 200 worst, or the synthesis tool's own slack with its
wire estimate, since synthesis is timed here by the router without wires.
The routed slack that the margins predict is that of the flow's own
extraction, with the table's via resistance described above, not
sign-off's. On be8d018 the flow read 0.752 ns of worst setup slack at the
slow corner and sign-off 0.626 ns, so keep the difference in mind when you
read a margin as a bound on the signed-off slack. The margins also hold only
with the RC table and the repair margins of this flow (setup 0.2 and 0.1 ns, hold 0.1 ns at the clock tree, setup 0.05 ns and
hold 0.1 ns at global route). Derive the table on your own layouts, and
check it on one that it was not derived on.
