Minimum-cut violations on the core straps
=========================================

The first detailed route closed every signal net in two rounds, and then
stopped with 9,100 markers of one kind, all on the supply::

    [INFO DRT-0199]   Number of violations = 9100.
    Viol/Layer        Via4
    Minimum Cut       9100
    violation type: Minimum Cut
        srcs: net:VDD
        bbox = (12.8650, 226.5950) - (13.0550, 226.7850) on Layer Via4

Cause
-----

The markers lay evenly over the core, one at each split cut between a
Metal1 rail and the Metal5 core strap above it. The technology LEF asks for
two cuts on any via into a Metal5 wire of 1.4 um or more
(``MINIMUMCUT 2 WIDTH 1.4``), and the core straps were 2.0 um wide. The
split cuts are single by design, so that Metal2 to Metal4 can pass between
them under the strap. The SRAM straps join wide Metal4 pins with full via
arrays and gave no marker.

Fix
---

The core straps are 1.2 um wide, each still centred on a rail of its own
net (offset 3.18 um, spacing 2.58 um, pitch 105.84 um). The drop along a
strap stays negligible, since the rails are fed from TopMetal1 through
stacked vias every 100.8 um. The next detailed route ended with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 um straps
     - 1.2 um straps
   * - router markers after detailed route
     - 9,100 (Minimum Cut, Via4)
     - 0
   * - antenna violations
     - 0
     - 0
   * - detailed route time
     - 12 s
     - 17 s
   * - Metal5 taken by the core straps
     - 3.8%
     - 2.3%

Static IR drop has not been analysed on the new straps, because sign-off's
``ir`` check needs the workload power.
