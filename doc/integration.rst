Dalry-ECA integration notes
===========================

These notes are for the chip team that places ``dalry_eca`` beside the AFE, the transmit encoder and the echo canceller. The figures come from run 023, the first sign-off of release 1.3, whose layout the release run 024 rebuilt byte for byte, unless stated otherwise; section Changes in release 1.4 gives what the metal-only change of 1.4 moved. Ports and registers are in the interface document (*Dalry-ECA interface*), and the function, clocks and resets in the specification (*Dalry-ECA specification*).

Changes in release 1.4
----------------------

Release 1.4 is a metal-only change of release 1.3: EVENTS gains bit 6, RESTART, which sets with SLIP when the receive FIFO restarts after an ``rx_rst_n`` reset and never for a slip while the FIFO runs, and ID reads 0xECA1_0002 (interface, register table; specification, section Receive path and decimators). RESTART and SLIP set at the same ``clk_core`` edge, the one after the edge at which the read side restarts and STATUS.FIFO_RUN rises. Nothing else at the ports or registers changes. The change is made with 15 of the 1.3 spare cells and new wires alone (specification, sections Spare cells and The first change: release 1.4): no cell is added, removed, moved or resized, and the base layers, pins, outline and power grid are those of 1.3.

For the chip:

- Masks. The new masks are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Metal1, every layer below it, and TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged: ``make gds-xor`` finds no differing shape on them, and 35 to 149 on each of the eight (run 026).
- Abstract. The LEF equals 1.3's as ``make check-abstract`` compares it.
- Spare cells. 15 spares are used and renamed ``eco_*`` with their ties; 465 are left (section Spare cells of the specification lists what is left in each group).
- Scan chains. The two new registers are on chains 5 and 6, which now hold 513 registers each (section Test).
- Port timing. The Liberty models were written again from the 1.4 layout. Against 1.3's (``scripts/compare_models.py``, run 024's models against run 026's) every arc moved by at most 9.3 ps at the slow corner (``scan_in[2]``'s setup and hold against ``clk_core``), 5.3 ps at the typical corner, and 3.1 ps at the fast corner but for one entry of ``apb_prdata[16]``'s falling clock-to-output table, 65.6 ps at one load point, whose neighbours moved by less than 0.1 ps. Pin capacitances moved by at most 0.1 fF, but ``test_mode``'s by 1.0 fF (0.0139 to 0.0149 pF at the slow corner). The change routed none of these ports' nets again; we take the moves for the coupling of new wires beside them and the model writer's sampling, and have not traced them further.
- Timing. Setup and hold slack are those of 1.3 (+0.879 ns and +0.116 ns worst, section Timing views). The new paths have at least 2.591 ns of setup slack at the slow corner and 0.381 ns of hold slack at the fast corner (``make eco-paths``, run 026).
- Power. 22.28 mW on the workload, as in 1.3.

Changes in release 1.3
----------------------

Release 1.3 is the base-layer release before the block is frozen for metal-only changes. It has the function of 1.2, laid out again from synthesis on the same floorplan, with 30 groups of spare cells (specification, section Spare cells). The outline, the pins and their order, the macro places and the power grid are those of 1.2, and the abstract LEF equals 1.2's in every line but the pins' antenna figures, which follow the wires inside the block (``make check-abstract``). Every other cell may have moved (``make compare-releases``).

For the chip:

