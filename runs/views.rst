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

Release 2.1
-----------

The release 2.0 models missed ``make check-views-timing`` on one arc. The
run was repeated with ``make views check-views-timing THREADS=4
VIEWS_DIR=/var/cache/ncic/h_views/views`` at commit 42bf6c4 on the release
2.0 layout in ``build/flow``. Its models were equal to the committed copies
in ``views/`` byte for byte, and it gave the release run's figures::

    hold            78     -31.3  s_axis_tvalid
    FAIL  s_axis_tvalid hold: -31.3 ps (block -0.1318 ns, model -0.1631 ns)
    views_compare: FAIL, 1 checks at the slow corner

The hold path runs from ``s_axis_tvalid`` through ``input35126``
(``sg13g2_buf_1``), ``_37732_`` (``sg13g2_nand2_1``) and
``tree__02515__030643`` (``sg13g2_buf_2``) to A1 of ``_69832_``
(``sg13g2_a22oi_1``), and on to the D pin of
``u_sample_in.write_pointer_gray[0]``. Timed in the model session and in
the check, every stage agreed within 0.3 ps except ``_69832_``, which took
0.1122 ns in the router and 0.1410 ns in the check at the same A1 slew
(0.138 ns) and load (4.9 fF). The two sessions do not differ in anything
else. Each loads the cells and SRAMs of its own corner alone and reads the
same model constraints, with the 5% derates and the ``sg13g2_buf_4``
driver on the data inputs only, so the clock ports have no slew and
``s_axis_tvalid`` has 0.028 ns in both. The router's own delay report for
that arc gives the table value 0.1488 ns, which is 0.1414 ns after the
early derate, as in the check.

The difference comes from the netlist around the gate. Its B2 input is
driven from the same net as A1 through an inverter (``_37733_`` and
``tree__02516__030644``), and the router by default times two inputs of a
gate that carry one signal as switching together. A three-cell netlist
with the slow library (a port on A1 and, through an ``sg13g2_inv_1``, on
B2, 0.138 ns input slew and 4.9 fF load) shows the effect alone:

.. list-table::
   :header-rows: 1

   * - Timer
     - Early delay A1 to Y (ns)
     - Late delay A1 to Y (ns)
   * - Router, default
     - 0.1185
     - 0.1664
   * - Router, inputs timed alone
     - 0.1491
     - 0.1664
   * - OpenSTA
     - 0.1491
     - 0.1664

Only early delays move, which is why a single hold arc missed. The model
session now sources the router settings that ``tools.mk`` names in
``ROUTER_SIGNOFF_TIMING``, which time every input alone, and ``make views``
stops when none are named. The run after the change gave that variable on
make's command line, with a settings file of the same one line.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow, before (ps)
     - Slow, after (ps)
     - Fast, before (ps)
     - Fast, after (ps)
   * - Input setup
     - -5.2
     - -5.2
     - -3.4
     - -3.4
   * - Input hold
     - -31.3 (``s_axis_tvalid``)
     - +5.2 (``s_axis_tdata[9]``)
     - -14.1 (``s_axis_tvalid``)
     - +3.4 (``s_axis_tdata[9]``)
   * - Clock to output, late
     - -1.8
     - -1.8
     - -1.3
     - -1.3
   * - Clock to output, early
     - +1.4
     - +1.4
     - -0.5
     - -0.5

The new models differ from the old ones only in the hold tables of
``s_axis_tvalid``, whose difference from the block went from -31.3 to
0.0 ps at the slow corner and from -14.1 to 0.0 ps at the fast one. No
other model slack moved::

    check-views-timing: PASS, every port arc within 20 ps at slow fast
    check-views-timing-bad: PASS, the wrong corner and the edited arc were caught
    check-views: PASS

The flow's own stages still time such gates with their inputs together,
so their hold reads pessimistic against sign-off wherever two inputs of a
gate carry one signal. This was measured on the one path only (29 ps at
``_69832_``). The committed copies in
``views/`` were not refreshed, and no top was timed on the new models.
