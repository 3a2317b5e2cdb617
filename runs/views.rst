Hand-off views of the signed-off layout
=======================================

The views were written by ``make views check-views check-views-timing
check-views-timing-bad VIEWS_FLOW_DIR=build/flow_be8d018
VIEWS_DIR=build/views_dev THREADS=4`` at commit cb3085d, on the signed-off
layout of flow commit be8d018 with RTL 3aaa1bc. Writing and reading back
the views took about three minutes, and the timing check about one more.

Parasitics
----------

The final database keeps the via resistances of the estimate table (Via1
1.94 ohm), about a tenth of the technology LEF's (Via1 20 ohm), and the
flow's own ``10_final.spef`` was extracted with them. The views script sets
the cuts back to the LEF's values before it extracts. The clock net, for
example, went from 15 ohm in ``10_final.spef`` to 69 ohm, against 49 ohm
in the sign-off extraction of the same layout. The slow SPEF then scales
the capacitance by 1.12 and the fast one by 0.88, as the sign-off corners
do.

Read-back
---------

Every view was read by its consumer and ``check-views`` passed. The
functional slack read in OpenROAD from the views is close to that of the
whole sign-off run on the same layout.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views (ns)
     - Setup, sign-off (ns)
     - Hold, views (ns)
     - Hold, sign-off (ns)
   * - func, slow
     - 0.549
     - 0.626
     - 0.267
     - 0.267
   * - func, fast
     - 2.637
     - 2.642
     - 0.078
     - 0.077
   * - shift, slow
     - 17.888
     - 17.919
     - 0.264
     - 0.262
   * - shift, fast
     - 21.390
     - 21.395
     - 0.067
     - 0.067

One driver has no parasitics: ``rebuffer4037`` (``sg13g2_inv_1``) drives a
net with no load and no wire. The read-back reports it and passes, since
only drivers without loads are allowed to lack parasitics::

    views_read: driver rebuffer4037/Y drives no load and has no parasitics

The netlist with supplies cannot be linked in OpenROAD, which drops every
supply connection with STA-0201. It is read in netgen against the kit's
cell netlists instead, which gives ``ncic`` its 142 ports with VDD and VSS.
The models linked in a wrapper in OpenSTA and in synthesis, each with 83
setup, 78 hold and 108 clock to output arcs. The stream has the one top
cell ``ncic`` at the abstract's 2245.92 x 1413.72 um.

Model timing
------------

Each port's worst slack was compared between the routed block, timed flat
with its corner's SPEF, and the model in the wrapper, on the same
constraints with the clocks at the ports. The tolerance is 20 ps. The raw
resets were left out, because the model turns their
``set_max_delay -ignore_clock_latency`` bound into a setup arc that credits
the clock insertion (``rst_n`` came out 1.86 ns optimistic at the slow
corner and 0.78 ns at the fast one).

.. list-table::
   :header-rows: 1

   * - Check
     - Arcs
     - Slow, worst (ps)
     - Fast, worst (ps)
   * - Input setup
     - 78
     - +1.3
     - -1.5
   * - Input hold
     - 78
     - -12.5
     - -2.1
   * - Clock to output, late
     - 54
     - -1.9
     - -1.2
   * - Clock to output, early
     - 54
     - +1.1
     - +0.5

A first comparison turned the derates off on the model's instance and
found the clock to output arcs 150 to 170 ps apart in both directions,
which is 5% of about 3.2 ns. The model keeps the derates only in its setup
and hold arcs, so the check now applies the constraints' derates to the
model as to any cell, and the outputs agree within 2 ps. The one larger
difference, ``s_axis_tvalid`` hold at the slow corner, is pessimistic and
was not traced further.

The bad case failed as it must. The fast model against the block at the
slow corner failed 263 checks (up to 2.1 ns), and a copy of the slow model
with the setup arc of ``taps_valid`` 50 ps later failed on that arc alone::

    FAIL  taps_valid setup: -50.3 ps (block 3.4162 ns, model 3.3659 ns)
    check-views-timing-bad: PASS, the wrong corner and the edited arc were caught

Not run
-------

The views were written from ``build/flow_be8d018`` only, not from a fresh
``build/flow``. The committed copies in ``views/`` were compared with the
built ones by the sign-off command's rebuilt check on a scratch copy of the
configuration, which passed all three. A second run into
``build/views_dev2`` gave the same abstract, models, SPEF and netlist, byte
for byte. No top was timed on the views.
