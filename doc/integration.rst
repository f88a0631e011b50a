Dalry-ECA integration notes
===========================

These notes are for the chip team that places ``dalry_eca`` beside the AFE, the transmit encoder and the echo canceller. Release 3.5 comes in two speed grades, a 115 MHz part and a 135 MHz part, which differ only in the ``clk_core`` and ``rx_fclk`` period and share one layout, on an outline at most 1,600 um wide, filled to the kit's density rules. Release 3.5 is signed off for both parts (section Changes in release 3.5), on release 3.4's layout. Every figure here is for the one layout, and a figure that depends on the period is given for each part. Unless stated otherwise, the figures come from the release run 053 of 3.4, and the release run 054 of 3.5 gave the same figures. Sign-off's own timing and power do not see the fill, and the figures given with the fill count it as grounded metal (section Fill). Ports and registers are in the interface document (*Dalry-ECA interface*), and the function, clocks, resets and speed grades in the specification (*Dalry-ECA specification*).

Changes in release 3.5
----------------------

Release 3.5 changes the functional constraints alone and keeps 3.4's layout byte for byte. Both parts are signed off. The release run 054 gave SIGNOFF PASS for the 135 MHz and the 115 MHz part on the filled GDS, 30 checks each, and every own check passed.

For the chip:

- Constraints. In both parts' functional SDC the six ``u_afe_capture.sample`` registers that capture from the falling-edge ``rx_fclk`` registers now carry 50 ps of hold uncertainty on their clock pins, beside the setup figure that includes the duty cycle. In 3.4 those pins had a setup figure alone, which replaced ``rx_fclk``'s uncertainty for hold too, so their hold and removal checks were timed with none. A chip-level timing run that reads the hand-off SDCs now times them with the specification's 50 ps. Their least slack is 0.373 ns, the removal check of ``u_afe_capture.sample[2]``'s reset at the fast corner with the fill as grounded metal, 50 ps below 3.4's figure.
- Layout, masks and fill. Unchanged. ``make compare-releases`` rebuilds 3.4 from commit 8d15775 to its SHA-256 and finds every stage's file equal, and ``rtl/`` and ``tb/`` equal 3.4's.
- Views. The LEF, the netlist, the shift SDC and the Liberty models equal 3.4's. The functional SDCs differ in the six hold lines alone, and the GDS and SPEF in their time stamps alone.
- Figures. Sign-off and every own check give 3.4's figures, which the sections below state.

Changes in release 3.4
----------------------

Release 3.4 mends the drift loop, for both speed grades, and is laid out again from synthesis on 3.3's floorplan, with the same outline, pins, macros and grid and with fill drawn as in 3.3. Every other cell may have moved. Both parts are signed off. The release run 053 gave SIGNOFF PASS for the 135 MHz and the 115 MHz part on the filled GDS, 30 checks each, and every own check passed. The layout meets both parts' timing, and every run of the locked bench passes at both periods, in RTL and in gate-level simulation of both netlists.

For the chip:

- Drift loop. The integrator keeps 16 fraction bits below the delay register's last bit, 48 bits in all, with ``I <- sat48(I + rnd(phi * 2^16, KI))`` and ``D <- clamp(D + rnd(phi, KP) + rnd(I_old, 16))`` (specification, section Drift tracker). 3.3's integrator had no fraction, so every update with ``|phi| < 2^(KI-1)`` was lost, and with the reset gains the reference could settle two or three phases above the echo after pull-in. Now the small updates add up and the reference settles on the echo's phase, and a residual of zero mean moves INTEG and DELAY only as a random walk. In the release run's test ``defaults`` the reference lay on its echo's phase in all five reads at 7.407 ns (2,176.8125 samples) and in four of five at 8.695 ns (888.1250 samples), the other one phase below, where the test allows 1/16 of a sample. INTEG reads ``I[47:16]``, so its units are unchanged, and the 16 fraction bits cannot be read. The loop keeps its 10 cycles, and LOOP keeps its fields and reset values.
- ID. ID still reads 0xECA1_0002 and every register keeps 3.3's reset value, so software cannot tell 3.4 from 3.3 by any register.
- Bench. The release runs the locked bench's twelve runs at each period. The lag test at the bench's default receive phase (``+test=lags``) and the drift test at +150 ppm are back among them, and ``defaults`` now runs after ``registers`` in one run and ends with the bias check on the same echo, where 3.3 ran ``defaults`` and ``bias`` as runs of their own. The bias check leaves INTEG at 0 (at -1 in the 115 MHz part's run) and DELAY where it was.
- Ports and constraints. The ports and the budgets of both parts and of shift are 3.3's, and the constraints are unchanged. The hand-off SDCs are written again from the new layout, whose registers they name as references. ``make final-equivalence`` proves the final netlist equal to the RTL.
- Outline, pins, macros and grid. Unchanged. ``make compare-releases`` rebuilds 3.3 from commit a10c6ed to its SHA-256 and finds the outline, the 154 pins, the nine macros and the grid equal, and ``rtl/`` and ``tb/`` different from 3.3's in the four files of the change alone (``rtl/drift_tracker.sv`` and three of the bench). No stage's file is held to 3.3's, and 4,010 of the 4,186 registers and latches moved (median 259 um), with 56 new and 36 gone.
- Placement. Placement now takes out the buffers and inverters behind tie cells and gives every constant pin a tie cell of its own before timing-driven placement, whose repair then lets neighbouring pins share one again. In the final layout 224 tie cells drive the 1,341 constant pins of registers and latches, at most eight each, with no buffer or inverter behind any of them. In 3.3 seven tie cells reached those pins, five of them through 270 buffers and inverters. The first layout of 3.4's RTL grew such a tree again (run 051), and one of its buffers drove 0.40 pF, which left a 2.56 ns slew at a reset pin and failed sign-off's electrical check. As in 3.3 the capture and read registers are fixed and the site over the ``rx_fclk`` pin is kept free for its buffer, and the farthest read register again stands 25.3 um from its pin.
- Abstract. The LEF equals 3.0's abstract in every line but its 1,102 lines of pin antenna figures and its note on fill (``make check-abstract``). The antenna figures follow the new wiring, so a chip-level antenna check must read the 3.4 LEF.
- Masks and fill. Every mask is new. The fill is drawn as in 3.3, and each layer's global density is within 0.81 percentage point of 3.3's. The densities that the AFE must bring in the windows that reach into the notch are new. Metal4's window at (400, 0) um, which passed in 3.3, holds 24.71%, so the notch's part of it must now bring 0.59% (section Fill).
- Scan chains. Stitched again from the new placement: eight chains over 4,114 registers, the integrator's 16 more than in 3.3, 514 on each but chains 3 and 7, which hold 515, with the two lockup latches and new first and last registers (section Test). ``make scan-shift`` shifts every chain of the final netlist in simulation, and all eight pass.
- Spare cells. 560 spare cells in 35 groups, against 528 in 33, every one unused. The 70 spare flops hang on the ``clk_core`` tree and are on no chain, and every logic cell lies within 241.0 um of a group (230.5 um in 3.3).
- Clock. ``clk_core``'s latest insertion is 1.850 ns and its skew 0.527 ns at the slow corner with the fill (1.632 and 0.435 ns in 3.3), and each SRAM's read registers are clocked 0.127 to 0.242 ns after it (0.073 to 0.188 ns). In sign-off's timing the mean insertion at the slow corner is 0.18 ns longer than in 3.3 on ``clk_core``, and 0.07 and 0.10 ns shorter on ``rx_fclk`` and ``clk_apb`` (section Clocks).
- Timing. In sign-off, setup slack is +0.248 ns for the 135 MHz part at the slow corner and +0.872 ns for the 115 MHz part at the fast corner, and hold slack +0.075 ns in function and +0.125 ns in shift at the fast corner. With the fill counted as grounded metal, setup slack is +0.253 ns for the 135 MHz part and +0.943 ns for the 115 MHz part at the slow corner, and hold slack +0.120 ns in function and +0.128 ns in shift at the fast corner. On the mixes of filled and bare nets the worst are +0.230 and +0.923 ns setup and +0.074 and +0.127 ns hold. The 135 MHz part's worst path with the fill is an SRAM read, from bank 4's read data into its output register, and with the fill on the data nets alone it runs from the interpolator's tap 4 product into its sum. ``make hold-cells`` finds no delay cell on a functional reset path that only shift asks for.
- Reset ports in test mode. The tester may change ``core_rst_n`` and ``rx_rst_n`` from 1.6 ns after the test clock's edge, 0.2 ns later than in 3.3, and ``apb_rst_n`` from 0.6 ns, 0.1 ns earlier, up to 10.2 ns as before (section Test). The start moved with the trees' mean insertion.
- AFE margins. At least 0.939 ns setup and 0.531 ns hold beyond the 0.2 ns at the slow corner, and 0.876 and 0.729 ns at the fast one, with the fill (3.3: 0.996 and 0.422, 0.914 and 0.675); at least 0.918 and 0.531 ns, and 0.870 and 0.729 ns, on the mixes. The lanes lie within 4 ps of one another and within 7.2 ps across the AFE drivers.
- Timing views. Liberty, SPEF, netlist and SDCs were written again, with the fill as grounded metal as in 3.3. Against 3.3's models, ``scripts/compare_models.py`` finds the same 863 tables, 224 of them on a new grid at the slow corner (120 at typical, 92 at fast), which are compared by their smallest entries, and all 256 arcs moved by 1 ps or more at each corner. The largest move is again on the scan ports, whose chains are new: ``scan_out[4]``'s clock to output is 947 ps longer at the slow corner and ``scan_in[5]``'s setup 383 ps longer. Among the functional ports, ``core_rst_n``'s setup fell by 772 ps against ``rx_fclk`` and grew by 675 ps against ``clk_apb``, ``rx_rst_n``'s fell by 485 ps against ``clk_core`` and by 275 ps against ``rx_fclk``, the APB inputs moved by up to 567 ps (``apb_paddr[10]``'s setup, shorter) and the APB outputs by up to 237 ps (``apb_prdata[23]``, shorter), ``tx_ref`` and ``tx_valid`` by up to 511 ps, ``ec_err`` and ``ec_err_valid`` by up to 313 ps and ``ec_ref`` by up to 167 ps. The AFE lanes' setup grew by 55 to 104 ps and their hold fell by 61 to 109 ps at the slow corner (37 to 49 and 41 to 53 ps at the fast), as their margins moved. ``clk_core``'s clock tree paths are longer at the slow corner, by 147 ps to the earliest register and 210 ps to the latest, while ``clk_apb``'s are shorter by 136 and 104 ps and ``rx_fclk``'s by 71 and 82 ps. 145 pin capacitances changed at the slow corner, 105 of them by 1 fF or more. The largest are on the scan inputs that 3.3 loaded most (``scan_in[1]`` from 67.4 to 11.3 fF, ``scan_in[2]`` from 64.5 to 14.1 fF), ``apb_pslverr`` (37.9 to 11.0 fF), ``apb_psel`` (16.1 to 35.6 fF) and ``clk_apb`` (85.6 to 69.1 fF), and ``core_rst_n`` fell from 18.7 to 4.6 fF. ``rx_fclk`` shows 4.37, 4.52 and 4.69 fF on its rising edge, within 0.11 fF of every lane. Model and flat timing agree within 12 ps. Each figure is the largest change anywhere in its table. The lists are ``signoff/reports/model_changes-053-slow.txt``, ``model_changes-053-typ.txt`` and ``model_changes-053-fast.txt``.
- Power. Sign-off's workload power is 26.00 mW at 135 MHz and 22.13 mW at 115 MHz (3.3: 25.38 and 21.60 mW). The clock trees draw 0.36 and 0.31 mW more and the registers 0.18 and 0.15 mW more, the integrator's 16 new ones and four more spare flops among them (section Power). With the fill counted as grounded metal the same workload draws 26.52 and 22.57 mW, 1.98% more (``signoff/reports/power-135-053.txt``, ``power-115-053.txt``; 3.3: 25.88 and 22.02 mW). The static drop by sign-off is 0.07% and 0.06%, on VSS, against 0.19% and 0.16%.
- ``rx_rst_n`` pulses. Any low pulse from 1 ns still acts as a reset. The widest pulse needed at a reset pin behind ``rx_rst_n`` is 0.376 ns at the slow corner and 0.163 ns at the fast one (3.3: 0.413 and 0.162 ns).

