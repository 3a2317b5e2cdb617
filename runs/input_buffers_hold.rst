Input buffers and hold after the second global route
====================================================

The flow was run once more from a clean checkout of commit b66583d, with
synthesis rerun. It reached the GDS with no overflow and no router marker,
but sign-off failed two checks that had passed on the layout before::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    fail removal/shift/slow_1p08V_125C: -0.036181 ns (at least 0), rst_n to u_reset_sync_core.meta_q$_DFF_PN0_/RESET_B; 2 of 1097 endpoints miss
    fail removal/shift/fast_1p32V_m40C: -0.041059 ns (at least 0), rst_n to u_reset_sync_core.meta_q$_DFF_PN0_/RESET_B

The flow's own timing of the same layout also read a fast-corner hold slack
of -0.000 ns after extraction.

Cause
-----

Placement left ``rst_n`` on a single buffer. Setup repair after the clock
tree takes out buffers that gain it nothing (1,605 in that run), and it
took this one, so the raw reset reached its synchronizers and the reset
gates straight from the pin. In the functional mode the hold and removal
checks from ``rst_n`` are cut, so no repair in the flow saw the loss. In
shift mode ``test_mode`` bypasses the synchronizers and those checks count,
and there the wire alone was 36 to 47 ps too fast.

The hold figure had another cause. Global routing repairs hold and then
routes the whole design again to clear its overflow, and the new routes
took up to 0.06 ns of fast-corner hold slack that no later step gave back.

Fix
---

From the clock tree on, the buffer of every input other than the clocks is
held with ``set_dont_touch`` (83 buffers), and an input without one gets a
``sg13g2_buf_2``. That was the case for ``scan_en``, which reached an
inverter and a flop, and ``test_mode``, which reached four reset muxes. The global route stage repairs hold once more
after the second route, on an incremental route that takes only the new
delay cells (126 in the final run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - buffer at ``rst_n``
     - none
     - held
   * - sign-off hold and removal, worst of both modes
     - -0.041 ns
     - 0.049 ns
   * - hold after global route, fast corner
     - 0.036 ns
     - 0.100 ns
   * - hold after extraction, fast corner (flow)
     - -0.000 ns
     - 0.084 ns
   * - overflow after global route
     - 0
     - 0

The flow still times only the functional mode, so a shift-mode removal
check is seen first at sign-off.
