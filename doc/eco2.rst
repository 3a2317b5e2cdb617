STATUS bit 12 in metal
======================

STATUS bit 12 (OUTPUT_STALLED) is made on the routed block as a metal-only
ECO. The Interface document gives the rule (*Output stall*). Every cell of
the base layers stays where it is, the new logic takes two of the spare
groups that the base layers hold for this purpose (specification, *Spare
cells*), and only the wiring of the nets whose pins change is cut again.
Release 2.3 was this change on the base layers of release 2.2 and release
2.5 on those of release 2.4. Release 2.7 is the same change on the base
layers of release 2.6, which ``make`` builds.

The RTL, model, testbenches and unit tests of the change are the patch
``eco/ncic_eco2.patch``, which ``make eco-source`` applies to a copy in
``build/eco2/src``. The mainline files stay those of the base layers, so
``make`` still rebuilds the database that the ECO starts from. This plan
was written, and the ECO's goals in ``signoff/ncic_eco2.toml`` were set,
before the first run of the ECO stage on release 2.2. The same goals hold
on each later base layer set, except the count of rerouted nets, which
follows the mapping of that layout (see Goals).


Logic
-----

The RTL adds two registers, both on the ungated ``clk`` and reset by the
core reset:

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - ``u_chip_out.output_stalled_q``
     - ``out_valid_q & ~m_axis_tready``
   * - STATUS bit 12 in ``u_registers``
     - ``output_stalled_q | (bit & ~(status write & write data bit 12))``

and ORs the bit into bit 12 of the read value when the address is STATUS.
On the spares this becomes:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``spare_clk_04_nor2_0``
     - stall of this cycle
     - ``out_valid_q`` inverted, ``m_axis_tready`` buffered
   * - ``spare_clk_04_reg_0``
     - stall register
     - the ``nor2``; reset from the core reset tree
   * - ``spare_clk_04_inv_1``
     - drives the registered stall, inverted, to the status group
     - the stall register
   * - ``spare_clk_14_inv_1``
     - write data bit 12, inverted
     - ``u_ring_node.request_word[12]``
   * - ``spare_clk_14_o21ai_0``
     - hold term, ``~(bit & (~status write | ~data 12))``
     - the status write strobe (inverted), the inverter above, the bit
   * - ``spare_clk_14_nand2_1``
     - next value, ``stall | hold``
     - the inverted stall, the hold term
   * - ``spare_clk_14_reg_0``
     - STATUS bit 12
     - the ``nand2``; reset from the core reset tree
   * - ``spare_clk_14_a21oi_0``
     - read merge, ``~((select & bit) | old read data bit 12)``
     - the STATUS address decode, the bit, the old read data bit
   * - ``spare_clk_14_inv_0``
     - new read data bit 12, into ``u_registers.response_word[12]``
     - the ``a21oi``

That is one more inverter than the plan's count for a status bit, because
the routed netlist carries the status write strobe only inverted.