.. list-table:: Release 3.3 (run 050) against release 3.4 (run 053)
   :header-rows: 1

   * - Figure
     - 3.3, run 050
     - 3.4, run 053
   * - setup, 135 MHz part, slow / fast, sign-off
     - +0.279 / +0.909 ns
     - +0.248 / +0.872 ns
   * - the same with the fill, worst of the three sets
     - +0.174 / +0.909 ns
     - +0.230 / +0.872 ns
   * - setup, 115 MHz part, slow / fast, sign-off
     - +0.980 / +0.909 ns
     - +0.924 / +0.872 ns
   * - the same with the fill, worst of the three sets
     - +0.978 / +0.909 ns
     - +0.923 / +0.872 ns
   * - hold, func / shift, fast corner, sign-off
     - +0.076 / +0.120 ns
     - +0.075 / +0.125 ns
   * - the same with the fill, worst of the three sets
     - +0.062 / +0.102 ns
     - +0.074 / +0.127 ns
   * - ``clk_core`` insertion / skew, with the fill
     - 1.632 / 0.435 ns
     - 1.850 / 0.527 ns
   * - mean insertion, ``clk_core`` / ``rx_fclk`` / ``clk_apb``, slow, sign-off
     - 1.33 / 0.66 / 0.66 ns
     - 1.51 / 0.58 / 0.56 ns
   * - read clock offset (0 to 0.3 ns)
     - +0.073 to +0.188 ns
     - +0.127 to +0.242 ns
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow
     - 0.996 / 0.422 ns; 0.973 / 0.422 ns on the mixes
     - 0.939 / 0.531 ns; 0.918 / 0.531 ns on the mixes
   * - AFE lanes, fast
     - 0.914 / 0.675 ns; 0.907 / 0.675 ns on the mixes
     - 0.876 / 0.729 ns; 0.870 / 0.729 ns on the mixes
   * - largest move across the AFE drivers; lanes' spread
     - 7.6 ps; 5 ps
     - 7.2 ps; 4 ps
   * - ``rx_fclk`` pin, rising, slow / typical / fast; lanes
     - 4.56 / 4.69 / 4.85 fF, within 0.29 fF of the lanes
     - 4.37 / 4.52 / 4.69 fF, within 0.11 fF of the lanes
   * - model against flat timing, func and shift
     - within 14 ps
     - within 12 ps
   * - workload power, 135 / 115 MHz, sign-off
     - 25.38 / 21.60 mW
     - 26.00 / 22.13 mW
   * - the same with the fill as grounded metal
     - 25.88 / 22.02 mW
     - 26.52 / 22.57 mW
   * - IR drop, 135 / 115 MHz
     - 0.19% / 0.16%
     - 0.07% / 0.06%
   * - shortest acting ``rx_rst_n`` pulse, slow / fast
     - 0.413 / 0.162 ns
     - 0.376 / 0.163 ns
   * - reset ports' window in test mode
     - from 1.4 ns (``apb_rst_n`` 0.7 ns) to 10.2 ns
     - from 1.6 ns (``apb_rst_n`` 0.6 ns) to 10.2 ns
   * - constant pins of registers and latches
     - 1,341 on seven tie cells, 270 buffers and inverters behind five
     - 1,341 on 224 tie cells, at most eight each, none behind
   * - scan chains; registers on them
     - eight; 4,098
     - eight; 4,114
   * - spare cells; placed instances
     - 528 in 33 groups; 33,859
     - 560 in 35 groups; 34,189

Changes in release 3.3
----------------------

Release 3.3 corrects two faults of the function, for both speed grades, and is laid out again from synthesis on 3.2's floorplan, with the same outline, pins, macros and grid and with fill drawn as in 3.2. Every other cell may have moved. The layout meets both parts' timing. The 135 MHz part was not signed off in 3.3, because the locked bench test ``defaults`` failed at its period, with the reference two phases above the echo. Release 3.4 mends the drift loop that caused it (section Changes in release 3.4).

For the chip:

- Drift loop. Both shifts of the loop update round to nearest, halves up (specification, section Drift tracker). Up to 3.2 they rounded towards minus infinity, so a residual of zero mean drove the integrator down and ``ec_ref`` settled about 0.6 sample below the echo. Now such a residual moves neither the integrator nor DELAY. The loop keeps its 10 cycles, and LOOP keeps its fields and reset values.
- QUAL. The reset value is 128, which asks for a peak-to-mean ratio of 8 over a full sweep (specification, section Qualification). At 3.2's 64 it asked for 16, which a clean echo does not reach. Software that writes QUAL sees no change. ID still reads 0xECA1_0002, so QUAL's value after reset is what tells 3.3 from 3.2.
- Ports and constraints. The ports and the budgets of both parts and of shift are 3.2's. The hand-off SDCs are written again from the new layout, whose registers they name as references. ``make final-equivalence`` proves the final netlist equal to the RTL.
- Outline, pins, macros and grid. Unchanged. ``make compare-releases`` rebuilds 3.2 from commit 7e4cb6a to its SHA-256 and finds the outline, the 154 pins, the nine macros and the grid equal, and ``rtl/`` and ``tb/`` different from 3.2's in the five files of the change alone. No stage's file is held to 3.2's, and 4,121 of the 4,166 registers and latches moved (median 119 um).
- Placement. Each lane's two capture registers are fixed above its input buffer, the rising-edge one in the capture fence's second row and the falling-edge one in its third. Every register that an SRAM's read-data pin drives stands within 12 um of that pin's column, the farthest 25.3 um from its pin. The site over the ``rx_fclk`` pin is kept free for the clock's input buffer, which stands at (741.60, 979.02) um as before.
- Abstract. The LEF equals 3.0's abstract in every line but its 1,099 lines of pin antenna figures and its note on fill (``make check-abstract``). The antenna figures follow the new wiring, so a chip-level antenna check must read the 3.3 LEF.
- Masks and fill. Every mask is new. The fill is drawn as in 3.2, and each layer's global density is within one percentage point of 3.2's. The densities that the AFE must bring in the windows that reach into the notch are new (section Fill).
- Scan chains. Stitched again from the new placement: eight chains over 4,098 registers, 512 on each but chains 3 and 7, which hold 513, with the two lockup latches and new first and last registers (section Test).
- Spare cells. 528 spare cells in 33 groups, against 512 in 32, every one unused. The 66 spare flops hang on the ``clk_core`` tree and are on no chain, and every logic cell lies within 230.5 um of a group.
- Clock. ``clk_core``'s latest insertion is 1.632 ns and its skew 0.435 ns at the slow corner with the fill (1.587 and 0.524 ns in 3.2), and each SRAM's read registers are clocked 0.073 to 0.188 ns after it (0.137 to 0.256 ns). In sign-off's timing the mean insertion at the slow corner is 0.06 to 0.12 ns longer than in 3.2 on every clock (section Clocks).
- Timing. In sign-off, setup slack is +0.279 ns for the 135 MHz part at the slow corner and +0.909 ns for the 115 MHz part at the fast corner, and hold slack +0.076 ns in function and +0.120 ns in shift at the fast corner. With the fill counted as grounded metal, setup slack is +0.174 ns for the 135 MHz part and +1.000 ns for the 115 MHz part at the slow corner, and hold slack +0.124 ns in function and +0.102 ns in shift at the fast corner. On the mixes of filled and bare nets the worst are +0.219 and +0.978 ns setup and +0.062 and +0.102 ns hold. The 135 MHz part's worst path with the fill runs from the interpolator's slope register into the tracker's product with ``LAT`` at 0. ``make hold-cells`` finds no delay cell on a functional reset path that only shift asks for.
- Reset ports in test mode. The tester may change ``core_rst_n`` and ``rx_rst_n`` from 1.4 ns after the test clock's edge and ``apb_rst_n`` from 0.7 ns, 0.1 ns later than in 3.2, up to 10.2 ns as before (section Test).
- AFE margins. At least 0.996 ns setup and 0.422 ns hold beyond the 0.2 ns at the slow corner, and 0.914 and 0.675 ns at the fast one, with the fill (3.2: 0.950 and 0.480, 0.887 and 0.705); at least 0.973 and 0.422 ns, and 0.907 and 0.675 ns, on the mixes. The lanes lie within 5 ps of one another, the check's limit, and within 7.6 ps across the AFE drivers.
- Timing views. Liberty, SPEF, netlist and SDCs were written again, with the fill as grounded metal as in 3.2. Against 3.2's models, ``scripts/compare_models.py`` finds the same 863 tables, 252 of them on a new grid at the slow corner (222 at typical, 90 at fast), which are compared by their smallest entries, and all 256 arcs moved by 1 ps or more at each corner. The largest moves are on the scan ports, whose chains are new: ``scan_out[3]``'s clock to output is 1,087 ps shorter at the slow corner and ``scan_in[4]``'s setup 763 ps shorter. Among the functional ports, ``core_rst_n``'s setup against ``rx_fclk`` grew by 776 ps and ``rx_rst_n``'s by 380 ps, the APB inputs moved by up to 554 ps (``apb_paddr[9]``'s setup) and the APB outputs by up to 423 ps (``apb_prdata[24]``, shorter), ``tx_ref`` and ``tx_valid`` by up to 354 ps, ``ec_err`` and ``ec_err_valid`` by up to 322 ps and ``ec_ref`` by up to 197 ps. The AFE lanes' setup fell and their hold grew by 44 to 59 ps at the slow corner (26 to 32 ps at the fast), as their margins moved. The clock tree paths are longer at the slow corner, ``clk_core``'s by 127 ps to the earliest register and 69 ps to the latest, ``clk_apb``'s by 175 and 144 ps and ``rx_fclk``'s by 48 and 57 ps. 139 pin capacitances changed at the slow corner, 98 of them by 1 fF or more. The largest are on scan inputs (``scan_in[1]`` from 6.5 to 67.4 fF, ``scan_in[2]`` from 8.4 to 64.5 fF), ``apb_pslverr`` (14.7 to 37.9 fF) and ``clk_apb`` (70.3 to 85.6 fF), and ``rx_rst_n`` fell from 24.8 to 5.7 fF. ``rx_fclk`` shows 4.56, 4.69 and 4.85 fF on its rising edge, within 0.29 fF of every lane. Model and flat timing agree within 14 ps. Each figure is the largest change anywhere in its table. The lists are ``signoff/reports/model_changes-050-slow.txt``, ``model_changes-050-typ.txt`` and ``model_changes-050-fast.txt``.
- Power. Sign-off's workload power is 25.38 mW at 135 MHz and 21.60 mW at 115 MHz (3.2: 25.69 and 21.87 mW), of which the clock trees draw 0.27 and 0.24 mW less (section Power). With the fill counted as grounded metal the same workload draws 25.88 and 22.02 mW, 1.95% more (``signoff/reports/power-135-050.txt``, ``power-115-050.txt``; 3.2: 26.20 and 22.30 mW). The static drop by sign-off is 0.19% and 0.16%, on VSS, against 0.12% and 0.10%.
- ``rx_rst_n`` pulses. Any low pulse from 1 ns still acts as a reset. The widest pulse needed at a reset pin behind ``rx_rst_n`` is 0.413 ns at the slow corner and 0.162 ns at the fast one (3.2: 0.387 and 0.161 ns).