- Spare cells. 480 spare cells and 510 tie cells, fixed and named ``spare_*``, in 30 groups of two inverters, a buffer, two NAND2, a NOR2, an AND2, an OR2, O21AI, A21OI, A22OI, XNOR2, a mux, two scan flops with reset, a clock gate and a tie-high. Their inputs are tied low and their outputs are open. The 60 spare flops hang on the ``clk_core`` tree, held in reset and off the scan chains. Placed instances went from 32,921 to 33,840. A later metal-only change uses them without touching the base layers.
- Antenna figures. The pins' antenna areas and ratios in the LEF changed with the wiring. A chip-level antenna check must read the 1.3 LEF.
- Reset ports in test mode. Each reset port is now timed in shift against every tree that it reaches, and section Test gives the window in which the tester may change it. In 1.2 ``rx_rst_n`` was timed against the ``rx_fclk`` tree alone.
- Scan chains. They were stitched again from the new placement: eight chains of 512 registers, 4,096 in all, with the two lockup latches, and new first and last registers (section Test).
- Clock. ``clk_core``'s latest insertion is 1.651 ns and its skew 0.390 ns at the slow corner, against 1.721 and 0.416 ns. The six rising-edge capture registers share one leaf of the ``rx_fclk`` tree.
- Port timing. Liberty, SPEF, netlist and both SDCs are rebuilt from the new layout, and the figures of section Timing views come from run 023.
- Power. 22.28 mW on the workload as signed off (1.2: 21.21 mW), 0.29 mW of it the spare flops' clock pins (section Power).

Changes in release 1.2
----------------------

Release 1.2 is a functional ECO on the layout of release 1.1. Every cell of 1.1 keeps its place and orientation, the outline, pins, macros, power grid and clock-tree cells are unchanged, and the abstract LEF is byte-equal to 1.1's, so the pin order and the pins' shapes are too (``make check-abstract``). The ECO added 22 cells (two registers, a multiplexer, an inverter and a tie cell for the change, 13 buffers and four delay cells from repair of the touched nets) and removed one buffer that was left driving nothing. 46 nets were routed again: 23 of 1.1's nets, 22 new ones, and one that is gone (``make compare-layouts``, sign-off's frozen check).

For the chip:

- ``rx_rst_n`` pulses. Any low pulse from 1 ns now clears the capture and the FIFO on both sides and is reported as one slip, like a reset of the specified length, which stays 40 ns (section Resets below). After a reset of 40 ns or more the FIFO's read side restarts up to two core cycles later than in 1.1.
- Resets released together. When ``rx_rst_n`` rises one core period or more after ``core_rst_n``, one slip is reported; when it rises one core period or more before, none. 1.1 had the same behaviour about two core periods later.
- Scan chains. The two new registers sit in chain 4, which now holds 513 registers; the chains hold 4,096 in all. No chain's first or last register changed.
- Port timing. The models of 1.2 differ from 1.1's only at ``rx_rst_n`` and, by a few ps, at ``clk_core`` and two scan ports (``scripts/compare_models.py``, 1.1's models of run 019 against 1.2's of run 020). ``rx_rst_n`` now also reaches the catch registers on the ``clk_core`` tree, so its recovery arc against ``clk_core`` grew by 1.68 / 1.07 / 0.74 ns (slow / typical / fast) and its arc against ``rx_fclk`` by 94 / 62 / 41 ps. Both remain inside the port's 8.695 ns bound for an asynchronous reset. ``clk_core``'s minimum low pulse grew from 0.46 to 0.53 ns at the slow corner, and its latest insertion by 8 ps. ``scan_out[5]`` moved by 3 ps and ``scan_in[6]`` by 3 ps, at the slow corner. Every other arc is within 1 ps, and pin capacitances within 0.1 fF.
- Power. The SRAM writes are now counted at their real rate, and sign-off's figure, 21.21 mW, is the block's real figure to within the single-port macro's 0.11 mW (section Power).

Hand-off views
--------------

``make signoff`` (or ``make views`` after the ECO stage) writes the views to ``build/dalry_eca/views``, all from the final layout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``dalry_eca.gds``
   * - abstract, with the L outline
     - ``dalry_eca.lef``
   * - timing, one model per corner
     - ``dalry_eca_slow_1p08V_125C.lib``, ``dalry_eca_typ_1p20V_25C.lib``, ``dalry_eca_fast_1p32V_m40C.lib``
   * - parasitics, one file per corner
     - ``dalry_eca_slow_1p08V_125C.spef`` (maximum RC), ``dalry_eca_typ_1p20V_25C.spef``, ``dalry_eca_fast_1p32V_m40C.spef`` (minimum RC)
   * - final netlist
     - ``dalry_eca.v``
   * - constraints
     - ``dalry_eca_func.sdc``, ``dalry_eca_shift.sdc``
   * - AFE window margins
     - ``afe_margins.txt`` (also committed as ``signoff/reports/afe_margins.txt``)
   * - timing models against flat timing
     - ``timing_views.txt``

