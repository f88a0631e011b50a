002: lane count 48
==================

Run 001 placed 26,265 instances at 32 lanes, and synthesis at 16, 32 and 48 lanes gave 20,018, 22,887 and
25,759 cells, about 180 per lane. The planned size of about 32,000 placed instances cannot be reached within
the accepted 16 to 48 lanes, so this run sets ``LANES = 48``, the nearest, and corrects the plan's size.

::

   floorplan: cells 463405 um2, macros 753162 um2, L 2339552 um2, box 2279.04 x 1368.36 um
   floorplan: channel 101.5 um, lower strip 132.3 um, right column 274.2 um
   scan: 8 chains over 4057 flops, 2 lockup latches
   worst slack max 0.353
   worst slack min -0.450

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (32 lanes)
     - Run 002 (48 lanes)
   * - synthesized cells
     - 22,887
     - 25,655
   * - placed instances
     - 26,265
     - 29,344
   * - worst setup slack, slow corner, ideal clocks
     - +0.353 ns
     - +0.353 ns
   * - worst hold slack
     - -0.444 ns
     - -0.450 ns

The worst clk_core paths are the core reset synchronizer's release into the receive decimator (recovery,
+1.55 ns) and the APB write of the delay register (+2.04 ns). Hold is repaired after the clock tree, which was
not built in this run.