The change adds no reset, crossing or port. Both registers take the core
reset from its existing tree. Write data bit 12 comes from the ring node's
request word, which crosses from ``ring_clk`` and is used only behind the
synchronized request, exactly as bits 1 to 11 use it, so the existing
qualified crossing covers it (the sign-off's crossing check passed with the
configuration's entries unchanged). The design review table therefore
gains no row.


Nets
----

``flow/eco_spares.py`` finds every net by query on the routed netlist. Each
register output, macro output and input port gets a random value, each net
is computed through the cells' Liberty functions, and a net is taken when its
values equal those of the wanted signal, computed from the registers that
the RTL names. Half the samples carry the STATUS address, since a uniform
address would hit it too rarely to match. Of the nets that carry a signal,
the script takes the one nearest to the group with room for one more load
under the fanout limit of 8. Each group is the nearest unused ``clk`` group
to its anchor (``u_chip_out.out_valid_q`` for the stall and
``u_registers.response_word[12]`` for the bit) in which no pin that the
change uses lies under a Metal2 wire of another net. Every other net's
wiring is held, so such a pin could take no via. On the release 2.6 layout
the script took ``spare_clk_04`` for the stall, 430 um from its anchor,
after passing over ``spare_clk_03``, ``06`` and ``07``. For the bit it took
``spare_clk_14``, 888 um from its anchor, after passing over ``spare_clk_03``,
``05`` to ``07``, ``09``, ``10`` and ``13`` (``make eco-spares``,
``eco_changes.rpt``). The two groups that release 2.5 used are among them:
a Metal2 wire of ``u_regenerator.g_stage[0].out_q[0]`` runs over Y of
``spare_clk_07_nor2_0``, and one of ``net35464`` over Y of
``spare_clk_03_inv_1``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Net
     - Why this net
     - New wire (um)
   * - ``out_valid_q`` inverted
     - ``_01311_``
     - the only net that carries it
     - 385
   * - ``m_axis_tready``
     - ``net31833``
     - the input buffer's output, nearer of two
     - 398
   * - core reset, stall register
     - ``tree__00718__027052``
     - nearest of 302 reset tree nets, 6 loads
     - 37
   * - registered stall, inverted
     - new, ``eco2_stalled_n``
     - from group 04 to group 14
     - 1,575
   * - write data bit 12
     - ``u_ring_node.request_word[12]``
     - the only net that carries it
     - 856
   * - status write strobe, inverted
     - ``_01123_``
     - nearer of two
     - 760
   * - core reset, STATUS bit 12
     - ``_00718_``
     - nearest of 302 reset tree nets, 1 load
     - 132
   * - STATUS address decode
     - ``net34462``
     - nearest of three
     - 771
   * - old read data bit 12
     - ``_02418_``
     - the net that fed ``response_word[12]``
     - 809
   * - new read data bit 12
     - new, ``eco2_read_d``
     - from group 14 to ``response_word[12]``
     - 888

Lengths are Manhattan distances on the placed layout, from the spare to the
nearest pin of the net, and for the two new nets that leave a group from its
register to the other group's register or to ``response_word[12]``. The
router's wires will be somewhat longer. The registered stall crosses about
1,580 um, nearly four times the reach of the plan, and the bit's inputs
from the ring node, the status write strobe and the register decode come
760 to 860 um. These are paths of one or two gates in a cycle of 8.33 ns,
which the changed-path check times on the sign-off's extraction
(``make eco-paths``). The existing paths that the
change lengthens are the old read data bit 12 into ``response_word[12]``,
by an ``a21oi``, an inverter and about 1,700 um, and the paths through the
nets that gain a load.

The nets whose pins change are the 7 new nets, the 10 existing nets that
gain a load or change one (the two spare registers' outputs among them,
which already carry the scan chain, and ``_02418_``, which moves from
``response_word[12]`` to the ``a21oi``), and the 10 tie nets that lose the
spares' inputs: 27 in all. ``nets_rerouted`` is held to the count that the
mapping gives before routing. Groups 04 and 14 are used. The other 17
groups stay as they were.


Layers
------

The change may cut Metal1 to Metal5 and Via1 to Via4 again, and only where
the 27 nets run. The base layers (wells, implants, Activ, GatPoly and
contacts), TopMetal1 and TopVia1 with the supply grid, and every placed cell
and fill cell stay as they are. No cell is added, removed, moved or resized.
If the change breaks hold, slew or antenna rules, the repair uses further
spares or the wiring, never a new buffer, tie or diode.


How the ECO is made
-------------------

``make eco`` runs these stages on the routed database of the base layers.

1. ``flow/eco_spares.py`` writes the mapping above as Tcl data.
2. ``flow/eco_spares.tcl`` reconnects the spares' pins, creates the new
   nets, takes the wires off the 27 changed nets and writes the edited DEF.
3. ``flow/eco_hold_route.tcl`` reads that DEF in a scratch session, turns
   every other net into a special net whose shapes are special wires, so
   that the router must keep them, and routes the changed nets globally and
   in detail. ``flow/eco_splice.py`` then puts the new wiring of the 27 nets
   into the edited DEF. Every other net keeps its wiring exactly.
4. ``flow/eco_spares_finish.tcl`` reads the spliced DEF, checks the routing,
   writes the database, netlist and parasitics, and times the layout at
   both corners. ``make eco`` then streams the GDS and writes the views.

``make check-masks`` compares the GDS with that of the base layers layer by layer and
fails if a layer below Metal1, TopMetal1 or TopVia1 changed.


Goals
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Why
   * - ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - at most 27
     - the nets whose pins change, above (24 on release 2.2, 25 on
       release 2.4)
   * - ``power_mw``
     - at most 33.5
     - release 2.0's goal, held on the block
   * - ``cell_area_um2``
     - at most 1,000,000
     - release 2.0's goal, held on the block

The [frozen] table starts from the final DEF of the base layers that ``make``
rebuilds and keeps ports, pins, pin order, outline, base layers and clock
tree. Its ``layers`` key holds TopMetal1 and TopVia1.
