027: the first layout at 7.407 ns
==================================

``make eco THREADS=6`` from synthesis, in the working build, on the released 1.4 function (``rtl/`` and ``tb/``
with 1.4's patches applied) and the functional constraints with ``CORE_PERIOD`` = 7.407 ns. Every stage, its
scripts and the floorplan are those of 1.3 and 1.4; synthesis takes its target from the constraints, so it now
maps for 7.407 ns.

::

   synthesis summary: 24106 cells, 4098 of them registers, area 1153731.3; the clock of 7.41 ns missed by
                      0.03 ns by an estimate of the layout
   Error: cts.tcl, 111 cts: no rising-edge capture register found

The clock tree step stopped. At 7.407 ns the tree builder gave ``rx_fclk`` inverting leaves
(``clkbuf_leaf_10_rx_fclk``, an ``sg13g2_inv_8``), and the step that moves the six rising-edge capture registers
onto a leaf of their own looked for registers whose clock net a buffer drives. Taking inverters as well got
past it, and a copy of the leaf then needed its output pin by name (``Y``, not ``X``). That layout routed, and
the flow's ECO stage reported one fanout violation, ``clkbuf_capture_rise/Y`` with 12 loads: the inverter that
synthesis puts ahead of the six falling-edge capture registers had passed the same test, so those registers
were moved onto the rising leaf too. Sign-off's timing of that layout (``--only timing``) gave +0.233 ns of
setup slack on ``clk_core`` at the slow corner, its worst path the SRAM read, and +0.776 ns on the AFE lanes,
whose falling-edge captures were wrong in function; it was stopped.

The step now takes the registers that the timer clocks on ``rx_fclk``'s rising edge and requires one for each
AFE lane, and the leaf copies the cell of the leaf that holds most of them. The run again from the clock tree:

::

   cts: 6 rising-edge capture registers from 3 leaves moved to clkbuf_capture_rise on clknet_3_5__f_rx_fclk
   route: after global route            worst slack max 0.181   min -0.038
   route: after repair on global routes worst slack max 0.196   min 0.099
   route                                worst slack max 0.242   min 0.102   0 antenna violations
   eco: before: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout violations
   eco: after: setup 0 hold 0 slew 0 capacitance 0 fanout 0

The flow's own timing met 7.407 ns with nothing but the period changed. ``make path-classes`` on this layout,
with sign-off's extraction rules, gave the classes that the 1.4 layout had left short at 7.407 ns:

.. list-table::
   :header-rows: 1

   * - Class, slow corner, ns
     - 1.4 (run 026) at 8.695
     - same paths at 7.407
     - this run at 7.407
   * - SRAM read to its DOUT register
     - +1.230
     - -0.058
     - +0.237
   * - ``u_csr.lat`` to ``u_drift_tracker.product``
     - +1.212
     - -0.076
     - +0.483
   * - ``u_sequencer.multiplier`` to ``u_sequencer.product``
     - +1.222
     - -0.066
     - +0.844

The SRAM read gained because every DOUT register now sits at its macro's pins and is driven by the pin alone
(80 registers, the farthest 22.6 um away), where 1.4 had a repair buffer driving 99 fF between them; the two
deep paths gained about 0.6 ns from synthesis mapping for the new period and repair sizing what was left,
for no more area (1,290,449 against 1,292,930 um2 after routing). No RTL change and no move of a macro or a
region was needed. Placement left the register at the DOUT pins by timing alone, so the floorplan check now
holds the routed layout to it (every load of an SRAM's read data a register within 40 um of the pin).
