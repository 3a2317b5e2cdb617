Release 1.1 change
==================

Release 1.1 adds a subtraction saturation status to the routed release 1.0
block. A CELLn_SCALE set too high makes regeneration over-cancel, and the
serving samples then reach the limits of sat16 in the read-subtract-write
path. Firmware reads STATUS bit 11 (SUBTRACT_SATURATED) and register 0x05
(SATURATED) to see it and lower the scale. The Interface document gives the
exact rule (*Subtraction saturation*). Nothing else changes at the ports,
and the register map gains only these two fields.

The change is made as a functional ECO on the routed release 1.0 database,
as after tape-in. This document describes it as it was made at commit
32fa188. Release 2.0 carries the change in its RTL, and the ECO targets now
take the change's name (``ECO_NAME``) and run as a functional ECO with
``ECO_KIND=functional``, as the Physical flow guide describes under ECOs. The RTL, model, testbench and the flow's layout scripts of
release 1.0 stay as they are, so ``make`` still rebuilds the 1.0 database.


RTL change
----------

The change is the patch ``eco/ncic_eco1.patch``, which ``make eco-source``
applies to a copy of ``rtl/``, ``model/``, ``tb/``, ``tests/unit/`` and
``design.json`` in ``build/eco1/src``.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``ncic_subtractor``
     - a flop ``write_saturated``, loaded with ``write_data``, is 1 when
       sat16 limited any of the word's four values
   * - ``ncic``
     - the write request and that flag are combined into the event
       ``subtract_saturated``
   * - ``ncic_registers``
     - STATUS bit 11 is a sticky bit of that event, the 16-bit count
       ``saturated_count_q`` stops at 65,535, and the read multiplexer
       returns it at 0x05

``make eco-synth`` synthesizes the copy with the frozen synthesis script
and the block's settings. That netlist is the ECO's reference for the
equivalence check.


How the ECO is made
-------------------

``make eco`` runs four steps on ``build/flow/10_final.odb`` and writes each
step's database, as the flow's stages do.

1. ``flow/eco_patch.py`` compares the new netlist with the routed one. It
   gives every register output, SRAM output and input port the same random
   value in both, 16,384 bits wide, and computes every net through the
   cells' Liberty functions. A register or SRAM input whose value differs,
   or that reads a new register, has changed. Its fan-in cone is copied from
   the new netlist down to the first nets that the layout already carries
   with the same value, and the layout's gates that are then left without
   loads are listed for removal. New flops become scan flops, take the clock
   net of the nearest flop on the same clock or clock gate, and are stitched
   into the nearest ``clk`` chain, on a clock net that stays within the
   fanout limit of 8. A value match is not a proof, so a net is matched
   only when its value holds at least 32 ones and 32 zeros. Two functions
   that differ only inside so few samples then pass with a chance of about
   2^-32, and nearly constant nets, such as an address decode, are copied
   down to nets that pass. The sign-off equivalence check of the final
   netlist against the new synthesized netlist is the proof.
2. ``flow/eco_edit.tcl`` removes and adds the cells, reconnects the changed
   pins, and legalizes the new cells with every release 1.0 cell locked.
   The changed nets lose their wires and are routed again by the global
   router's incremental mode. Repair then sizes and buffers only the new
   logic, since every cell and unchanged net of the start database is held
   with dont_touch.
3. ``flow/eco_route.tcl`` routes the changed nets in detail, keeping every
   complete route, and repeats antenna repair where it finds a violation.
4. ``flow/eco_finish.tcl`` fills the rows again, writes the DEF and the
   netlist, and times the extracted layout. ``make eco`` then streams the
   GDS and writes the views into ``build/eco1/views``.

Fill is taken out at the start of the edit step and put back at the end.
Sign-off does not count fill cells as added or removed.


Estimate
--------

The ECO's own targets in ``signoff/ncic_eco1.toml`` were set from this
estimate, made from the RTL change and the first step's change list
(217 cells to add and 115 to remove, before placement, repair and
routing) before the first layout run of the ECO, and entered into the
configuration unchanged after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Target
   * - cells added
     - 18 flops, about 60 gates for the count and its stop, 3 for the
       status bit, about 130 for the read multiplexer of
       ``response_word[15:0]``, which synthesis rebuilds, 20 for the four
       range checks on the subtractor's existing differences, one tie cell
       and up to 20 repair buffers, so about 250
     - at most 300
   * - cells removed
     - the release 1.0 read multiplexer of those 16 bits and the buffers in
       it, about 120
     - at most 150
   * - cells moved
     - none, since every release 1.0 cell is locked
     - 0
   * - nets rerouted
     - about 420 new or changed nets (new cells' nets, reconnected pins,
       removed cells' inputs, scan links), and as many again for the
       neighbors that the detailed router moves on its way
     - at most 1,300

The [frozen] table of the configuration keeps ports, pins, pin order,
outline, placement and clock tree. Its ``except`` list names the 18 new
flops and the 123 gates that the change removes, each group with its reason.
Its ``layers`` key names the layers that must stay exactly as they were,
the supply straps on TopMetal1 and TopVia1. The ECO may change Metal1 to
Metal5 and Via1 to Via4.
