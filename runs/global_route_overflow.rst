Global route overflow in the middle-row channels
================================================

Global routing first ran with the layer adjustments that the kit's notes
give for a block of this size: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5. The route converged to a single gcell edge that stayed
one track over its adjusted capacity, on Metal2 next to the west edge of
macro E::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:15 usage:16 congestion:1
        bbox = (1353.6000, 856.8000) - (1360.8000, 864.0000) on Layer -

Cause
-----

The nets of E (``u_equalized.read_data_q``, ``u_sequencer.equalized_write_data``)
leave the datapath band and climb through the east side of the middle-row
gap to E's pins on its upper edge, beside the vertical traffic between the
bands and a branch of the clock tree. All of it shares the Metal2 tracks at
the gap's mouth, which the adjustment cut to a third. The tightest area of
every run lay there, at 94 to 97% of what detailed routing can fill.

The incremental route after the repairs left one to three such edges, and
the count moved between runs with the placement. Metal2 at 0.60 with a full
second route came out clean in a trial at seven threads, but one edge over
at the pinned eight, and two over after the power strap change
(``power_strap_cuts.rst``).

Fix
---

Metal2 keeps half its capacity (0.50), and the design is routed again in
full after the repairs instead of incrementally, which takes seconds here.
Detailed routing then closed in 17 s, so the wider Metal2 costs no run time
worth counting.

.. list-table::
   :header-rows: 1

   * - Metal2 adjustment
     - Edges over, first route
     - Edges over, after repair
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
   * - 0.65, incremental
     - 1
     - 1
     - 0.896
     - 0.100
   * - 0.60, full route again
     - 1
     - 1
     - 0.896
     - 0.096
   * - 0.60, full route again, new straps
     - 3
     - 2
     - 0.878
     - 0.076
   * - 0.55, full route again, new straps
     - 2
     - 2
     - 0.851
     - 0.088
   * - 0.50, full route again, new straps
     - 0
     - 0
     - 0.894
     - 0.080

Slack is that of the stage's own report with global-route parasitics, at
eight threads.

Later RTL
---------

Commit 925eac8 (the lane multiplier with three real products, gated
datapath registers and the serving request path) moved logic, and the same
settings left ten edges over after repair. Most lay in the 60 um channel
between macro R and the east edge of the core (x 2,181 to 2,246 um, y 749
to 921 um), the rest at the mouth of the gap again. That channel and the
gap are the only ways through the middle row, and Metal2 and Metal4 the
only layers that run upright through them, so both now keep back less.
The stage also stops now with an error when an edge is over capacity after
the last route, so detailed routing cannot start on such a route.

.. list-table::
   :header-rows: 1

   * - Metal2, Metal4 adjustment
     - Edges over, first route
     - Edges over, after repair
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
   * - 0.50, 0.15
     - 18
     - 10
     - 0.802
     - 0.102
   * - 0.40, 0.15
     - 7
     - 2
     - 0.799
     - 0.100
   * - 0.50, 0.05
     - 13
     - 5
     - 0.804
     - 0.102
   * - 0.40, 0.05
     - 1
     - 0
     - 0.801
     - 0.101
   * - 0.30, 0.05
     - 0
     - 0
     - 0.800
     - 0.100

The last row is the flow's setting. Its tightest area, in the gap at
(1,296, 720) um, stands at 104% of what detailed routing can fill, and
detailed routing still closed there with no marker. The channel east of R
is the place to widen if the logic grows.