Outline and pins
----------------

The bounding box is 2,280.00 x 1,368.36 um. The lower-left quarter, 1,140.00 x 684.18 um, is a notch for the AFE: it has placement and routing obstructions on every layer, and the LEF describes the L so that the AFE can be placed inside the notch. Signals use Metal1 to Metal5. Our grid uses Metal5 (over the SRAMs only) and TopMetal1, and TopMetal2 is left free for the chip.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - notch's upper edge, next to the inner corner
     - AFE ports, in the order below
   * - right edge, right arm
     - ``tx_valid``, ``tx_ref``, ``ec_err_valid``, ``ec_err``, ``ec_ref``, ``ec_ref_valid`` from bottom to top, then ``core_rst_n`` and ``clk_core``
   * - right edge, above the canceller ports
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - top edge, above the right column
     - APB ports, ``clk_apb`` and ``apb_rst_n``

AFE pin order. The AFE pins are Metal2 pins, 0.3 um wide, on the notch's upper edge (y = 684.18 um), all within 104 um of the inner corner at x = 1,140.00 um. The clock sits between the third and fourth lanes, so that the lanes are matched about it. Under each of them the notch's Metal2 obstruction stops 0.21 um (the layer's spacing) short of the edge, over the pin's width and 0.21 um to either side, so that our router keeps its spacing to the pins. The obstructions are not drawn in the GDS, and the LEF leaves the notch free on every layer.

.. list-table::
   :header-rows: 1

   * - Port
     - x (um, pin centre)
   * - ``rx_rst_n``
     - 1,036.08
   * - ``afe_data[0]``
     - 1,048.08
   * - ``afe_data[1]``
     - 1,060.08
   * - ``afe_data[2]``
     - 1,072.08
   * - ``rx_fclk``
     - 1,084.08
   * - ``afe_data[3]``
     - 1,096.08
   * - ``afe_data[4]``
     - 1,108.08
   * - ``afe_data[5]``
     - 1,120.08

Abstract
--------

``dalry_eca.lef`` describes the block as a ``CLASS BLOCK`` macro of 2,280.00 x 1,368.36 um. An ``OVERLAP`` polygon gives its outline, the L of the final layout's die area, so that the AFE can be placed in the notch. Metal1 to TopMetal1 are obstructed over both arms, as two rectangles on each layer. The notch is free on every layer, and TopMetal2 is free over the whole block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Reached from
   * - notch's upper edge, y = 684.18 um
     - Metal2
     - ``rx_rst_n``, ``afe_data[5:0]``, ``rx_fclk`` (8)
     - below, inside the notch
   * - right edge, x = 2,280.00 um
     - Metal3
     - encoder, canceller, ``clk_core``, ``core_rst_n``, test and scan (61)
     - the right
   * - top edge, y = 1,368.36 um
     - Metal2
     - APB, ``clk_apb``, ``apb_rst_n`` (83)
     - above
   * - TopMetal1 straps
     - TopMetal1
     - VDD (30 straps), VSS (30 straps)
     - TopMetal2 above them (see Power)

Every signal pin is a 0.30 x 2.00 um shape that runs from the edge 2 um into the arm along its layer's direction (Metal2 vertical, Metal3 horizontal), so a wire meets it end on from outside the block. The AFE reaches its eight pins from inside the notch with Metal2 wires running up to the notch's upper edge, and nothing of the block lies in the notch. The other pins are reached from beyond their edge, on Metal3 from the right and on Metal2 from above. The pin centres lie half a track off the block's own grid (x = 0.24 + 0.48k um on Metal2, y = 0.21 + 0.42k um on Metal3), so where the chip's tracks follow the block's its router makes a short jog at each pin.

``make check-views`` also routes a trial top around the LEF (``scripts/abstract_trial.tcl``). A buffer sits 30 um from each of eleven pins: four on the notch's edge, fed from inside the notch, four on the right edge and three on the top edge. Detailed routing reached every pin on its layer with no violation, both with the block's grid on the trial's and with the block 0.1 um off it. The router's own box abstract, which blocks the notch, fails the same trial (no access point for ``afe_data[0]``).

Over the arms the block uses every layer up to TopMetal1: signals on Metal2 to Metal5, and its grid on Metal5 over the SRAMs and on TopMetal1. The chip can route over the block on TopMetal2 only, which also carries its supply straps. The supply pins are the TopMetal1 straps alone, 30 for each supply, and every shape of the block, rails, straps and pins included, lies inside the L: the rows stop one row inside each horizontal edge and one site inside each vertical one, so the straps end 3.15 to 3.56 um inside the top and bottom edges (and 1.64 um above the notch).

AFE window
----------

Every lane keeps the required 0.2 ns of setup and hold margin inside the AFE's window at both corners. The table gives the slack beyond that margin, on the worse of the rising- and falling-edge captures of each lane, from ``make check-routed`` on the final layout of run 023.

.. list-table::
   :header-rows: 1

   * - Lane
     - Slow, setup
     - Slow, hold
     - Fast, setup
     - Fast, hold
   * - ``afe_data[0]``
     - 0.909
     - 0.586
     - 0.880
     - 0.728
   * - ``afe_data[1]``
     - 0.909
     - 0.586
     - 0.880
     - 0.728
   * - ``afe_data[2]``
     - 0.908
     - 0.586
     - 0.880
     - 0.728
   * - ``afe_data[3]``
     - 0.907
     - 0.588
     - 0.879
     - 0.729
   * - ``afe_data[4]``
     - 0.908
     - 0.587
     - 0.880
     - 0.728
   * - ``afe_data[5]``
     - 0.912
     - 0.583
     - 0.881
     - 0.727

All figures are in ns. The six lanes lie within 5 ps of one another on each side at each corner, because the capture registers sit in one fence directly above the pins, where the ``rx_fclk`` tree reaches them within 22 ps of one another (0.560 to 0.581 ns at the slow corner and 0.237 to 0.253 ns at the fast one, in sign-off's timing of run 023), and each lane has the same input buffer and nearly the same wire. The six rising-edge registers share one leaf of the tree and the six falling-edge ones another, so each six are clocked within 1 ps of one another.

How it was measured. ``scripts/afe_margins.tcl`` times the final DEF in OpenROAD at one corner per session, with sign-off's extracted parasitics of that corner (slow with the maximum RC, capacitance times 1.12, and fast with the minimum, times 0.88) and the functional constraints as signed off: ``rx_fclk`` on a 50% waveform at its pin with its tree propagated, each lane's input delay at most 3.248 ns and at least 0.9 ns from the opposite edge (the AFE's 1.3 ns before and 1.1 ns after each edge, less the 0.2 ns margin on each side), 0.26 ns of setup and 50 ps of hold uncertainty, 5% early and late derates on cells and nets, and an ``sg13g2_buf_4`` driving each pin. The lanes' paths carry no duty-cycle uncertainty, which applies only to the half-cycle transfers inside the block. A lane passes when its worst setup and hold slack over both edges' captures is zero or more, so the figures are margin beyond the 0.2 ns.

Clocks
------

The insertion delays below are the mean arrival at each clock's registers, from sign-off's timing of run 023, for the chip's tree to balance against. The models in the timing views give the earliest and latest arrival too.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion, slow / typical / fast
     - Sinks
     - Notes
   * - ``clk_core``
     - 1.46 / 0.91 / 0.61 ns
     - 3,939 registers (60 of them spare flops) and 17 SRAM clock pins
     - latest 1.651 ns at the slow corner, skew 0.390 ns over every sink, SRAM clock pins included
   * - ``rx_fclk``
     - 0.57 / 0.36 / 0.24 ns
     - capture fence and FIFO write side
     -
   * - ``clk_apb``
     - 0.55 / 0.34 / 0.23 ns
     - APB slave
     -

The ``clk_core`` port drives a single cell, the root of the tree: an ``sg13g2_buf_16`` fixed beside the pin, at (2,265.1, 684.2) um. With its short wire the port's load is 17 fF at the slow corner, 18 fF at typical and 19 fF at fast (``scripts/clock_report.tcl`` on the final layout, with sign-off's parasitics). The chip's clock driver thus sees one small load that no change of placement can move, and the insertion delays above already include the root. Only the slew at the pin changes them, and the timing models give their tree delays against that slew. Release 1.0 had no fixed root, and the tree builder chose where the tree began. In its release run 014 the first buffer happened to stand about 40 um from the pin and the port drove 21 to 22 fF, but in run 007 it stood about 840 um away and the port drove 96 fF at typical.

In shift each clock port carries its own 40 ns test clock, and the insertion delays are those above.

Port budgets
------------

Each budget counts from the mean arrival of its clock at the registers, given above, so a chip that delivers a port's signal within the budget after its clock edge at the block's clock pin plus that insertion meets it. The AFE lanes are the exception: their window counts from ``rx_fclk`` at its pin. Every input is timed as driven by an ``sg13g2_buf_4`` and every output as loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``afe_data[5:0]``
     - ``rx_fclk`` at its pin, both edges
     - 3.248 / 0.9 ns from the opposite edge
     -
   * - ``tx_ref[9:0]``, ``tx_valid``
     - ``clk_core``
     - 4.3 / 0 ns
     -
   * - ``ec_err[11:0]``, ``ec_err_valid``
     - ``clk_core``
     - 3.5 / 0 ns
     -
   * - ``ec_ref[15:0]``, ``ec_ref_valid``
     - ``clk_core``
     -
     - 3.5 / 0 ns
   * - APB inputs, ``apb_rst_n``
     - ``clk_apb``
     - 9.0 / 0 ns
     -
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - ``clk_apb``
     -
     - 9.0 / 0 ns
   * - ``test_mode``, ``scan_en``
     - ``clk_core``
     - 4.3475 / 0 ns, static in operation
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the clock of the register each meets
     - half that clock's period / 0
     - half that clock's period / 0
   * - ``core_rst_n``, ``rx_rst_n``
     - none (asynchronous)
     - at most 8.695 ns to the synchronizers
     -

In shift every port has 10 ns of input or output delay, minimum 0, against the test clock of its tree.


Timing views
------------

Each corner has its own parasitics and its own Liberty model, both from the final layout. The SPEF files are extracted once with the kit's OpenRCX rules, each via priced by its cut layer's resistance in the technology LEF, and OpenRCX then scales the capacitance, ground and coupling alike, to 1.12 times for the slow corner and 0.88 times for the fast one, with the resistance kept. This is how sign-off extracts, and the three files agree with sign-off's net for net, to rounding. The router's own extraction has one rules model and cannot scale by corner, and before the flow set the kit's via resistance its SPEF carried about a fifth of OpenRCX's resistance, so the views do not use it.

Each model is written from its own corner's SPEF, in a session with only that corner's libraries, under the functional constraints as signed off. The model leaves the constraints' ``sg13g2_buf_4`` port drivers out of its arcs, so the chip's drivers add their own delay. Time the model instance with the same 5% early and late derates on cells and nets as the block: its clock-to-output arcs are nominal and take the derate at the top, while its setup and hold arcs already hold the block's derates. Its ``min_clock_tree_path`` and ``max_clock_tree_path`` give the nominal insertion from each clock pin to the earliest and the latest register, latches included, for the chip's tree to balance against.

``make check-views`` compares each model with flat timing of the final layout at its corner. ``scripts/compare_views.tcl`` runs two sessions. The flat one reads the final layout, that corner's SPEF and ``constraints/func.sdc``. The other places the model as one cell in a wrapper and applies the flat session's constraints to it, with each budget that counts from a reference register moved by that register's clock arrival, late for ``-max`` and early for ``-min``. Both then report the worst setup and hold slack from or to 26 ports of every interface, and the nominal insertion of each clock, the constraints' port driver included. A figure may differ by at most 25 ps. The table gives model minus flat for each group of ports, the largest difference in the group, from ``make check-views`` in run 023.

.. list-table:: Model minus flat timing, ps (setup / hold; insertion earliest / latest)
   :header-rows: 1

   * - Ports or clock
     - Slow
     - Typical
     - Fast
   * - ``afe_data[5:0]`` against ``rx_fclk``
     - +11 / -13
     - +10 / -11
     - +9 / -10
   * - ``tx_ref[0]``, ``tx_ref[9]``, ``tx_valid``
     - +1 / -1
     - +1 / -2
     - +1 / -1
   * - ``ec_err[0]``, ``ec_err[11]``, ``ec_err_valid``
     - +1 / -1
     - +1 / -1
     - +1 / -1
   * - ``ec_ref[0]``, ``ec_ref[15]``, ``ec_ref_valid`` (clock to output)
     - -2 / +1
     - -2 / +1
     - -2 / +1
   * - APB inputs (``apb_psel``, ``apb_penable``, ``apb_pwrite``, two address and two write data bits)
     - +6 / -7
     - +5 / -6
     - +4 / -5
   * - APB outputs (``apb_prdata[0]``, ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``)
     - -9 / +7
     - -7 / +6
     - -6 / +5
   * - ``clk_core`` insertion
     - +2 / +2
     - +2 / +2
     - +1 / +1
   * - ``rx_fclk`` insertion
     - +12 / +7
     - +11 / +5
     - +10 / +5
   * - ``clk_apb`` insertion
     - +7 / +7
     - +6 / +6
     - +5 / +5

The flat figures themselves, with the model's beside them, are in ``timing_views.txt`` in the views folder. Every port figure is within 13 ps. The models are slightly optimistic on input setup and output hold (up to 11 ps on the AFE lanes' setup and 7 ps on the APB outputs' hold) and slightly pessimistic on input hold and output setup (up to 13 ps, on the AFE lanes' hold). Their earliest insertion runs up to 12 ps long (``rx_fclk`` at the slow corner) and their latest up to 7 ps. We did not trace these small differences further.

The insertion is compared over every register clock pin that the model counts, latches and falling-edge captures included. The comparison first took only the rising-edge flip-flops on the flat side, and in runs 017 and 018 it then missed the model's earliest ``rx_fclk`` sink, chain 0's lockup latch (0.452 ns in flat timing), by 26 ps at the slow corner: the flat side's earliest was a FIFO entry at 0.481 ns. Counting the same sinks on both sides, the difference was 3 ps in release 1.2 and is 12 ps in run 023.

Models written from the router's nominal SPEF missed flat timing by up to 210 ps (``ec_ref[0]`` clock to output, slow corner, on the layout of run 005), which is why the views now come from OpenRCX. ``make check-views-fails`` shows the check failing on a wrong view: the slow model timed at the fast corner misses 51 of the 58 figures.

Not compared: shift mode, which has no model; the scan ports; the reset inputs, which are bounded by ``set_max_delay``; minimum pulse width and period; and any timer but OpenSTA. The router warns that the model leaves out exceptions with ``-through`` or ``-to``. In these constraints they are the crossings between clocks and the scan flops' unsampled inputs, and none of the compared port figures shows an effect.

Resets
------

The three reset ports are asynchronous and active low. Each is asserted at once and released inside the block through its own two-register synchronizer, so a release needs no timing against any clock. The minimum low times are 100 ns for ``core_rst_n``, 40 ns for ``rx_rst_n`` and 60 ns for ``apb_rst_n``, and the resets may be asserted and released in any order, alone or together. The specification (section Resets) states what each reset alone clears: ``core_rst_n`` clears the core and every register and makes each APB access end with ``apb_pslverr``, ``rx_rst_n`` clears the capture and the FIFO and leaves tracking running, and ``apb_rst_n`` clears the APB slave and leaves every register. At power-up, hold all three low together for 100 ns with every clock running.

From release 1.2 an ``rx_rst_n`` pulse shorter than 40 ns is not lost: any low pulse from 1 ns does what a reset of the specified length does, and one slip is reported when the FIFO restarts. When ``rx_rst_n`` and ``core_rst_n`` are released together, a slip is reported if ``rx_rst_n`` rises one core period or more after ``core_rst_n``, none if it rises one core period or more before it, and either in between.

Test
----

``test_mode`` is static: 0 in operation and 1 in test, where it passes each reset port straight to its registers. With ``scan_en`` high the SRAM enables are held off and the eight chains shift, ``scan_in[i]`` to ``scan_out[i]``, with the same 25 MHz test clock on all three clock ports.

In test mode each reset port reaches the reset pins of its registers with no synchronizer, on every tree that it clears: ``core_rst_n`` on all three, ``rx_rst_n`` on ``rx_fclk`` and ``clk_core`` (the catch), ``apb_rst_n`` on ``clk_apb``. The tester may change a reset port only in this window after the rising edge of the test clock at the clock pins, which holds on every one of those trees at both corners (run 023):

.. list-table::
   :header-rows: 1

   * - Port
     - Trees it meets
     - May change from
     - to
   * - ``core_rst_n``
     - ``clk_core``, ``rx_fclk``, ``clk_apb``
     - 1.5 ns
     - 10.2 ns
   * - ``rx_rst_n``
     - ``clk_core``, ``rx_fclk``
     - 1.5 ns
     - 10.2 ns
   * - ``apb_rst_n``
     - ``clk_apb``
     - 0.6 ns
     - 10.2 ns

The window is that of the other ports in shift, 0 to 10 ns after the clock edge as it reaches each tree (its mean arrival: ``clk_core`` 1.46 ns slow and 0.61 ns fast, ``rx_fclk`` 0.57 and 0.24 ns, ``clk_apb`` 0.55 and 0.23 ns), narrowed to the part common to the trees and corners. The shift constraints check each tree's registers in full against that tree's window, so a change inside the table's window meets the recovery and removal checks at every register. Release 1.2 timed ``rx_rst_n`` against the ``rx_fclk`` tree alone.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Lockup latches
     - First and last register
   * - 0
     - 512
     - 1
     - ``u_afe_capture.fall_bits[3]`` to ``u_coarse_correlator.lanes[34].lane_unit.sum[1]``
   * - 1
     - 512
     - 0
     - ``u_coarse_correlator.lanes[34].lane_unit.sum[0]`` to ``u_rx_decimator.pair_sum[7][6]``
   * - 2
     - 512
     - 0
     - ``u_rx_decimator.gen_line[0].taps[0][6]`` to ``u_coarse_correlator.pass_cycle[10]``
   * - 3
     - 512
     - 0
     - ``u_coarse_correlator.pass_cycle[4]`` to ``u_interpolator.slope[16]``
   * - 4
     - 512
     - 0
     - ``u_interpolator.reference_previous[15]`` to ``u_coarse_correlator.lanes[22].lane_unit.sum[16]``
   * - 5
     - 513
     - 0
     - ``u_coarse_correlator.lanes[22].lane_unit.sum[19]`` to ``u_coarse_correlator.passes_limit[0]``
   * - 6
     - 513
     - 0
     - ``u_coarse_correlator.passes_limit[6]`` to ``u_tx_history.g_bank[7].write_data[9]``
   * - 7
     - 512
     - 1
     - ``u_drift_tracker.delay[31]`` to ``u_apb_reset.release_n``

The chains hold all 4,098 registers (4,096 in 1.3), 512 on each but chains 5 and 6, and are ordered by clock domain. Release 1.4 put its two new registers, made from spare flops, into chain 5 between ``u_rx_fifo.gray_stage3[1]`` and ``u_rx_fifo.gray_stage2[0]`` (``u_rx_fifo.restart``) and into chain 6 between ``u_csr.slips[8]`` and ``u_csr.slips[7]`` (``u_csr.events[6]``); the first and last registers are unchanged. The 58 unused spare flops are on no chain. Chain 0 starts on the ``rx_fclk`` tree and passes to ``clk_core`` through a lockup latch, and chain 7 passes from ``clk_core`` to ``clk_apb`` through the other. Chains 1 to 6 hold ``clk_core`` registers only. Shift is timed at 25 MHz with the three trees clocked together, lockup latches included.

Capture must clock one tree at a time. The functional paths between trees (for example from the APB slave to the control registers) are crossings that the functional mode bounds in delay but never checks for hold, and shift does not time them either. A capture pulse on two trees at once can therefore break hold by up to the difference of their insertion delays, about 0.9 ns between ``clk_core`` and ``clk_apb`` at the slow corner. Test patterns should pulse one clock domain per capture, or mask the registers that take data from another tree.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V nominal, on vertical TopMetal1 straps 2.2 um wide at a 75.6 um pitch. The chip is expected to cross them with horizontal TopMetal2 straps every 100 um for each supply, VDD at y = 25 + 100k um and VSS at y = 75 + 100k um from the block's lower edge, and sign-off feeds the block at exactly those crossings (315 points on VDD, 285 on VSS). Sign-off's power analysis of the bench's sustained workload at 115 MHz in run 023 gives the figures below.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAM macros
     - 5.68 mW
   * - registers
     - 8.94 mW
   * - clock trees and clock gates
     - 4.22 mW
   * - other logic
     - 3.44 mW
   * - whole block, all from VDD and returned on VSS
     - 22.28 mW

Release 1.1 reads only the SRAM bank whose word changes and gates the clocks of most registers, which took the workload power from 47.72 mW in release 1.0 (run 014) to 18.45 mW as counted then (run 019). Release 1.2 selects each SRAM write by its memory enable alone, as the reads already were, so that the analysis, which weighs a macro's enables as if they were independent, counts the writes at their real rate. Release 1.1 drew 20.87 mW at the real rates, and 1.2 draws 0.43 mW more in the idle state of the write ports that its wiring creates (specification, section Power). Since 1.2, sign-off's figure is the real one but for the single-port macro, which the analysis still counts 0.11 mW low, so the block should be budgeted at 22.39 mW (21.32 mW in 1.2).

Release 1.3 draws 1.07 mW more than the 21.21 mW of 1.2, and its SRAM macros draw the same. The registers take 0.34 mW more, of which 0.29 mW is the clock pins of the 60 spare flops. The clock trees and clock gates take 0.71 mW more. Most of it is in the ``clk_core`` trunk, which now also reaches the spare flops (526 sinks against 466) and draws 2.38 mW against 1.98 mW, and in the ``rx_fclk`` tree, built again with 30 buffers against 26, which draws 0.48 mW against 0.30 mW. The gated ``clk_core`` groups add 0.13 mW together and other logic 0.02 mW. ``signoff/reports/power-023.txt`` splits the power by unit and by kind, with the SRAM accesses of each macro, the registers' clock pins, the clock trees by group and the phases of the workload, and ``power-022.txt`` does the same for 1.2.

The static drop at that power is 0.92 mV, 0.08% of the supply, on the worse rail, from the feed points to every cell and macro supply pin. It assumes that the chip holds those crossings at the supply's value, so 2.9% of the 3% budget is left to the chip's straps, bumps and package above them. TopMetal2 is left free over the whole block. Where the chip's TopMetal2 straps are wider than 5 um and run beside each other for over 50 um they must keep 5 um apart (the kit's TM2.bR); the block draws nothing on TopMetal2, so that rule falls to the chip.
