001: first placement on the L floorplan
=======================================

The first run through placement of the full design at LANES = 32 on the L outline, with scan stitched.
It decides the outline rule (52% of the L's area from the synthesized cells at their scan size, plus the
macros) and the power grid for the SRAMs.

Outline and arrangement
-----------------------

Synthesis gave 22,887 cells (3,671 registers), so the outline came out at 2,232.96 x 1,338.12 um with the
lower-left 1,116.48 x 669.06 um removed::

   floorplan: cells 414699 um2, macros 753162 um2, L 2245887 um2, box 2232.96 x 1338.12 um
   floorplan: capture fence 24 flops under u_afe_capture., 124.0 x 26.5 um
   floorplan: channel 101.5 um, lower strip 117.2 um, right column 251.2 um

The arrangement fits with room to spare: the channel stays at 101.5 um against the 80 um minimum, and the
strip under the lower row is 117 um.

Power grid
----------

A first grid with Metal5 straps over the whole core failed: Metal1 and Metal5 both run horizontally in this
kit, so the rails found no via up (PDN-0178, "Unable to repair all channels"). A second grid gave each SRAM
its own Metal5 and TopMetal1 straps, which stayed cut off from the core grid (PSM-9098, 9 parts with 18
block pins). The grid that passes keeps the rails on TopMetal1 directly and adds Metal5 straps only over the
SRAMs, which the core's TopMetal1 straps cross; ``check_power_grid`` then connects every VDD!, VDDARRAY!
and VSS! pin.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 26,265
   * - Utilization of the L
     - 53.1%
   * - Worst setup slack, slow corner, ideal clocks
     - +0.353 ns (AFE lane to capture flop)
   * - Worst clk_core setup slack
     - +1.265 ns (tracker product)
   * - Worst hold slack
     - -0.444 ns (write data into the SRAMs)
   * - Scan
     - 8 chains of 455 or 456 flops, 2 lockup latches

The longest register paths are the tracker's product (``u_csr.lat`` through the slope delay line into the
multiply, +1.27 ns), the SRAM read into the DOUT registers (+1.27 ns), and the APB write of the delay
register, bounded as a crossing (+1.37 ns). The AFE pin paths are the tightest in the design before the
clock tree, since their capture clock is still ideal.

Checks
------

``signoff run --early`` on the placed DEF passed lock, sdc, constrained and exceptions in both modes.
``make check-floorplan`` passed, and ``make check-floorplan-fails`` showed it failing on a copy with one SRAM
turned by 90 degrees and one cell in the notch. The equivalence checker proved the placed netlist equal to the RTL with
``scan_en`` held at 0.

Unchecked
---------

Hold is not repaired before the clock tree, and the clock tree, routing and IR drop were not run.