.. list-table:: Release 3.2 (run 046) against release 3.3 (run 050)
   :header-rows: 1

   * - Figure
     - 3.2, run 046
     - 3.3, run 050
   * - setup, 135 MHz part, slow / fast, sign-off
     - +0.282 / +0.882 ns
     - +0.279 / +0.909 ns
   * - the same with the fill, worst of the three sets
     - +0.279 / +0.881 ns
     - +0.174 / +0.909 ns
   * - setup, 115 MHz part, slow / fast, sign-off
     - +0.935 / +0.882 ns
     - +0.980 / +0.909 ns
   * - the same with the fill, worst of the three sets
     - +0.934 / +0.881 ns
     - +0.978 / +0.909 ns
   * - hold, func / shift, fast corner, sign-off
     - +0.072 / +0.105 ns
     - +0.076 / +0.120 ns
   * - the same with the fill, worst of the three sets
     - +0.071 / +0.105 ns
     - +0.062 / +0.102 ns
   * - ``clk_core`` insertion / skew, with the fill
     - 1.587 / 0.524 ns
     - 1.632 / 0.435 ns
   * - mean insertion, ``clk_core`` / ``rx_fclk`` / ``clk_apb``, slow, sign-off
     - 1.25 / 0.60 / 0.55 ns
     - 1.33 / 0.66 / 0.66 ns
   * - read clock offset (0 to 0.3 ns)
     - +0.137 to +0.256 ns
     - +0.073 to +0.188 ns
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow
     - 0.950 / 0.480 ns; 0.928 / 0.478 ns on the mixes
     - 0.996 / 0.422 ns; 0.973 / 0.422 ns on the mixes
   * - AFE lanes, fast
     - 0.887 / 0.705 ns; 0.879 / 0.704 ns on the mixes
     - 0.914 / 0.675 ns; 0.907 / 0.675 ns on the mixes
   * - largest move across the AFE drivers; lanes' spread
     - 7.1 ps; 3 ps
     - 7.6 ps; 5 ps
   * - ``rx_fclk`` pin, rising, slow / typical / fast; lanes
     - 4.35 / 4.50 / 4.68 fF, within 0.10 fF of the lanes
     - 4.56 / 4.69 / 4.85 fF, within 0.29 fF of the lanes
   * - model against flat timing, func and shift
     - within 11 ps
     - within 14 ps
   * - workload power, 135 / 115 MHz, sign-off
     - 25.69 / 21.87 mW
     - 25.38 / 21.60 mW
   * - the same with the fill as grounded metal
     - 26.20 / 22.30 mW
     - 25.88 / 22.02 mW
   * - IR drop, 135 / 115 MHz
     - 0.12% / 0.10%
     - 0.19% / 0.16%
   * - shortest acting ``rx_rst_n`` pulse, slow / fast
     - 0.387 / 0.161 ns
     - 0.413 / 0.162 ns
   * - reset ports' window in test mode
     - from 1.3 ns (``apb_rst_n`` 0.6 ns) to 10.2 ns
     - from 1.4 ns (``apb_rst_n`` 0.7 ns) to 10.2 ns
   * - spare cells; placed instances
     - 512 in 32 groups; 33,654
     - 528 in 33 groups; 33,859

Changes in release 3.2
----------------------

Release 3.2 is release 3.1's layout with fill in its GDS, checked against the kit's main, extra and density rules (section Fill, and the specification's section Fill (release 3.2)). Nothing else changes by intent, for both parts.

For the chip:

- GDS. Fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, on each layer's filler datatype, in the top cell, and the L on prBoundary. The main and extra rules find nothing in it, and LVS passes on it. Every global density rule is met but TopMetal2's, which is the chip's to meet over the block (section Fill). The density windows that reach into the notch need the AFE's density over its part of them.
- Outline, pins, macros, grid, cells and wires. Unchanged: ``make compare-releases`` rebuilds 3.1 from commit aaa3874 to its SHA-256 and finds every stage's file up to the ECO stage equal byte for byte.
- Abstract. The LEF equals 3.1's but for its pins' antenna figures and a comment on what the chip's fill may do.
- Timing. Sign-off's figures are 3.1's, since it does not see the fill. With the fill counted as grounded metal, setup slack is +0.279 ns for the 135 MHz part and +0.954 ns for the 115 MHz part at the slow corner, and hold slack +0.088 ns in function and +0.115 ns in shift at the fast corner; on the mixes of filled and bare nets the worst are +0.279 and +0.934 ns setup and +0.071 and +0.105 ns hold. ``clk_core``'s latest insertion is 1.587 ns and its skew 0.524 ns (1.478 and 0.515 ns in 3.1).
- AFE margins. At least 0.950 ns setup and 0.480 ns hold beyond the 0.2 ns at the slow corner, and 0.887 and 0.705 ns at the fast one, with the fill (3.1: 0.935 and 0.511, 0.882 and 0.715); at least 0.928 and 0.478 ns on the mixes. The lanes stay within 3 ps of one another and within 7.1 ps across the AFE drivers.
- Timing views. SPEF and Liberty come from the filled layout's parasitics, with the fill as grounded metal. Against 3.1's models, ``scripts/compare_models.py`` finds the same 863 tables, and 256 arcs moved by 1 ps or more at the slow corner (256 at typical, 254 at fast). The largest are the outputs with long wires: ``apb_prdata`` up to 464 ps at the table's largest load and slew, ``scan_out`` up to 348 ps, and ``ec_ref`` by about 200 ps, of which 109 ps is ``clk_core``'s later insertion. Input constraints moved by -158 to +176 ps, the AFE lanes by at most 27 ps. Every pin's capacitance grew, by up to 20.4 fF on ``clk_apb`` and 1 fF on most others; ``rx_fclk`` shows 4.3, 4.5 and 4.7 fF, within 0.2 fF of each lane. The lists are ``signoff/reports/model_changes-046-slow.txt``, ``model_changes-046-typ.txt`` and ``model_changes-046-fast.txt``.
- Power. Sign-off's workload power is 3.1's, 25.69 mW at 135 MHz and 21.87 mW at 115 MHz. With the fill counted as grounded metal the same workload draws 26.20 and 22.30 mW, 1.98% more (``signoff/reports/power-135-046.txt``, ``power-115-046.txt``). The fill is not on the grid, so the static drop, 0.12% and 0.10% by sign-off, grows only with that power, to about 0.12% and 0.10%.

.. list-table:: Release 3.1 (run 044) against release 3.2 (run 046)
   :header-rows: 1

   * - Figure
     - 3.1, run 044
     - 3.2 with fill, run 046
   * - setup, 135 MHz part, slow / fast
     - +0.282 / +0.882 ns
     - +0.279 / +0.881 ns (worst of the three sets)
   * - setup, 115 MHz part, slow / fast
     - +0.935 / +0.882 ns
     - +0.934 / +0.881 ns
   * - hold, func / shift, fast corner
     - +0.072 / +0.105 ns
     - +0.071 / +0.105 ns
   * - ``clk_core`` insertion / skew
     - 1.478 / 0.515 ns
     - 1.587 / 0.524 ns
   * - read clock offset (0 to 0.3 ns)
     - +0.144 to +0.269 ns
     - +0.137 to +0.256 ns
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow
     - 0.935 / 0.511 ns
     - 0.950 / 0.480 ns; 0.928 / 0.478 ns on the mixes
   * - AFE lanes, fast
     - 0.882 / 0.715 ns
     - 0.887 / 0.705 ns; 0.879 / 0.704 ns on the mixes
   * - largest move across the AFE drivers; lanes' spread
     - 7.0 ps; 3 ps
     - 7.1 ps; 3 ps
   * - ``rx_fclk`` pin, rising, slow / typical / fast; lanes
     - 4.2 / 4.3 / 4.5 fF
     - 4.35 / 4.50 / 4.68 fF, within 0.10 fF of the lanes
   * - model against flat timing, func and shift
     - within 9 ps
     - within 11 ps
   * - workload power, 135 / 115 MHz
     - 25.69 / 21.87 mW
     - 26.20 / 22.30 mW
   * - IR drop, 135 / 115 MHz
     - 0.12% / 0.10%
     - 0.12% / 0.10% by sign-off; the fill is not on the grid
   * - shortest acting ``rx_rst_n`` pulse, slow / fast
     - 0.384 / 0.160 ns
     - 0.387 / 0.161 ns

Changes in release 3.1
----------------------

Release 3.1 is release 3.0's layout with one cell added: a fixed input buffer on ``rx_fclk``, so that the forwarded clock's pin shows the load of an AFE lane's pin and the AFE's clock and data drivers see matched loads (specification, section Forwarded clock input (release 3.1)). Nothing else changes by intent, for both parts.

For the chip:

- ``rx_fclk``'s load. The port drives ``clkbuf_rx_fclk_input``, an ``sg13g2_buf_4`` over its pin, like each lane's input buffer. Its pin capacitance is 4.2, 4.3 and 4.5 fF in the slow, typical and fast models (126.0, 127.1 and 129.3 fF in 3.0), within 0.08 fF of every lane's at every corner and on both edges (``make check-views``).
- AFE drivers. The margin table now holds for any AFE driver from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, the same cell on the clock and the lanes: each lane's margins move by at most 7.0 ps across that range, against up to 559 ps in 3.0 (section AFE window). The AFE's clock driver no longer needs sizing for 126 fF.
- AFE margins. At least 0.935 ns setup and 0.511 ns hold beyond the 0.2 ns at the slow corner, and 0.882 and 0.715 ns at the fast one, for both parts (3.0: 0.838 and 0.641, 0.840 and 0.770). The capture clock is 130 ps later on the rising-edge captures and 107 ps on the falling-edge ones at the slow corner.
- Clock. ``rx_fclk``'s mean insertion is 0.60, 0.38 and 0.26 ns at the slow, typical and fast corners (0.48, 0.30 and 0.20 ns), with the buffer in it. ``clk_core`` and ``clk_apb`` are unchanged: ``clk_core``'s latest insertion is 1.478 ns and its skew 0.515 ns.
- Outline, pins, macros and grid. Unchanged. ``make compare-releases`` rebuilds 3.0 from commit 3f518e8 to its SHA-256 and finds the outline, the 154 pins, the nine macros and the grid equal, the placement, clock tree and routing stages' files equal byte for byte, and one cell added, none removed, moved or resized. Two nets were routed again (``rx_fclk`` and the first tree level's net, now ``clknet_rx_fclk_input``) and one, ``clknet_leaf_11_rx_fclk``, was moved aside by the router.
- Abstract. The LEF equals 3.0's but for ``rx_fclk``'s antenna figures: its gate area is 0.31 um2 on Metal3 against 7.47 um2 on Metal5, since the pin now meets one buffer through a short wire. The pin's shape and place are 3.0's.
- Function, registers and constraints. Unchanged: ``rtl/`` and ``tb/`` equal 3.0's, and the SDC of both parts and of shift are 3.0's. ``make final-equivalence`` proves the final netlist equal to the RTL.
- Masks. Every base layer mask changes where the buffer and four fill cells stand, and the wiring masks where the three nets run.
- Timing. Setup slack is +0.282 ns for the 135 MHz part (an SRAM read, as in 3.0) and +0.882 ns for the 115 MHz part (an AFE lane at the fast corner), and hold slack +0.072 ns in function and +0.105 ns in shift, as in 3.0.
- Timing views. Liberty, SPEF and netlist were written again. A shift-mode model is new, at the slow and fast corners (section Timing views). Against 3.0's models, ``scripts/compare_models.py`` finds the same 863 tables on the same grids, and at each corner the same 32 arcs moved by 1 ps or more, every one on ``rx_fclk``: the six lanes' setup and hold on both edges, ``scan_in[0]`` against the falling edge, the setup of ``core_rst_n`` and ``rx_rst_n`` against ``rx_fclk``, its minimum pulse width and period, and its two clock tree paths. The tree paths now hold the input buffer, whose load the AFE's driver carried in 3.0: at a zero input edge they are 335 ps longer at the slow corner (0.225 against 0.560 ns for the earliest register), and at the largest edges up to 508 ps, since a slow edge at the pin now meets one buffer and not the 126 fF. The only pin capacitance that changed is ``rx_fclk``'s. The lists are in ``signoff/reports/model_changes-043-slow.txt``, ``model_changes-043-typ.txt`` and ``model_changes-043-fast.txt``.
- Power. 25.69 mW at 135 MHz and 21.87 mW at 115 MHz on the workload (3.0: 25.66 and 21.84 mW); the static drop is 0.12% and 0.10%.

