003: clock trees, routing and the first whole sign-off
=====================================================

The first run past placement, at LANES = 48: clock trees for the three clocks, repair at the slow and fast
corners, diodes at the SRAM pins, global and detailed routing, fill, the GDS merge and a whole sign-off in
both modes. It decides the clock tree settings, the routing layer adjustments and the hold margin.

Clock trees
-----------

Leaves hold eight sinks at most (the kit's fanout limit) and the router's own skew bound is 0.3 ns. The
clk_core tree has 998 buffers on 3,858 sinks in 5 to 8 levels, with 1.13 to 1.44 ns of latency on placement
estimates. The rx_fclk tree, 29 buffers on 132 sinks, lands at 0.54 to 0.58 ns, which matches the AFE lanes'
input buffer and wire closely enough that every lane kept over 0.5 ns beyond the 0.2 ns that the
constraints already hold. The clk_apb tree has 15 buffers and 0.44 ns.

Routing
-------

With Metal2 held back by 0.65, Metal3 by 0.5 and the rest by 0.15, global routing ended with no overflow
after four extra rounds, and detailed routing took a few seconds. The router's own count left 16 markers, all
where the AFE pins' Metal2 stubs meet the notch's obstruction at y = 684.18 um; sign-off's checker and the
kit's deck find nothing there.

Sign-off
--------

Routing, DRC, LVS, antenna, crossings, clocks, electrical and equivalence passed. Slack failed in two places:

* hold in scan shift, up to -0.436 ns at the slow corner, on 64 to 98 endpoints, mostly the request and
  register paths from clk_apb to clk_core. In shift the three trees are timed together, so these paths see
  the whole difference between the clk_core tree (1.4 ns) and the clk_apb tree (0.4 ns), and the flow had
  repaired hold in the functional mode only;
* hold into one SRAM address pin at the fast corner, -0.016 ns, although the tree stage left 0.1 ns on it.

Structure also failed on the unread address bits ``apb_paddr[1:0]``, which the interface ignores; they are now
listed. The bench was not yet named in ``design.json``, so function, power and IR drop did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances (no fill)
     - 32,297, with 1,660 SRAM diodes
   * - Worst setup slack
     - +0.881 ns
   * - Worst hold slack
     - -0.436 ns (shift, slow)
   * - clk_core insertion / skew, slow
     - 1.51 ns / 0.38 ns (SRAM clock pins included)
   * - Global route overflow
     - 0
   * - Antenna violations
     - 0
