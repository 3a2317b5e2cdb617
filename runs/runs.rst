Runs
====

Each row is one run of the flow on the full netlist. Slack is at the slow
corner (1.08 V, 125 C) with the functional constraints and their 5% derates,
ideal clocks and placement parasitics. Hold is not repaired before the clock
tree, so its figure only shows what repair will face. Overflow and DRC
count wait for routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - placement without timing
     - detailed placement
     - -1.844
     - -33.29
     - -0.556
     - not run
     - not run
     - 1,169,207
     - ``placement_timing.rst``
   * - timing-driven placement
     - detailed placement
     - 0.834
     - 0.00
     - -0.593
     - not run
     - not run
     - 1,107,472
     - ``placement_timing.rst``