Changes in release 3.0
----------------------

Release 3.0 is the function of release 2.0, for both speed grades, laid out again from synthesis on an outline at most 1,600 um wide for the chip's next floorplan. The area, the ports, the targets and the constraints are those of 2.0 (specification, section Narrow floorplan (release 3.0)).

For the chip:

- Outline. The bounding box is 1,599.36 x 1,950.48 um against 2,280.00 x 1,368.36 um, with the same area within 0.011%, and the notch is its lower-left quarter, 799.68 x 975.24 um (section Outline and pins). The LEF describes the new L.
- Pins. Every port keeps its edge and its place in the order along it, with the same layer and shape; only the coordinates follow the new outline, and every signal pin moved. The AFE pins keep their place against the notch's inner corner: ``afe_data[5]`` is still 19.92 um from it. ``make compare-releases`` rebuilds release 2.0's layout from commit edaf0e4, holds it to its SHA-256, and finds the 152 signal pins with the same names, order, layers and shapes on each edge (section Outline and pins gives every pin's coordinates).
- Macros and grid. The eight two-port SRAMs stand in three rows in the top arm and the single-port SRAM in the right arm's lower right. The grid has 21 TopMetal1 straps for each supply against 30, at the same pitch, and TopMetal2 stays free.
- Function, registers and constraints. Unchanged: ``rtl/`` and ``tb/`` equal 2.0's, ID still reads 0xECA1_0002, and the SDC of both parts and of shift are those of 2.0. ``make final-equivalence`` proves the final netlist equal to the RTL.
- Masks. The layout is new from synthesis, so every mask is new.
- Scan chains. Stitched again from the new placement: eight chains over 4,098 registers, 512 on each but chains 3 and 7, with the two lockup latches (section Test).
- Spare cells. 512 spare cells in 32 groups of the 1.3 kinds, against 496 in 31 groups, every one unused and named ``spare_*``; the 64 spare flops hang on the ``clk_core`` tree and are on no chain.
- Clock. ``clk_core``'s latest insertion is 1.478 ns and its skew 0.515 ns at the slow corner, SRAM clock pins included, against 1.631 and 0.423 ns in 2.0. The mean insertion of each clock is 0.04 to 0.16 ns shorter than in 2.0 (section Clocks). The root stands beside the ``clk_core`` pin as before.
- Timing. The worst setup slack is +0.282 ns for the 135 MHz part, on an SRAM read at the slow corner, and +0.838 ns for the 115 MHz part, on an AFE lane, against +0.190 and +0.866 ns in 2.0. The worst hold slack is +0.072 ns in function (into an SRAM's read address) and +0.105 ns in shift, at the fast corner and for both parts. The AFE lanes keep at least 0.838 ns beyond the 0.2 ns margin on the setup side and 0.641 ns on the hold side, for both parts (section AFE window).
- Liberty changes against 2.0. ``scripts/compare_models.py`` finds the same 863 tables in run 040's models as in release 2.0's (run 034). At the slow corner 126 of them lie on a new grid of slews or loads (230 at the typical, 210 at the fast), and those are compared by their smallest entries. 255 arcs moved by 20 ps or more at the slow corner (244 at the typical, 232 at the fast). The largest moves are on the scan ports, whose registers are new from the new chains: ``scan_out[4]``'s clock to output is 906 ps shorter and ``scan_in[4]``'s setup 803 ps longer. Among the functional ports, ``core_rst_n``'s setup against ``rx_fclk`` moved by 518 ps, the canceller inputs ``ec_err[9:4]`` by up to 395 ps, ``tx_ref`` and ``tx_valid`` by up to 258 ps, the APB ports by up to 370 ps, and the AFE lanes' hold by 226 to 239 ps, with ``rx_fclk``'s clock tree paths 233 ps shorter. The capacitance of 149 pins changed, all but one by less than 1 fF. The exception is ``rx_fclk``, whose pin capacitance rose from 27.8 to 126 fF at the slow corner: the port now drives the seven buffers of the tree's first level, four of them ``sg13g2_buf_16``, over 42 fF of wire. Sign-off times it with the constraints' ``sg13g2_buf_4`` driver and finds every slew and the lanes' margins met, but the AFE's clock driver must be sized for that load. ``rx_fclk`` has no fixed root buffer, as ``clk_core`` has. Each figure is the largest change anywhere in its table. The lists are in ``signoff/reports/model_changes-040-slow.txt``, ``model_changes-040-typ.txt`` and ``model_changes-040-fast.txt``.
- Power. 25.66 mW at 135 MHz and 21.84 mW at 115 MHz on the workload, against 25.93 and 22.07 mW for 2.0 (section Power). The static drop is 0.12% and 0.10%.

Changes in release 2.0
----------------------

Release 2.0 adds the 135 MHz part. It is the function of release 1.4, laid out again from synthesis with ``clk_core`` and ``rx_fclk`` at 7.407 ns, in the outline and with the pins of 1.3 and 1.4. The one layout is signed off twice, under the 135 MHz part's constraints at 7.407 ns and under the 115 MHz part's at 8.695 ns (specification, section Speed grades), so one set of masks serves both parts.

For the chip:

- Parts. The 135 MHz part runs ``clk_core`` and ``rx_fclk`` at 7.407 ns, the 115 MHz part at 8.695 ns. The figures that follow the period differ with it: the AFE lanes' maximum input delay is 2.604 ns against 3.248 ns, ``test_mode``, ``scan_en`` and the scan ports have half their clock's period, and ``core_rst_n`` and ``rx_rst_n`` are bounded by one period (section Port budgets). The AFE window at the pins, every other budget and the minimum reset lengths are the same for both parts.
- Function and registers. They are those of 1.4, and ID still reads 0xECA1_0002 (interface, register table).
- Masks. The layout is new from synthesis, so every mask is new, the base layers included.
- Outline and pins. The outline, the pins and their order, the macro places and the power grid are those of 1.4. ``make compare-releases`` rebuilds release 1.4's layout from commit ee9616c and finds all of them unchanged (154 pins, nine macros), while 4,125 of the 4,162 registers and latches moved (median 137 um). ``make check-abstract`` finds the LEF equal, in every line but the 1,172 lines of the pins' antenna figures, to the abstract that releases 1.1 and 1.2 share and 1.3 and 1.4 kept. A chip-level antenna check must read the 2.0 LEF.
- Constraints. The hand-off now has one functional SDC for each part, ``dalry_eca_func_135.sdc`` and ``dalry_eca_func_115.sdc``, beside ``dalry_eca_shift.sdc``, which serves both (section Hand-off views).
- Scan chains. They were stitched again from the new placement: eight chains over 4,098 registers, 512 on each but chains 3 and 7, which hold 513, with the two lockup latches and new first and last registers (section Test).
- Spare cells. 496 spare cells in 31 groups of the 1.3 kinds, each spare with its tie cell and each group with a tie-high, 1,023 cells in all, every one unused and named ``spare_*``. 1.3 and 1.4 had 30 groups. On 2.0's placement the last step, which adds a group wherever logic is still more than 240 um from every group, placed four groups where 1.3 had three, the fourth (``gap03``) near the top right at (2,028, 1,355) um. The 62 spare flops hang on the ``clk_core`` tree and are on no chain. The spares that 1.4 used are gone with its layout, since 2.0 builds the same function from synthesis.
- Clock. The trees were built again. ``clk_core``'s latest insertion is 1.631 ns and its skew 0.423 ns at the slow corner, against 1.651 and 0.390 ns in 1.4. At the slow corner the mean insertion of ``clk_core`` and ``rx_fclk`` is about 0.05 ns shorter than in 1.4 and that of ``clk_apb`` about 0.08 ns longer (section Clocks). The root cell and its place are unchanged.
- Timing. The worst setup slack is +0.190 ns for the 135 MHz part, on an SRAM read at the slow corner, and +0.866 ns for the 115 MHz part, on an AFE lane at the fast corner. The worst hold slack is +0.098 ns in function and +0.128 ns in shift, both at the fast corner and the same for both parts. The AFE lanes keep at least 0.866 ns beyond the 0.2 ns margin on the setup side and 0.617 ns on the hold side, for both parts (section AFE window).
- Port timing. Liberty, SPEF, netlist and SDCs were written again from the new layout. The Liberty models are written under the 135 MHz part's constraints and serve both parts (section Timing views).
- Liberty changes against 1.4. ``scripts/compare_models.py`` finds the same 863 tables in run 032's models as in release 1.4's (run 026). At the slow corner 146 of them lie on a new grid of slews or loads (172 at the typical, 94 at the fast), and those are compared by their smallest entries. 248 arcs moved by 20 ps or more at the slow corner (233 at the typical, 220 at the fast). The largest moves there are in the setup and hold of ``ec_err[9:5]`` and ``scan_in[3]`` against ``clk_core``, up to 645 ps (``ec_err[8]``'s setup), and in ``scan_out[2]``'s clock to output, 616 ps shorter. The APB ports moved by up to 389 ps (``apb_pslverr``'s clock to output) and the AFE lanes by 89 to 133 ps. Each figure is the largest change anywhere in its table and can come from an extreme slew (``afe_data[0]``'s falling-edge setup moved by 133 ps at the largest slews but by 17 ps at the smallest). The capacitance of 145 pins changed, ``rx_fclk``'s most, from 70.6 to 27.8 fF, and the AFE lanes' fell from between 10.8 and 12.9 fF to between 4.2 and 4.4 fF. The lists are in ``signoff/reports/model_changes-034-slow.txt``, ``model_changes-034-typ.txt`` and ``model_changes-034-fast.txt``.
- Power. 25.93 mW at 135 MHz and 22.07 mW at 115 MHz on the workload, against 22.28 mW for 1.4 at 115 MHz (section Power).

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
   * - timing, one model per corner, for both parts
     - ``dalry_eca_slow_1p08V_125C.lib``, ``dalry_eca_typ_1p20V_25C.lib``, ``dalry_eca_fast_1p32V_m40C.lib``
   * - timing in scan shift, from 3.1
     - ``dalry_eca_shift_slow_1p08V_125C.lib``, ``dalry_eca_shift_fast_1p32V_m40C.lib``
   * - parasitics, one file per corner
     - ``dalry_eca_slow_1p08V_125C.spef`` (maximum RC), ``dalry_eca_typ_1p20V_25C.spef``, ``dalry_eca_fast_1p32V_m40C.spef`` (minimum RC)
   * - final netlist
     - ``dalry_eca.v``
   * - constraints
     - ``dalry_eca_func_135.sdc`` (135 MHz part), ``dalry_eca_func_115.sdc`` (115 MHz part), ``dalry_eca_shift.sdc`` (both parts)
   * - AFE window margins
     - ``afe_margins_135.txt``, ``afe_margins_115.txt`` (also committed as ``signoff/reports/afe_margins_135.txt`` and ``signoff/reports/afe_margins_115.txt``)
   * - timing models against flat timing
     - ``timing_views.txt``

Outline and pins
----------------

The bounding box is 1,599.36 x 1,950.48 um, the area frozen at RTL freeze (2,280.00 x 1,368.36 um up to release 2.0) in a slot at most 1,600 um wide. The lower-left quarter, 799.68 x 975.24 um, is a notch for the AFE: it has placement and routing obstructions on every layer, and the LEF describes the L so that the AFE can be placed inside the notch. Signals use Metal1 to Metal5. Our grid uses Metal5 (over the SRAMs only) and TopMetal1, and TopMetal2 is left free for the chip.

Every port keeps the edge and the place in the order along it that it had in release 2.0; only the coordinates follow the new outline.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - notch's upper edge, next to the inner corner
     - AFE ports: ``rx_rst_n``, ``afe_data[0]`` to ``[2]``, ``rx_fclk``, ``afe_data[3]`` to ``[5]``, from left to right
   * - right edge, right arm
     - ``tx_valid``, ``tx_ref``, ``ec_err_valid``, ``ec_err``, ``ec_ref``, ``ec_ref_valid`` from bottom to top, then ``core_rst_n`` and ``clk_core``
   * - right edge, above the canceller ports
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - top edge, above the right column
     - APB ports, ``clk_apb`` and ``apb_rst_n``

The AFE pins are Metal2 pins, 0.3 um wide, on the notch's upper edge (y = 975.24 um), all within 104 um of the inner corner at x = 799.68 um. The clock sits between the third and fourth lanes, so that the lanes are matched about it. Under each of them the notch's Metal2 obstruction stops 0.21 um (the layer's spacing) short of the edge, over the pin's width and 0.21 um to either side, so that our router keeps its spacing to the pins. The obstructions are not drawn in the GDS, and the LEF leaves the notch free on every layer.

Pin coordinates. The table gives every signal pin's centre and shape, edge by edge in order along it, from the final layout (``make pin-table``, ``scripts/pin_table.py``). A pin on the right edge is a Metal3 shape 2.00 um long and 0.30 um high, and one on the notch's or the top edge a Metal2 shape 0.30 um wide and 2.00 um high, each running from the edge into the block.

.. include:: pins.rst

Abstract
--------

``dalry_eca.lef`` describes the block as a ``CLASS BLOCK`` macro of 1,599.36 x 1,950.48 um. An ``OVERLAP`` polygon gives its outline, the L of the final layout's die area, so that the AFE can be placed in the notch. Metal1 to TopMetal1 are obstructed over both arms, as two rectangles on each layer. The notch is free on every layer, and TopMetal2 is free over the whole block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Reached from
   * - notch's upper edge, y = 975.24 um
     - Metal2
     - ``rx_rst_n``, ``afe_data[5:0]``, ``rx_fclk`` (8)
     - below, inside the notch
   * - right edge, x = 1,599.36 um
     - Metal3
     - encoder, canceller, ``clk_core``, ``core_rst_n``, test and scan (61)
     - the right
   * - top edge, y = 1,950.48 um
     - Metal2
     - APB, ``clk_apb``, ``apb_rst_n`` (83)
     - above
   * - TopMetal1 straps
     - TopMetal1
     - VDD (21 straps), VSS (21 straps)
     - TopMetal2 above them (see Power)

Every signal pin is a 0.30 x 2.00 um shape that runs from the edge 2 um into the arm along its layer's direction (Metal2 vertical, Metal3 horizontal), so a wire meets it end on from outside the block. The AFE reaches its eight pins from inside the notch with Metal2 wires running up to the notch's upper edge, and nothing of the block lies in the notch. The other pins are reached from beyond their edge, on Metal3 from the right and on Metal2 from above. The pin centres lie half a track off the block's own grid (x = 0.24 + 0.48k um on Metal2, y = 0.21 + 0.42k um on Metal3), so where the chip's tracks follow the block's its router makes a short jog at each pin.

``make check-views`` also routes a trial top around the LEF (``scripts/abstract_trial.tcl``). A buffer sits 30 um from each of eleven pins: four on the notch's edge, fed from inside the notch, four on the right edge and three on the top edge. Detailed routing reached every pin on its layer with no violation, both with the block's grid on the trial's and with the block 0.1 um off it. The router's own box abstract, which blocks the notch, fails the same trial (no access point for ``afe_data[0]``).

Over the arms the block uses every layer up to TopMetal1: signals on Metal2 to Metal5, and its grid on Metal5 over the SRAMs and on TopMetal1. The chip can route over the block on TopMetal2 only, which also carries its supply straps. The supply pins are the TopMetal1 straps alone, 21 for each supply, and every shape of the block, rails, straps and pins included, lies inside the L: the rows stop one row inside each horizontal edge and one site inside each vertical one, so the straps end 3.15 to 3.56 um inside the top and bottom edges (and 1.64 um above the notch).


Fill
----

From release 3.2 the block carries its own fill, drawn to the kit's rules on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 (specification, section Fill (release 3.2)). It lives in the GDS alone, as boxes on each layer's filler datatype (22) in the top cell, and the L is drawn on prBoundary (189/0) so that the kit's density rules measure over the block's own area. The database, DEF and LEF have no fill.

.. list-table:: Global density over the L on the final GDS (``make density-report``, run 053; before fill, the fill stage's own figure)
   :header-rows: 1

   * - Layer
     - Before fill
     - After fill
     - Rule
   * - Activ
     - 34.2%
     - 35.26%
     - 35% to 55%
   * - GatPoly
     - 23.9%
     - 23.89%
     - at least 15%
   * - Metal1
     - 26.5%
     - 41.55%
     - 35% to 60%
   * - Metal2
     - 16.2%
     - 38.82%
     - 35% to 60%
   * - Metal3
     - 18.8%
     - 41.88%
     - 35% to 60%
   * - Metal4
     - 17.7%
     - 44.02%
     - 35% to 60%
   * - Metal5
     - 11.4%
     - 50.70%
     - 35% to 60%
   * - TopMetal1
     - 5.8%
     - 35.37%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70%, the chip's

On release 3.4's GDS, as on 3.2's, the kit's density deck and ``make density-report`` agree within 0.03% on every layer.

What the chip must do:

- Inside the L, on Activ, GatPoly and Metal1 to TopMetal1, the chip adds no fill: the block's is there, and the LEF obstructs those layers over both arms. The LEF says the same in a comment.
- TopMetal2 over the block is the chip's. The kit asks for 25% to 70% of TopMetal2 over the die (TM2.c, TM2.d), and the block draws none, so over the L the chip's straps and its own TopMetal2 fill must cover 25% to 70%. The straps that the IR-drop figures assume, one every 100 um for each supply, give 25% alone if they are at least 12.5 um wide; narrower straps need TopMetal2 fill between them, which may go anywhere over the block, since the block has no TopMetal2 shape to keep away from.
- At the outline the block's fill keeps at least the kit's distance from fill to another block's drawn shapes: 0.6 um on the metals (MFil.c is 0.42 um), 1.1 um on Activ and GatPoly (AFil.c, GFil.d) and 3 um on TopMetal1 (TM1Fil.c). The AFE's fill and the chip's must keep the same distances from our shapes at the edge: the AFE pins are Metal2 shapes that reach the notch's upper edge, and our TopMetal1 straps end 1.64 um above it.
- The kit's density windows (800 um, stepping 400 um from the lower left of our bounding box) that reach into the notch count it as empty at the block level, and the two nearest the notch's corner can never reach 25% from the block alone. With the AFE in place they must be judged on the chip. Over its part of each such window the AFE must bring the density in the table to reach 25%; every window inside the L passes.

.. list-table:: Windows that reach into the notch and fall short at the block level: density over the window with the notch empty, the L's share of the window, and the density that the notch's part must bring (``make density-report``, run 053)
   :header-rows: 1

   * - Window's lower left
     - Share of L
     - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - (0, 0) um
     - 0.04%
     - 0.00%, 25.01%
     - 0.00%, 25.01%
     - 0.00%, 25.01%
     - 0.00%, 25.01%
     - 0.00%, 25.01%
     - 0.00%, 25.01%
   * - (0, 400) um
     - 28.1%
     - 9.62%, 21.40%
     - 12.29%, 17.68%
     - 11.42%, 18.89%
     - 11.83%, 18.32%
     - 14.38%, 14.77%
     - 12.05%, 18.02%
   * - (400, 0) um
     - 50.0%
     - 16.58%, 16.86%
     - 22.41%, 5.18%
     - 21.27%, 7.47%
     - 22.10%, 5.80%
     - 24.71%, 0.59%
     - passes
   * - (400, 400) um
     - 64.1%
     - 22.58%, 6.73%
     - passes
     - 20.33%, 13.00%
     - 21.33%, 10.22%
     - passes
     - passes

Timing sees the fill as follows. Sign-off extracts from the database and does not see the fill, so its figures are those of the layout without fill. The views' parasitics count every fill box on Metal1 to TopMetal1 as grounded metal, which loads each wire at least as much as floating fill does, and the hand-off SPEF and Liberty are written from them. The own checks time the same parasitics, and ``make fill-timing`` also times two mixes, fill on the clock nets alone and on every other net alone, since floating fill can load one net and not its neighbour.

AFE window
----------

Every lane keeps the required 0.2 ns of setup and hold margin inside the AFE's window at both corners, for both parts, and for any AFE driver from the kit's ``sg13g2_buf_1`` to ``sg13g2_buf_16``, the same cell driving ``rx_fclk`` and the six lanes. The tables give the slack beyond that margin, on the worse of the rising- and falling-edge captures of each lane, under the constraints' ``sg13g2_buf_4`` and under the two ends of the range, from ``make check-routed`` on the filled layout of the release run 053, with the fill counted as grounded metal, each part under its own constraints (``signoff/reports/afe_margins_135.txt`` and ``afe_margins_115.txt``). The two parts agree to the picosecond, so one table serves both at each corner. On the mixes of filled and bare nets the lanes keep at least 0.918 / 0.531 ns at the slow corner and 0.870 / 0.729 ns at the fast (``make fill-timing``).

.. list-table:: Both parts, slow corner (run 053, with the fill as grounded metal), ns beyond the 0.2 ns, setup / hold
   :header-rows: 1

   * - Lane
     - ``sg13g2_buf_4`` (the constraints')
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_16``
   * - ``afe_data[0]``
     - 0.943 / 0.540
     - 0.939 / 0.535
     - 0.949 / 0.547
   * - ``afe_data[1]``
     - 0.945 / 0.539
     - 0.940 / 0.534
     - 0.950 / 0.546
   * - ``afe_data[2]``
     - 0.946 / 0.538
     - 0.942 / 0.533
     - 0.952 / 0.545
   * - ``afe_data[3]``
     - 0.944 / 0.539
     - 0.940 / 0.534
     - 0.950 / 0.546
   * - ``afe_data[4]``
     - 0.944 / 0.538
     - 0.939 / 0.534
     - 0.950 / 0.545
   * - ``afe_data[5]``
     - 0.947 / 0.537
     - 0.943 / 0.531
     - 0.952 / 0.544

.. list-table:: Both parts, fast corner (run 053, with the fill as grounded metal), ns beyond the 0.2 ns, setup / hold
   :header-rows: 1

   * - Lane
     - ``sg13g2_buf_4`` (the constraints')
     - ``sg13g2_buf_1``
     - ``sg13g2_buf_16``
   * - ``afe_data[0]``
     - 0.878 / 0.732
     - 0.876 / 0.730
     - 0.880 / 0.735
   * - ``afe_data[1]``
     - 0.879 / 0.732
     - 0.877 / 0.730
     - 0.881 / 0.735
   * - ``afe_data[2]``
     - 0.879 / 0.732
     - 0.877 / 0.730
     - 0.881 / 0.735
   * - ``afe_data[3]``
     - 0.878 / 0.732
     - 0.876 / 0.730
     - 0.880 / 0.735
   * - ``afe_data[4]``
     - 0.878 / 0.732
     - 0.876 / 0.730
     - 0.880 / 0.734
   * - ``afe_data[5]``
     - 0.879 / 0.731
     - 0.878 / 0.729
     - 0.881 / 0.734

The window is stated against each edge of ``rx_fclk``, so at 135 MHz the maximum input delay and the half period shrink together and the margin stays what the capture path makes it. Under every driver the six lanes lie within 4 ps of one another on each side at each corner (3 to 4 ps at the slow corner, 1 to 2 ps at the fast), and each lane's margins under ``sg13g2_buf_1`` and ``sg13g2_buf_16`` lie within 7.2 ps of those under ``sg13g2_buf_4`` (within 2.5 ps at the fast corner). ``make check-routed`` fails a lane under 0, lanes spread over more than 5 ps, or a margin at either end of the range more than 10 ps from the constraints' driver's. Each lane's input buffer, and from 3.1 the clock's, is an ``sg13g2_buf_4`` fixed on the capture fence's first row right above its pin, so every one of the seven pins shows the same load (section Changes in release 3.1). From 3.3 placement also fixes each lane's two capture registers above its buffer, the rising-edge one in the fence's second row and the falling-edge one in its third, in lane order, and keeps the site over the ``rx_fclk`` pin free for the clock's buffer. The six rising-edge capture registers share one leaf of the ``rx_fclk`` tree and the six falling-edge ones one inverter.

Against 3.0 the lanes have 97 ps more setup and 130 ps less hold margin at the slow corner (at least 0.935 and 0.511 ns against 0.838 and 0.641 ns), and 42 ps more setup and 55 ps less hold at the fast one (0.882 and 0.715 ns against 0.840 and 0.770 ns). The clock's new input buffer delays the capture clock, by 130 ps on the rising-edge captures and 107 ps on the falling-edge ones at the slow corner, since the buffer passes a rising edge more slowly into its 130 fF. In 3.0 the AFE's driver carried that load itself: with an ``sg13g2_buf_1`` driving clock and lanes, the least hold margin fell to 0.082 ns at the slow corner, and with an ``sg13g2_buf_16`` the least setup margin to 0.708 ns, so 3.0's table held for the constraints' driver alone.

How it was measured. ``scripts/afe_margins.tcl`` times the final DEF in OpenROAD at one corner per session, with the views' extracted parasitics of that corner, which count the fill as grounded metal (slow with the maximum RC, capacitance times 1.12, and fast with the minimum, times 0.88, as sign-off extracts) and the part's functional constraints as signed off. ``rx_fclk`` is on a 50% waveform at its pin with its tree propagated. Each lane's input delay from the opposite edge is at most 2.604 ns for the 135 MHz part and 3.248 ns for the 115 MHz part, and at least 0.9 ns for both (the AFE's 1.3 ns before and 1.1 ns after each edge, less the 0.2 ns margin on each side). The sessions use 0.26 ns of setup and 50 ps of hold uncertainty, 5% early and late derates on cells and nets, and an ``sg13g2_buf_4`` driving each pin as the constraints set it. Each session then sets ``sg13g2_buf_1`` and then ``sg13g2_buf_16`` as the driving cell of ``rx_fclk`` and the six lanes together and times the lanes again. The lanes' paths carry no duty-cycle uncertainty, which applies only to the half-cycle transfers inside the block. A lane passes when its worst setup and hold slack over both edges' captures is zero or more, so the figures are margin beyond the 0.2 ns.

Clocks
------

The insertion delays below are the mean arrival at each clock's registers, from sign-off's timing of run 053, for the chip's tree to balance against. They are the same for both parts. The models in the timing views give the earliest and latest arrival too.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean insertion, slow / typical / fast
     - Sinks
     - Notes
   * - ``clk_core``
     - 1.51 / 0.96 / 0.65 ns
     - 3,967 registers (70 of them spare flops) and 17 SRAM clock pins
     - latest 1.850 ns at the slow corner, skew 0.527 ns over every sink, SRAM clock pins included, with the fill
   * - ``rx_fclk``
     - 0.58 / 0.37 / 0.25 ns
     - capture fence and FIFO write side
     - 0.48 / 0.30 / 0.20 ns in 3.0; from 3.1 the port drives one fixed ``sg13g2_buf_4``
   * - ``clk_apb``
     - 0.56 / 0.35 / 0.23 ns
     - APB slave
     -

The ``clk_core`` port drives a single cell, the root of the tree: an ``sg13g2_buf_16`` fixed beside the pin, at (1,584.5, 975.2) um, on the right edge where the arms meet as in every release. With its short wire the port's load is 17 fF at the slow corner, 18 fF at typical and 19 fF at fast (the timing models of run 053). The chip's clock driver thus sees one small load that no change of placement can move, and the insertion delays above already include the root. The SRAMs' clock pins lie at 1.322 to 1.489 ns at the slow corner with the fill, the correlator's history macro earliest of all ``clk_core`` sinks (``make check-routed``), and each macro's read registers are clocked 0.13 to 0.24 ns after it (specification, section Narrow floorplan). Only the slew at the pin changes them, and the timing models give their tree delays against that slew. From 3.3 placement fixes every read register within 12 um of its macro's read-data pin's column, and the farthest stands 25.3 um from its pin. Release 1.0 had no fixed root, and the tree builder chose where the tree began. In its release run 014 the first buffer happened to stand about 40 um from the pin and the port drove 21 to 22 fF, but in run 007 it stood about 840 um away and the port drove 96 fF at typical.

From release 3.1 the ``rx_fclk`` port also drives a single cell, ``clkbuf_rx_fclk_input``, an ``sg13g2_buf_4`` fixed on the capture fence's first row over the pin, at (741.60, 979.02) um, exactly as each lane's input buffer stands over its own pin. The pin shows 4.37, 4.52 and 4.69 fF on its rising edge in the slow, typical and fast models of run 053, against 4.26 to 4.48, 4.42 to 4.62 and 4.61 to 4.78 fF on the lanes and 126.0, 127.1 and 129.3 fF on ``rx_fclk`` in 3.0, when the port drove the seven buffers of its tree's first level over 42 fF of wire. The AFE's clock driver therefore sees the load that its data drivers see, and its delay tracks theirs (section AFE window). The buffer adds its delay to the tree, which is why the mean insertion grew by 0.12 ns at the slow corner in 3.1. The insertion delays above include it.

In shift each clock port carries its own 40 ns test clock, and the insertion delays are those above.

Port budgets
------------

Each budget counts from the mean arrival of its clock at the registers, given above, so a chip that delivers a port's signal within the budget after its clock edge at the block's clock pin plus that insertion meets it. The AFE lanes are the exception: their window counts from ``rx_fclk`` at its pin. Every input is timed as driven by an ``sg13g2_buf_4`` and every output as loaded with 20 fF. Where a budget follows the period, the table gives it for each part.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``afe_data[5:0]``
     - ``rx_fclk`` at its pin, both edges
     - 2.604 / 0.9 ns (135 MHz), 3.248 / 0.9 ns (115 MHz), from the opposite edge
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
     - 3.7035 / 0 ns (135 MHz), 4.3475 / 0 ns (115 MHz), static in operation
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the clock of the register each meets
     - half that clock's period / 0, so 3.7035 ns (135 MHz) or 4.3475 ns (115 MHz) on ``clk_core`` and ``rx_fclk`` and 10 ns on ``clk_apb``
     - as the inputs
   * - ``core_rst_n``, ``rx_rst_n``
     - none (asynchronous)
     - at most 7.407 ns (135 MHz) or 8.695 ns (115 MHz) to the synchronizers
     -

In shift every port has 10 ns of input or output delay, minimum 0, against the test clock of its tree, for both parts.


Timing views
------------

Each corner has its own parasitics and its own Liberty model, both from the final layout. The SPEF files are extracted once with the kit's OpenRCX rules, each via priced by its cut layer's resistance in the technology LEF, and OpenRCX then scales the capacitance, ground and coupling alike, to 1.12 times for the slow corner and 0.88 times for the fast one, with the resistance kept. This is how sign-off extracts, and the three files agree with sign-off's net for net, to rounding. The router's own extraction has one rules model and cannot scale by corner, and before the flow set the kit's via resistance its SPEF carried about a fifth of OpenRCX's resistance, so the views do not use it.

Each model is written from its own corner's SPEF, in a session with only that corner's libraries, under the 135 MHz part's functional constraints as signed off. One set of models serves both parts. Written under the 115 MHz part's constraints instead, the slow model of run 032's layout (release 2.0) differed only in ``rx_fclk``'s ``minimum_period``, 3.107 ns against 2.992 ns, which stays far below either period, and by 0.01 ps in one entry of its minimum pulse width table. Every other arc, the insertion tables and the pin capacitances are the same, so the period enters through the budgets and the SDC alone. Time the model with the functional SDC of the part. The model leaves the constraints' ``sg13g2_buf_4`` port drivers out of its arcs, so the chip's drivers add their own delay. Time the model instance with the same 5% early and late derates on cells and nets as the block: its clock-to-output arcs are nominal and take the derate at the top, while its setup and hold arcs already hold the block's derates. Its ``min_clock_tree_path`` and ``max_clock_tree_path`` give the nominal insertion from each clock pin to the earliest and the latest register, latches included, for the chip's tree to balance against.

Scan shift has models of its own from 3.1, at the slow and the fast corner, each written in a session of its own under the shift constraints. Shift's false paths into the scan flops' functional ``D`` pins end in ``-to``, which the model writer leaves out, so the shift sessions disable the flops' ``D`` checks before the model is written; the shift model therefore has no arc into a ``D`` pin, which shift never samples. Time it with ``dalry_eca_shift.sdc``.

``make check-views`` compares each model with flat timing of the final layout at its corner, the functional ones under the 135 MHz part's constraints and the shift ones under the shift constraints. ``scripts/compare_views.tcl`` runs two sessions. The flat one reads the final layout, that corner's SPEF and the mode's constraints. The other places the model as one cell in a wrapper and applies the flat session's constraints to it, with each budget that counts from a reference register moved by the arrival, late for ``-max`` and early for ``-min``, of the budget's clock edge at that register. Both then report the worst setup and hold slack from or to the ports of every interface (26 in func, 32 in shift), and the nominal insertion of each clock, the constraints' port driver included. A figure may differ by at most 25 ps. The table gives model minus flat for each group of ports, the largest difference in the group, from ``make check-views`` on run 053's layout.

.. list-table:: Model minus flat timing, run 053, ps (setup / hold; insertion earliest / latest)
   :header-rows: 1

   * - Ports or clock
     - Slow
     - Typical
     - Fast
   * - ``afe_data[5:0]`` against ``rx_fclk``
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``tx_ref[0]``, ``tx_ref[9]``, ``tx_valid``
     - +2 / -2
     - +1 / -1
     - +1 / -1
   * - ``ec_err[0]``, ``ec_err[11]``, ``ec_err_valid``
     - +1 / -2
     - +1 / -1
     - +1 / -1
   * - ``ec_ref[0]``, ``ec_ref[15]``, ``ec_ref_valid`` (clock to output)
     - -3 / +2
     - -2 / +1
     - -2 / +1
   * - APB inputs (``apb_psel``, ``apb_penable``, ``apb_pwrite``, two address and two write data bits)
     - +8 / -9
     - +7 / -8
     - +7 / -7
   * - APB outputs (``apb_prdata[0]``, ``apb_prdata[31]``, ``apb_pready``, ``apb_pslverr``)
     - -12 / +9
     - -9 / +7
     - -8 / +7
   * - ``clk_core`` insertion
     - +2 / +3
     - +1 / +2
     - +1 / +1
   * - ``rx_fclk`` insertion
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``clk_apb`` insertion
     - +9 / +11
     - +7 / +9
     - +7 / +7

.. list-table:: Model minus flat timing in shift, run 053, ps (setup / hold; insertion earliest / latest)
   :header-rows: 1

   * - Ports or clock
     - Slow
     - Fast
   * - ``scan_in[7:0]``
     - +3 / -3
     - +1 / -1
   * - ``scan_out[7:0]`` (clock to output)
     - -10 / +8
     - -7 / +6
   * - ``ec_err_valid``, ``apb_psel`` (into clock gates)
     - +2 / -5
     - +2 / -4
   * - ``ec_ref[0]``, ``ec_ref[15]``, ``ec_ref_valid``, APB outputs (clock to output)
     - -12 / +9
     - -8 / +7
   * - ``test_clk_core``, ``test_rx_fclk``, ``test_clk_apb`` insertion
     - +2 / +3, 0 / 0, +9 / +11
     - +1 / +1, 0 / 0, +7 / +7

Every figure is within 25 ps, and all within 12 ps. In 3.0 the AFE lanes and ``rx_fclk``'s insertion differed by 14 to 17 ps, and the cause is now measured. ``compare_views.tcl`` splits each clock's insertion at the block's pin into the arrival there, which is the constraints' driving cell's delay, and the tree behind it. On 3.0 the tree differed by 3 ps at most, and the pin by 14 ps at the slow corner, 15 at the typical and 16 at the fast (flat 0.141 ns against the model's 0.154 ns at the slow corner, the edge at the pin within 2 ps). The model states the port as a lumped 126 fF pin capacitance, which the driving cell charges whole. In flat timing the port's wire, reduced to 8.4 fF, 174 ohm and 117.6 fF, shields most of that load behind its resistance. Timed flat with the net's 126 fF lumped at the pin and no wire delay, the driver gives 0.154 ns, the model's figure. ``clk_apb``'s pin shows the same effect, 7 to 8 ps on run 053's layout, where it carries 69 fF at the slow corner (10 to 11 ps at 86 fF on 3.3, 4 to 5 ps at 50 fF on 3.1), and ``clk_core``'s 17 fF at most 1 ps. On 3.1 the pin shows 4.2 fF and the pin part differs by nothing at any corner, and the lanes agree to the picosecond. The flat figures, with the model's beside them and the split of each clock, are in ``timing_views.txt`` in the views folder.

A flip-flop's insertion is counted on the edge that it acts on, on both sides. Behind the falling-edge capture's inverter a flip-flop acts on the rise that ``rx_fclk``'s falling edge makes, so its arrival is counted from that edge, and the model gives those registers in its clock tree paths from the pin's fall. On 3.1 they are the earliest ``rx_fclk`` sinks, since the input buffer passes a fall faster than a rise. The comparison read only the paths from the pin's rise at first, and then put the model's earliest insertion 2 to 10 ps later than flat timing's. Latches are counted on the earlier of their two edges. A budget on the falling edge, such as ``scan_in[0]``'s in shift against the ``test_rx_fclk`` tree, counts from the falling edge's arrival at its reference register; the comparison first took the rising edge's, which on 3.1 put 52 ps between model and flat, since the buffer's rise and fall differ.

The insertion is compared over every register clock pin that the model counts, latches and falling-edge captures included. The comparison first took only the rising-edge flip-flops on the flat side, and in runs 017 and 018 it then missed the model's earliest ``rx_fclk`` sink, chain 0's lockup latch (0.452 ns in flat timing), by 26 ps at the slow corner.

Models written from the router's nominal SPEF missed flat timing by up to 210 ps (``ec_ref[0]`` clock to output, slow corner, on the layout of run 005), which is why the views now come from OpenRCX. ``make check-views-fails`` shows the check failing on a wrong view: the slow model timed at the fast corner misses all 58 figures (run 043's layout; 51 on run 032's).

``make check-views`` also holds ``rx_fclk``'s pin capacitance within 1 fF of every lane's, on both edges, in each functional model (``scripts/check_pin_capacitance.py``), and ``make check-views-fails`` shows it failing on a model whose ``rx_fclk`` shows 1.2 fF more than a lane and on one without the pin. On run 053's models:

.. list-table:: Pin capacitance, fF, rise / fall (3.0: ``rx_fclk`` 126.0, 127.1 and 129.3 fF)
   :header-rows: 1

   * - Model
     - ``rx_fclk``
     - lanes, least to largest
     - largest difference
   * - slow
     - 4.37 / 4.04
     - 4.26 to 4.48 / 3.93 to 4.15
     - 0.11
   * - typical
     - 4.52 / 4.20
     - 4.42 to 4.62 / 4.11 to 4.31
     - 0.10
   * - fast
     - 4.69 / 4.46
     - 4.61 to 4.78 / 4.37 to 4.54
     - 0.09

Not compared: the typical corner in shift, which has no model; the reset inputs, which are bounded by ``set_max_delay`` with ``-through`` and which the models leave out; ``test_mode`` and ``scan_en``, which the shift constraints hold by case analysis, so that neither side has a path; minimum pulse width and period; the 115 MHz part's constraints; and any timer but OpenSTA. The router warns that the model leaves out exceptions with ``-through`` or ``-to``. In the functional constraints they are the crossings between clocks and the scan flops' unsampled inputs, and none of the compared port figures shows an effect.

Resets
------

The three reset ports are asynchronous and active low. Each is asserted at once and released inside the block through its own two-register synchronizer, so a release needs no timing against any clock. The minimum low times are 100 ns for ``core_rst_n``, 40 ns for ``rx_rst_n`` and 60 ns for ``apb_rst_n``, the same for both parts, and the resets may be asserted and released in any order, alone or together. The specification (section Resets) states what each reset alone clears: ``core_rst_n`` clears the core and every register and makes each APB access end with ``apb_pslverr``, ``rx_rst_n`` clears the capture and the FIFO and leaves tracking running, and ``apb_rst_n`` clears the APB slave and leaves every register. At power-up, hold all three low together for 100 ns with every clock running.

From release 1.2 an ``rx_rst_n`` pulse shorter than 40 ns is not lost: any low pulse from 1 ns does what a reset of the specified length does, and one slip is reported when the FIFO restarts. The 1 ns still holds on the 3.4 layout. On run 053's layout ``make reset-pulse`` finds the widest pulse needed at any reset pin behind ``rx_rst_n`` to be 0.376 ns at the slow corner and 0.163 ns at the fast one, both at the catch on ``clk_core`` (``u_rx_reset_catch.stage`` and ``u_rx_reset_catch.release_n``), under each part's constraints alike (0.413 and 0.162 ns in 3.3, 0.469 and 0.188 ns in 2.0). The catch on ``clk_core`` (``u_rx_reset_catch``) falls 0.21 ns before the FIFO write side's synchronizer (``u_rx_reset``) at the slow corner and 0.08 ns before it at the fast one, so the order that the specification's section Resets relies on holds. When ``rx_rst_n`` and ``core_rst_n`` are released together, a slip is reported if ``rx_rst_n`` rises one core period or more after ``core_rst_n``, none if it rises one core period or more before it, and either in between. The core period is that of the part.

Test
----

``test_mode`` is static: 0 in operation and 1 in test, where it passes each reset port straight to its registers. With ``scan_en`` high the SRAM enables are held off and the eight chains shift, ``scan_in[i]`` to ``scan_out[i]``, with the same 25 MHz test clock on all three clock ports. Test is the same for both parts.

In test mode each reset port reaches the reset pins of its registers with no synchronizer, on every tree that it clears: ``core_rst_n`` on all three, ``rx_rst_n`` on ``rx_fclk`` and ``clk_core`` (the catch), ``apb_rst_n`` on ``clk_apb``. The tester may change a reset port only in this window after the rising edge of the test clock at the clock pins, which holds on every one of those trees at both corners (run 053; against 3.3 the window starts 0.2 ns later for ``core_rst_n`` and ``rx_rst_n`` and 0.1 ns earlier for ``apb_rst_n``):

.. list-table::
   :header-rows: 1

   * - Port
     - Trees it meets
     - May change from
     - to
   * - ``core_rst_n``
     - ``clk_core``, ``rx_fclk``, ``clk_apb``
     - 1.6 ns
     - 10.2 ns
   * - ``rx_rst_n``
     - ``clk_core``, ``rx_fclk``
     - 1.6 ns
     - 10.2 ns
   * - ``apb_rst_n``
     - ``clk_apb``
     - 0.6 ns
     - 10.2 ns

The window is that of the other ports in shift, 0 to 10 ns after the clock edge as it reaches each tree (its mean arrival in sign-off's shift timing: ``clk_core`` 1.510 ns slow and 0.649 ns fast, ``rx_fclk`` 0.582 and 0.247 ns, ``clk_apb`` 0.561 and 0.230 ns), narrowed to the part common to the trees and corners and rounded inward to 0.1 ns. The shift constraints check each tree's registers in full against that tree's window, so a change inside the table's window meets the recovery and removal checks at every register. Release 1.2 timed ``rx_rst_n`` against the ``rx_fclk`` tree alone.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Lockup latches
     - First and last register
   * - 0
     - 514
     - 1
     - ``u_afe_capture.fall_bits[0]`` to ``u_coarse_correlator.window[30][1]``
   * - 1
     - 514
     - 0
     - ``u_coarse_correlator.window[31][1]`` to ``u_coarse_correlator.lanes[23].lane_unit.sum[0]``
   * - 2
     - 514
     - 0
     - ``u_coarse_correlator.lanes[24].lane_unit.sum[8]`` to ``u_coarse_correlator.lanes[16].lane_unit.sum[13]``
   * - 3
     - 515
     - 0
     - ``u_coarse_correlator.lanes[16].lane_unit.sum[14]`` to ``u_drift_tracker.gen_slot[31].stored_slope[10]``
   * - 4
     - 514
     - 0
     - ``u_drift_tracker.gen_slot[0].stored_slope[10]`` to ``u_tx_history.taps[0]``
   * - 5
     - 514
     - 0
     - ``u_tx_history.taps[65]`` to ``u_coarse_correlator.magnitude_sum[15]``
   * - 6
     - 514
     - 0
     - ``u_sequencer.result_qsum[8]`` to ``u_tx_decimator.gen_line[0].taps[2][7]``
   * - 7
     - 515
     - 1
     - ``u_tx_decimator.gen_line[3].taps[2][7]`` to ``u_apb_slave.pready``

The chains hold all 4,114 registers, 514 on each but chains 3 and 7, which hold 515, and are ordered by clock domain. They were stitched from 3.4's placement, so every chain has a new first and last register. The 70 spare flops are on no chain. Chain 0 starts on the ``rx_fclk`` tree and passes to ``clk_core`` through a lockup latch, and chain 7 passes from ``clk_core`` to ``clk_apb`` through the other. Chains 1 to 6 hold ``clk_core`` registers only. Shift is timed at 25 MHz with the three trees clocked together, lockup latches included.

Capture must clock one tree at a time. The functional paths between trees (for example from the APB slave to the control registers) are crossings that the functional mode bounds in delay but never checks for hold, and shift does not time them either. A capture pulse on two trees at once can therefore break hold by up to the difference of their insertion delays, about 0.95 ns between ``clk_core`` and ``clk_apb`` at the slow corner. Test patterns should pulse one clock domain per capture, or mask the registers that take data from another tree.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V nominal, on vertical TopMetal1 straps 2.2 um wide at a 75.6 um pitch, 21 for each supply. The chip is expected to cross them with horizontal TopMetal2 straps every 100 um for each supply, VDD at y = 25 + 100k um and VSS at y = 75 + 100k um from the block's lower edge, and sign-off feeds the block at exactly those crossings (320 points on VDD, 289 on VSS). Sign-off's power analysis runs the bench's sustained workload at each part's clock. The table gives its figures for run 053, with those of release 3.3 (run 050) beside them.

.. list-table::
   :header-rows: 1

   * - Kind
     - 3.4, 135 MHz
     - 3.4, 115 MHz
     - 3.3, 135 MHz
     - 3.3, 115 MHz
   * - SRAM macros
     - 6.66 mW
     - 5.68 mW
     - 6.66 mW
     - 5.68 mW
   * - registers
     - 10.47 mW
     - 8.90 mW
     - 10.29 mW
     - 8.75 mW
   * - clock trees and clock gates
     - 4.81 mW
     - 4.10 mW
     - 4.45 mW
     - 3.79 mW
   * - other logic
     - 4.06 mW
     - 3.45 mW
     - 3.98 mW
     - 3.38 mW
   * - whole block, all from VDD and returned on VSS
     - 26.00 mW
     - 22.13 mW
     - 25.38 mW
     - 21.60 mW

Release 3.4 draws 0.62 mW more than 3.3 at 135 MHz and 0.53 mW more at 115 MHz. Over half of it is in the clock trees, built again from the new placement, which draw 0.36 and 0.31 mW more, most of that in the ``clk_core`` trunk. The registers draw 0.18 and 0.15 mW more, with the integrator's 16 new ones and four more spare flops, and other logic 0.08 and 0.07 mW more. ``signoff/reports/power-135-053.txt`` and ``power-115-053.txt`` split the power of each part by unit and kind, with the fill counted as grounded metal, where the ``clk_core`` trunk draws 3.08 mW at 135 MHz against 2.84 mW in 3.3. Release 3.3 drew 0.31 mW less than 3.2's 25.69 mW at 135 MHz and 0.27 mW less than its 21.87 mW at 115 MHz, most of it in the clock trees. In 3.1 the clock input buffer added 0.03 mW at both periods, all in the ``rx_fclk`` tree (0.46 against 0.43 mW at 135 MHz, 27 buffers against 26), since it switches the first level's 130 fF that the AFE's driver switched before. ``signoff/reports/power-135-043.txt`` and ``power-115-043.txt`` split 3.1's power of each part by unit and kind. At the real rates of the SRAMs' enables (see below) 3.1 drew 25.82 mW at 135 MHz and 21.98 mW at 115 MHz, and budgeted the block at those figures.

On the narrow outline release 3.0 drew 0.27 mW less than 2.0 at 135 MHz (25.93 mW) and 0.23 mW less at 115 MHz (22.07 mW). The SRAM macros drew the same, the registers 0.18 mW less at 135 MHz and other logic 0.06 mW less, with 2.5% less wire in the units' nets by the placement's estimate (``signoff/reports/placement-040.txt``), and the clock trees about the same (``power-135-040.txt``, ``power-115-040.txt``).

Release 1.1 reads only the SRAM bank whose word changes and gates the clocks of most registers, which took the workload power from 47.72 mW in release 1.0 (run 014) to 18.45 mW as counted then (run 019). Release 1.2 selects each SRAM write by its memory enable alone, as the reads already were, so that the analysis, which weighs a macro's enables as if they were independent, counts the writes at their real rate. Release 1.1 drew 20.87 mW at the real rates, and 1.2 draws 0.43 mW more in the idle state of the write ports that its wiring creates (specification, section Power). Since 1.2, sign-off's figure is the real one but for the single-port macro, which the analysis still counts low. At the real rates release 2.0 drew 26.06 mW at 135 MHz and 22.18 mW at 115 MHz (22.39 mW in 1.3 and 1.4, 21.32 mW in 1.2).

Release 1.3 draws 1.07 mW more than the 21.21 mW of 1.2, and its SRAM macros draw the same. The registers take 0.34 mW more, of which 0.29 mW is the clock pins of the 60 spare flops. The clock trees and clock gates take 0.71 mW more. Most of it is in the ``clk_core`` trunk, which now also reaches the spare flops (526 sinks against 466) and draws 2.38 mW against 1.98 mW, and in the ``rx_fclk`` tree, built again with 30 buffers against 26, which draws 0.48 mW against 0.30 mW. The gated ``clk_core`` groups add 0.13 mW together and other logic 0.02 mW. ``signoff/reports/power-023.txt`` splits the power by unit and by kind, with the SRAM accesses of each macro, the registers' clock pins, the clock trees by group and the phases of the workload, and ``power-022.txt`` does the same for 1.2.

At 115 MHz release 2.0 draws 0.21 mW less than the 22.28 mW of 1.4. The SRAM macros draw the same, and the registers and other logic stay within 0.05 mW of 1.4's. Most of the difference is in the clock trees, built again from the new placement, which draw 4.03 mW against 4.22 mW. The ``rx_fclk`` tree, with 25 buffers and an inverter against 30 buffers and an inverter, draws 0.30 mW against 0.48 mW, and the gated ``clk_core`` groups 1.25 mW against 1.33 mW, while the ``clk_core`` trunk, with 239 buffers against 202, draws 2.44 mW against 2.38 mW. The 62 spare flops' clock pins draw 0.30 mW (0.35 mW at 135 MHz). ``signoff/reports/power-135-034.txt`` and ``power-115-034.txt`` split run 032's power of each part in the same way, and ``power-026.txt`` that of 1.4.

The static drop at that power is 0.85 mV, 0.07% of the supply, for the 135 MHz part and 0.72 mV, 0.06%, for the 115 MHz part, on the worse rail (VSS), from the feed points to every cell and macro supply pin (run 053; 0.19% and 0.16% in 3.3, 0.12% and 0.10% in 3.2). It assumes that the chip holds those crossings at the supply's value, so 2.9% of the 3% budget is left to the chip's straps, bumps and package above them. TopMetal2 is left free over the whole block. Where the chip's TopMetal2 straps are wider than 5 um and run beside each other for over 50 um they must keep 5 um apart (the kit's TM2.bR); the block draws nothing on TopMetal2, so that rule falls to the chip.
