004: hold in both modes, and a second repair on global routes
=============================================================

Run 003 left two hold misses at sign-off. This run repairs hold in the shift mode as well as the functional
one, and repairs again on global routes, and takes the design to a whole sign-off with the bench named in
``design.json``. The RTL between the two runs changed only in the APB response registers.

Cause and fix
-------------

In shift the three clock trees are timed together, so a path from clk_apb (0.4 ns of insertion) to clk_core
(1.4 ns) needs a whole nanosecond of hold that the functional mode, where these paths are bounded crossings
with no hold check, never asks for. The clock tree and routing stages now load shift as a mode of its own,
with a slow and a fast scene, and every hold repair sees all four scenes. The shift scenes are made before
their constraints are read, so that the port budgets find their trees' mean arrival as sign-off does.

Hold into the SRAM address pins moved by about 0.1 ns from the tree stage to the routed layout, and by up to
another 0.1 ns from global routes to extraction. The routing stage now repairs setup and hold on global
routes, hold with 0.15 ns in hand, before detailed routing. The hold cells that this added left slow edges
on one SRAM's MEN and WEN pins (0.606 ns against their 0.595 ns limit), so repair_design follows with a fifth
of each slew limit in hand.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 003
     - 004
   * - Worst setup slack (func, slow)
     - +0.881 ns
     - +0.213 ns
   * - Worst hold slack, func (fast)
     - -0.016 ns
     - +0.058 ns
   * - Worst hold slack, shift (slow / fast)
     - -0.436 / -0.224 ns
     - +0.419 / +0.131 ns
   * - Placed instances (no fill)
     - 32,297
     - 34,107
   * - Utilization of the L
     - 54.3%
     - 54.9%
   * - clk_core insertion / skew, slow, SRAM clock pins included
     - 1.51 / 0.38 ns
     - 1.42 / 0.41 ns
   * - Worst AFE lane margin, setup / hold (slow)
     - 0.92 / 0.58 ns
     - 0.21 / 0.37 ns (lane 2)
   * - Static IR drop, VDD / VSS
     - not run
     - 0.27% / 0.11%
   * - Power on the bench's workload
     - not run
     - 48.5 mW

Setup fell from 0.88 to 0.21 ns because the worst setup path is now an AFE lane, not a core path. The
shift-mode repair pads the lanes' hold against the shift budget, whose minimum input delay is 0 rather than
the functional 0.9 ns, and that padding comes out of the functional setup side of the window. Lane 2 took the
most, and keeps 0.21 ns at the slow corner; the other five keep 0.65 ns or more. The core's own paths keep
over 2 ns.

The feed points for IR drop are the crossings of our TopMetal1 straps with the chip's TopMetal2 straps,
taken every 100 um for each supply (VDD at y = 25 + 100 k um, VSS at y = 75 + 100 k um): 315 points on VDD and
285 on VSS.

Failed or unchecked
-------------------

The rtl check pairs 31 registers of the tracker's valid delay line with the wrong RTL registers, because the
RTL reader flattens the ascending array ``line_valid [1:31]`` in reverse; the row in ``signoff/pending``
gives the evidence, and the project's equivalence job proves the placed netlist equal to the RTL. The
mutants check could not run on the first pass of this layout, since the workload test failed on the RTL as
Yosys read it; the packing register's rewrite in ``level_history`` cured that without changing the netlist,
and a rebuild from a clean copy gave the same layout and figures, with mutants passing (28 of 30 and 19 of
20 caught). The kit's extra DRC rules and the density rules were not run, and the router's own count still
shows the 16 markers at the AFE pins against the notch.

From a clean copy, synthesis and placement took under 15 s, the clock tree stage 100 s, routing 85 s, the
GDS 5 s, the views 40 s and the whole sign-off about nine minutes on 8 threads.
