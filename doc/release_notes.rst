Release notes
=============

Each release of Dalry-ECA is built from its own commit, and its run records stay in ``runs/``. The newest release comes first. Section Building an earlier release says how to build each one.

Release 3.5
-----------

Release 3.5 corrects the functional constraints of both speed grades and keeps 3.4's layout. Both parts are signed off. It was built and released at commit dc8c5e3 by the release run 054 (``runs/054-release.rst``).

- Constraints. The six sample registers that capture the half-cycle transfers from the falling-edge ``rx_fclk`` registers carry the duty cycle's extra setup uncertainty on their clock pins. A pin's uncertainty replaces its clock's for setup and hold alike, and 3.4 gave those pins a setup figure alone, so their hold and removal checks ran with no uncertainty instead of the specification's 50 ps. The constraints now set 50 ps of hold on the same pins (specification, section Clocks and modes). Their checks lose exactly 50 ps and keep at least 0.373 ns (removal of ``u_afe_capture.sample[2]``'s reset at the fast corner, with the fill as grounded metal).
- Layout. Placed and routed again from synthesis with the new constraints, it is 3.4's byte for byte: ``make compare-releases`` builds 3.4 from commit 8d15775 to its SHA-256 (``d943426d8da3...``) and finds ``place.def``, ``cts.def``, ``route.def``, ``clock_input.def`` and ``eco.def`` equal, and the fill list is 3.4's (``1696b47b5e6d...``). ``rtl/`` and ``tb/`` equal 3.4's.
- Views. The functional SDCs of both parts gain the six hold lines. The LEF, the netlist, the shift SDC and every Liberty model equal 3.4's, and the GDS and SPEF differ from 3.4's in their time stamps alone.
- Figures. Every figure of sign-off's reports and of the own checks is 3.4's: setup +0.248 ns at 135 MHz and +0.924 ns at 115 MHz, hold +0.075 ns in function and +0.125 ns in shift, power 26.00 and 22.13 mW. The worst hold paths lie elsewhere, so the change moves no worst figure.
- Verdicts. SIGNOFF PASS for both parts under the release bars, 30 checks each.

Not run, or not shown, at 3.5: the same as at 3.4. Still weak: the same items as at 3.4.

Release 3.4
-----------

Release 3.4 mends the drift loop, for both speed grades, and is laid out again from synthesis on 3.3's floorplan, grid and fill. Both parts are signed off. It was built and released at commit 8d15775 by the release run 053 (``runs/053-release.rst``); runs 051 and 052 laid it out (``runs/051-integrator-fraction.rst``, ``runs/052-record.rst``).

- Drift loop. The integrator keeps 16 fraction bits below the delay's last bit, 48 bits in all (specification, section Drift tracker). An update smaller than the delay's last bit now accumulates, so after pull-in the reference settles within a phase of the echo (on its phase in nine of the release run's ten reads, one phase below in the tenth), and a residual of zero mean moves the integrator and the delay only as a random walk. INTEG reads the integrator's upper 32 bits, in the same units as before. The integrator's rounding bit is the delay adder's carry in, so the loop keeps its 10 cycles.
- Bench. ``tb/`` is the locked bench, whose model keeps the same fraction. Its twelve runs bring the lag test at the bench's default receive phase and the drift test at +150 ppm back into the release, and ``defaults`` runs after the register test and ends with the bias check. The unit benches model the 48-bit integrator, and ``make tracker-unit-fails`` adds two spoiled copies of it.
- Layout. Placement takes the buffers and inverters behind the tie cells out and gives every constant pin its tie cell before timing-driven placement. The first layout of the new RTL failed sign-off's slew limit on the ``RESET_B`` pins of nine DOUT registers, behind a tie cell's buffer tree that the flow's timer could not see (run 051). ``make compare-releases`` builds 3.3 from commit a10c6ed to its SHA-256 (``2bd2d92f20d0...``) and finds the outline, the pins, the macros and the grid equal; every other cell may have moved.
- Figures. Setup +0.248 ns at 135 MHz and +0.924 ns at 115 MHz at the slow corner in sign-off (+0.230 and +0.923 ns with the fill as grounded metal, worst of the three sets), hold +0.075 ns in function and +0.125 ns in shift (+0.074 ns with the fill on the clock nets alone), ``clk_core`` insertion 1.850 ns and skew 0.527 ns, read clock offsets +0.127 to +0.242 ns, the AFE lanes at least 0.870 ns setup and 0.531 ns hold beyond the 0.2 ns, IR drop 0.07% and 0.06%, power 26.00 and 22.13 mW (26.52 and 22.57 mW with the fill). The kit's main and extra rules find nothing on the filled GDS, LVS passes, and the rules' run is open only on TopMetal2's density and the windows that reach into the notch, as in 3.3, with one window more on Metal4.
- Verdicts. SIGNOFF PASS for both parts under the release bars, 30 checks each.

Not run, or not shown, at 3.4: the same as at 3.3. Still weak: ``clk_core``'s skew, 0.527 ns of the 0.6 ns allowed, and the largest read clock offset, +0.242 ns of 0.3 ns, both nearer their limits than in 3.3; the spare cells' logic reach, 241.0 um of 250 um; the read address registers of banks 6 and 7 in channel A; the shift models' missing checks into the scan flops' ``D`` pins; and the 1 fF cases behind the driver range's 10 ps bound, timed once by hand.

Release 3.3
-----------

Release 3.3 corrects two faults of the function, for both speed grades, and is laid out again from synthesis on 3.2's floorplan, grid and fill. It was built and released at commit a10c6ed by the release run 050 (``runs/050-release.rst``); runs 047 to 049 laid it out (``runs/047-rounding-layout.rst``, ``runs/048-fixed-registers.rst``, ``runs/049-record.rst``).

- Drift loop. Both shifts of the loop update round to nearest, halves up (specification, section Drift tracker). The arithmetic shifts rounded towards minus infinity, so a residual of zero mean drove the integrator down by half an LSB per update and the reference settled about 0.6 sample below the echo. The rounding bit and the negation enter the adders as one carry, so the loop keeps its 10 cycles.
- QUAL. Its reset value is 128, a peak-to-mean ratio of 8 over a full sweep (specification, section Qualification). At 64 the ratio of 16 rejected nearly every clean echo.
- Bench. ``tb/`` is the locked bench, with the tests ``defaults`` and ``bias`` and a model that rounds both shifts. The sign-off command takes twelve bench runs at most, so the lag test at the default receive phase and the drift test at +150 ppm run in an extra bench that coverage and mutants run but a release does not count. The unit benches' models round too, and ``make tracker-unit-fails`` adds two spoiled copies of the rounding.
- Layout. The new RTL's first layouts left three lanes' capture registers up to 32 um from their buffers (the lanes spread over 7 to 8 ps, against 5) and one read register 44 um from its macro's pin (against 40): both had been left to the placer and held in 3.2 by chance. Placement now fixes each lane's capture registers above its input buffer and every read register at its pin, and keeps the site of ``rx_fclk``'s input buffer free for the clock input stage. ``make compare-releases`` builds 3.2 from commit 7e4cb6a to its SHA-256 (``32f9eb9afb5e...``) and finds the outline, the pins, the macros and the grid equal; every other cell may have moved.
- Figures. Setup +0.279 ns at 135 MHz and +0.980 ns at 115 MHz at the slow corner in sign-off (+0.174 and +0.978 ns with the fill as grounded metal, worst of the three sets), hold +0.076 ns in function and +0.120 ns in shift (+0.062 ns with the fill on the clock nets alone), ``clk_core`` insertion 1.632 ns and skew 0.435 ns, read clock offsets +0.073 to +0.188 ns, the AFE lanes at least 0.907 ns setup and 0.422 ns hold beyond the 0.2 ns, IR drop 0.19% and 0.16%, power 25.38 and 21.60 mW (25.88 and 22.02 mW with the fill). The kit's main and extra rules find nothing on the filled GDS, LVS passes, and the rules' run is open only on TopMetal2's density and the windows that reach into the notch, as in 3.2.
- Verdicts. SIGNOFF PASS for the 115 MHz part under the release bars. The 135 MHz part passed 26 checks, among them lock, record, goals, timing, DRC and LVS, and failed on the open items below.
- Open. The locked test ``defaults`` failed in the 135 MHz part's bench and gate-level runs, so that part was not signed off in 3.3. Release 3.4 mends the drift loop that caused it.

Not run, or not shown, at 3.3: the same as at 3.2. Still weak: the read address registers of banks 6 and 7 in channel A; the shift models' missing checks into the scan flops' ``D`` pins; and the 1 fF cases behind the driver range's 10 ps bound, timed once by hand.

Release 3.2
-----------

Release 3.2 is release 3.1's layout, filled and checked against the kit's whole rule set, for both speed grades. Up to 3.1 every release had been checked with the kit's main DRC rules alone, and the block had never been filled. It was built and released at commit 7e4cb6a by the release run 046 (``runs/046-release.rst``); run 045 planned and drew the fill (``runs/045-fill.rst``).

- Plan. The specification's section Fill (release 3.2) came ahead of the fill stage, from the density of 3.1's GDS measured with sign-off's density rules: the layers, TopMetal2 left to the chip, the fill's shapes and keep-outs from the kit's rule table, why the fill lives in the GDS alone, how timing sees it, and the windows at the notch. One reviewer checked it against the kit's decks and found cases G1 to G6 (``doc/design_review.rst``), two of them serious: windows at the notch that the fill could still raise, and fill shapes closer than the extra rules allow.
- Layout. A fill stage after the ECO stage fills the routed GDS on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, and draws the L on prBoundary. Every stage up to the ECO stage is 3.1's byte for byte: ``make compare-releases`` builds 3.1 from commit aaa3874 to its SHA-256 (``32f9eb9afb5e...``), finds ``place.def``, ``cts.def``, ``route.def``, ``clock_input.def`` and ``eco.def`` equal, no cell added, removed, moved or resized, no net's wires changed, and lists the fill per layer. ``doc/fill.png`` shows where it lies.
- DRC and LVS. On the filled GDS the main and extra rules find nothing, every global density rule but TopMetal2's is met, and LVS passes. Open, for the rules' run alone (``signoff/pending``): TopMetal2's density, 0% against 25%, which is the chip's layer, and the windows that reach into the AFE's notch, which the kit's deck counts as empty. The integration notes give what the chip and the AFE must bring.
- Timing. Sign-off cannot see the fill, so the views' extraction counts it as grounded metal, and the views, the own checks and ``make fill-timing`` time those parasitics and two mixes of them with bare ones. Every target holds: setup +0.279 ns at 135 MHz and +0.934 ns at 115 MHz, hold +0.071 ns in function and +0.105 ns in shift at worst, ``clk_core`` insertion 1.587 ns and skew 0.524 ns, read clock offsets +0.137 to +0.256 ns, the AFE lanes at least 0.928 ns setup and 0.478 ns hold beyond the 0.2 ns.
- Views. The SPEF, Liberty and netlist were written again from the filled layout's parasitics. The LEF equals 3.1's but for its pins' antenna figures and a note on what the chip's fill may do over the block.
- Function. ``rtl/`` and ``tb/`` equal 3.1's, and ``make final-equivalence`` proves the final netlist equal to the RTL.

Not run, or not shown, at 3.2: the timing of a mix of filled and bare nets within one clock tree; the load of the Activ and GatPoly fill, and of the chip's TopMetal2 above the block; the windows at the notch with the AFE in place. Still weak, as in 3.1: ``clk_core``'s skew, now 0.524 ns with the fill of the 0.6 ns allowed; the largest read clock offset, +0.256 ns of 0.3 ns; the read address registers of banks 6 and 7 in channel A; the shift models' missing checks into the scan flops' ``D`` pins; and the 1 fF cases behind the driver range's 10 ps bound, timed once by hand.

Release 3.1
-----------

Release 3.1 is release 3.0's layout with a fixed input buffer on the forwarded clock, for both speed grades. On 3.0 the ``rx_fclk`` port drove the seven buffers of its tree's first level, 126 fF against 4.2 fF on a lane, so the AFE's clock driver and its data drivers saw loads 30 times apart and the margin table held for the constraints' ``sg13g2_buf_4`` driver alone. It was built and released at commit aaa3874 by the release run 044 (``runs/044-release.rst``), on the layout that run 043 recorded (``runs/043-record.rst``).

- Plan. The specification's section Forwarded clock input (release 3.1) came ahead of every script: the buffer, its cell and place, why matched loads keep the drivers tracking, the range of AFE drivers and its check, the stage that adds it and what it moves. One reviewer read it beside the statement of work and timed the new layout, and found cases F1 to F5, all minor, which corrected the specification's figures (``doc/design_review.rst``).
- Layout. A clock input stage after routing puts an ``sg13g2_buf_4``, the lanes' input buffer cell, over the ``rx_fclk`` pin on the capture fence's first row, where only fill stood, and routes the two nets whose pins changed; the ECO stage then finds nothing to repair (``runs/042-clock-input.rst``). ``make compare-releases`` builds 3.0 from commit 3f518e8 to its SHA-256 (``143cc72ec817...``) and finds the placement, clock tree and routing files equal byte for byte, the outline, pins, macros and grid equal, one cell added and none removed, moved or resized.
- Pin load. ``rx_fclk`` shows 4.2, 4.3 and 4.5 fF in the slow, typical and fast models, within 0.08 fF of every lane (3.0: 126.0, 127.1 and 129.3 fF). ``make check-views`` fails a difference over 1 fF, and ``make check-views-fails`` shows it failing.
- AFE drivers. ``make check-routed`` times the lanes under the constraints' driver, ``sg13g2_buf_1`` and ``sg13g2_buf_16``, on the clock and the lanes together, at both corners for both parts. Every lane keeps its 0.2 ns, the lanes lie within 3 ps of one another, and the margins move by at most 7.0 ps across the range (the check allows 10). On 3.0's layout the same check fails: with ``sg13g2_buf_1`` the least hold margin falls from 0.641 to 0.082 ns. ``make check-routed-fails`` shows it failing with 126 fF added at the port.
- Timing views. The model-against-flat difference on ``rx_fclk``'s insertion and the AFE lanes, up to 17 ps in 3.0, is traced to the port's load: the model states the pin as a lumped 126 fF that the constraints' driving cell charges whole, while in flat timing the wire's resistance shields most of it, 14 to 16 ps of the driver's delay at the three corners. On 3.1 the pin shows 4.2 fF, the lanes agree to the picosecond and ``rx_fclk``'s insertion within 1 ps. Shift-mode models are new, at the slow and fast corners, and ``make check-views`` compares them with flat shift timing: every figure within 9 ps at both corners, the three test clocks' insertion within 7 ps. On 3.1 the comparison had to count a budget on a clock's falling edge from that edge's arrival, and the registers behind an inverter from the model's paths of the pin's fall, since the input buffer passes a rise and a fall with different delays.
- Figures. Every 3.0 target holds on the one layout for both parts: setup +0.282 ns at 135 MHz and +0.882 ns at 115 MHz, hold +0.072 ns in function and +0.105 ns in shift, ``clk_core`` insertion 1.478 ns and skew 0.515 ns, read clock offsets +0.144 to +0.269 ns, IR drop 0.12% and 0.10%, power 25.69 and 21.87 mW, spare reach 234.2 and 39.3 um, the shortest acting ``rx_rst_n`` pulse 0.384 and 0.160 ns, no shift-only delay cell on a functional reset path, coverage and mutants, equivalence and the eight scan chains.
- Function. ``rtl/`` and ``tb/`` equal 3.0's, and ``make final-equivalence`` proves the final netlist equal to the RTL.

Not run, or not shown, at 3.1: the kit's extra DRC rules and its density rules, as at every release; a timing model per part; the typical corner in shift mode; the reset inputs in the shift comparison, whose bounds the model leaves out. Still weak, as in 3.0: ``clk_core``'s skew is 0.515 ns of the 0.6 ns allowed, the largest read clock offset +0.269 ns of 0.3 ns, and the read address registers of banks 6 and 7 sit in channel A, so their wires go round the wall of macros through the corridor.

Release 3.0
-----------

Release 3.0 is a derivative for a narrower slot in the chip's next floorplan: the released 2.0 function, for both speed grades, laid out again from synthesis in an L at most 1,600 um wide with the same area, ports and targets. It was built and released at commit 3f518e8 by the release run 041 (``runs/041-release.rst``).

- Outline. 1,599.36 x 1,950.48 um, the area frozen at RTL freeze within 0.011%, with the notch a quarter of the box at the lower left (specification, section Narrow floorplan (release 3.0)). The locked die-area goal of both parts is a range of 0.15% either way around 3,119,861 um2 from this release, so that an outline of another shape can snap to sites and rows.
- Macros. Four two-port macros no longer fit one row of the top arm, so the eight banks stand in three rows from the top arm's left edge: rows A and B of three face channel A (101.5 um), and row C of two sits back to back under row B with its pins facing the lower strip. A corridor of 80.27 um between the second and third columns brings channel A's wires down to the bay, row C's empty third place, since the wall of rows B and C can be crossed by no signal layer. The single-port macro stays in the right arm's lower right. No macro is turned by 90 degrees.
- Pins. Every port keeps its edge, its order along it, its layer and shape; the coordinates follow the outline (integration notes, section Outline and pins). ``make compare-releases`` builds release 2.0 from commit edaf0e4 against its SHA-256 and holds 3.0 to it there, and lists the outline, the pin places, the macro places and the grid as changed by design.
- Function. ``rtl/`` and ``tb/`` equal 2.0's. No RTL changed, and ``make final-equivalence`` proves the final netlist equal to the RTL.
- Review. One reviewer worked cases N1 to N5 through the floorplan before layout (``doc/design_review.rst``). The tracker stands up the right column so that its delay register stays within the 1,600 um that the bank address buses allow; spare reach is measured round the macros; the clock tree stage holds each macro's read registers at or after its clock, and ``make check-routed`` fails an offset outside 0 to 0.3 ns; the corridor is at least 80 um.
- Layout. Runs 035 to 039 closed it (``runs/035-narrow-first.rst``, ``runs/036-narrow-closure.rst``): the corridor and its placement blockage, the spare groups by the channel their pins face, a delay buffer ahead of a read gate where a read path needs it, and the library's slew limit stated for the design after a reset net round the wall broke it (run 035). Run 040 recorded the figures on the release scripts, which rebuild run 039's layout byte for byte (``runs/040-record.rst``).
- Path classes at 7.407 ns, slow corner: SRAM read +0.282 ns (2.0: +0.190), ``u_csr.lat`` to the tracker's product +0.642 ns (+0.529), the sequencer's multiply +0.736 ns (+0.556), the AFE lanes 0.838 / 0.641 ns beyond the 0.2 ns (0.887 / 0.617), the rotation +2.430 ns and the bank address +0.840 ns (``signoff/reports/path_classes-040.txt``).
- Power. 25.66 mW at 135 MHz and 21.84 mW at 115 MHz on the workload, against 25.93 and 22.07 mW for 2.0; IR drop 0.12% and 0.10%.
- Views. The abstract LEF describes the new L; Liberty at each corner, SPEF, netlist and the SDC of both parts were written from the new layout. The integration notes give the pin coordinates, the per-lane margins of both parts at both corners and the changes against 2.0, Liberty included.

Not run, or not shown, at 3.0: the kit's extra DRC rules and its density rules, as at every release; a comparison of the timing models with flat timing in shift mode; a timing model per part; a fixed root buffer for ``rx_fclk``, whose pin capacitance rose to 126 fF on the new layout. The placement report's wire is the half-perimeter of each net's pins, which does not see the detours round the wall of macros.

Release 2.0
-----------

Release 2.0 is the 135 MHz speed grade, for a faster part of the transceiver that runs the line at 135 MS/s. The released 1.4 function is laid out again and closed with ``clk_core`` and ``rx_fclk`` at 7.407 ns, in the same outline and pins, with every other target held, and the same layout is signed off for the 115 MHz part too, so one set of masks serves both.

- Function. ``rtl/`` is the 1.4 function (the RTL of 1.3 with ``eco/restart_bit.patch`` of commit ee9616c applied, byte for byte), and ``tb/`` the 1.4 bench, equal to the locked one; the ``rx_rst_n`` pulse bench took its patch too, and ``eco/`` holds no patch. Nothing seen at the ports or registers changed, and no RTL was changed for timing: throughput, pass length and loop latency stay at 100, 1,087 to 1,088 and 10 cycles (the bench halves the difference of two START-to-TRACK times, each with an APB crossing of its own length, and reads 1,087 cycles at 7.407 ns; the correlator's own ``in_pass`` register shows passes of 1,088 cycles at both periods).
- Constraints. One functional SDC serves both parts. It reads the period from ``CORE_PERIOD``, which the flow sets to 7.407 ns and each part's sign-off configuration sets in its modes, and computes the AFE window (maximum input delay 2.604 ns at 135 MHz, 3.248 ns at 115 MHz), the duty-cycle uncertainty on the half-cycle transfers, the half-period bounds and the crossings' bounds (specification, section Speed grades). ``signoff/dalry_eca_135.toml`` includes the locked 135 MHz limits and ``signoff/dalry_eca.toml`` the 115 MHz ones; both share ``signoff/dalry_eca.common.toml``. A review of the two-part constraints and the path budgets found nine cases (``doc/design_review.rst``, T1 to T9). One of them, T1, changed the constraints: the duty-cycle term had also been on the hold uncertainty of the half-cycle capture pins, where it reached same-edge checks and made the 115 MHz part's hold 16 ps worse than the 135 MHz part's on one layout (run 028); it is now on setup alone.
- Layout. Synthesis at 7.407 ns and the 1.4 flow, floorplan, grid and spare-cell plan, unchanged but for one fault that the new period brought out in the clock tree step (``runs/027-layout-135.rst``) and the AFE lanes' input buffers, now fixed above their pins (``runs/029-record.rst``). No macro or region moved: no path class was limited by placement. The outline, pins, pin order, macros and power grid equal 1.4's (``make compare-releases``, which builds 1.4 from commit ee9616c and checks its final DEF's hash), and the abstract LEF equals 1.4's as ``make check-abstract`` compares it. The spare-cell procedure placed 31 groups of the 1.3 kinds where 1.3 had 30: the step that adds a group wherever logic is still more than 240 um from every group found four such gaps instead of three on this placement.
- Path classes at 7.407 ns, slow corner (specification, section Timing budgets at 135 MHz; ``make path-classes``, ``signoff/reports/path_classes-034.txt``):

  .. list-table::
     :header-rows: 1

     * - Class
       - 1.4 layout at 7.407 ns
       - Fix
       - 2.0 slack
     * - SRAM read to its DOUT register
       - -0.058 ns
       - every read register at its macro's DOUT pins, driven by the pin alone (in 1.4 a repair buffer drove 99 fF between them); the floorplan check now holds the routed layout to it
       - +0.190 ns
     * - ``u_csr.lat`` to ``u_drift_tracker.product``
       - -0.076 ns
       - synthesis maps for 7.407 ns, from the constraints' period, and repair sizes the rest
       - +0.529 ns
     * - ``u_sequencer.multiplier`` to ``u_sequencer.product``
       - -0.066 ns
       - the same
       - +0.556 ns
     * - AFE lanes, beyond the 0.2 ns
       - 0.907 ns setup (the window does not move with the period)
       - none for timing; each lane's input buffer is fixed above its pin, so that the six lanes match within 1 ps (the placer had spread them over 10 ps, run 029), and ``make check-routed`` fails over 5 ps
       - 0.887 ns setup, 0.617 ns hold, lanes within 1 ps

  Each timing class closed on the first attempt, with no RTL change and no macro or region moved; the lanes' matching took a second placement. No useful skew is used, and the ``clk_core`` skew of 0.423 ns counts the SRAM clock pins. The spare cells' timing budget (specification, section Reach) is restated for 135 MHz: a metal-only fix can no longer enter the 121 ``clk_core`` pins with less than 0.6 ns of slack, the 96 SRAM read registers among them.
- Power. 25.93 mW at 135 MHz on the workload, against 38.2 mW; 22.07 mW for the same layout at 115 MHz, beside 1.4's 22.28 mW (``signoff/reports/power-135-034.txt``, ``power-115-034.txt``).
- The shortest ``rx_rst_n`` pulse that acts, measured again on the 2.0 layout: 0.47 ns (slow), 0.19 ns (fast), within the 1 ns that the specification guarantees, for both parts.

Not run, or not shown, at 2.0: the kit's extra DRC rules and its density rules, as at every release; a comparison of the timing models with flat timing in shift mode; a timing model per part (the models are written under the 135 MHz part's constraints and serve both parts; written under the 115 MHz part's, a model differed only in ``rx_fclk``'s minimum period, and the SDC of both parts is handed off); a rule that holds the read registers' clock at or after their macro's (sign-off's setup check judges that path, and the budget has 0.03 ns to spare). The ``rx_rst_n`` pulse bench and the gate-level bench run at the bench's own timing, not with layout delays.

Release 1.4
-----------

Release 1.4 is the first metal-only change of the block, built at commit ee9616c, where the files named below stay. Software needed to tell a restart of the receive FIFO after an ``rx_rst_n`` reset from a slip of the running FIFO, which SLIP reports alike, and to know whether a block can tell them apart.

- What changed. EVENTS bit 6, RESTART (write-one-to-clear), sets with SLIP at the edge after the read side's restart that follows an ``rx_rst_n`` reset, and never for a slip while the FIFO runs; ``core_rst_n`` clears it and ``apb_rst_n`` leaves it. ID reads 0xECA1_0002. The RTL change is ``eco/restart_bit.patch``, and the bench's ``eco/restart_bench.patch`` (both applied to copies by make): it changes the ID value and the EVENTS masks that must include bit 6, and adds tests of ``rx_rst_n`` alone in mid-traffic, both resets at their minimum lengths from random states, a slip of the running FIFO under clock offset, the clearing write against a restart in every cycle around it, ``core_rst_n`` and ``apb_rst_n`` on RESTART, the ID, and RESTART after every pulse of ``make rx-reset-pulses-eco``. ``make restart-bench-fails`` shows the patched bench failing on the RTL of 1.3. ``rtl/`` and the flow scripts of 1.3 are unchanged.
- How. ``make signoff`` rebuilds the 1.3 layout, holds it to run 024's SHA-256 (``make base-check``), and runs ``flow/metal_eco.tcl`` with the map ``eco/restart_map.tcl``. The netlist comparison of the patched RTL's synthesis with 1.3's gives six changed points, and the map covers exactly those: 15 spares wired in (two flops, five inverters, six NAND2, a mux and an O21AI), a freed tie as the new 0 of ID bit 0, and 47 nets routed again, 15 of them new. The specification's section The first change: release 1.4 gives each spare with its group, new name and connections. The two flops take a leaf of the core reset tree and go into scan chains 5 and 6 by metal.
- Spares used and left: ``fifo`` lent its mux, ``portin`` its O21AI, ``grid12`` and ``grid15`` a flop each, and ``apb``, ``gap01``, ``gap02``, ``grid12``, ``grid13``, ``grid15`` and ``portin`` inverters and NAND2, never more than one of a double from a group. 465 spares are left, and every logic cell still has every kind within 237.8 um (``make spare-reach``, with the per-kind rule for used groups).
- Base layers and masks. No cell was added, removed, moved or resized (``make compare-eco``; sign-off's frozen check against the rebuilt 1.3 layout with the base layers, pins, pin order, outline and clock tree held). The per-layer XOR of the two GDS (``make gds-xor``) finds 35 to 149 differing shapes on each of Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, and none on Metal1 or below or on the top masks, which are held. Metal4 and Metal5 are not held: the touched nets had wire on them, and the router routes a touched net again whole. The abstract LEF equals 1.3's as ``make check-abstract`` compares it. The port timing models moved by at most 9.3 ps at the slow corner, and ``test_mode``'s pin capacitance by 1.0 fF (integration notes, section Changes in release 1.4).
- Timing of the new paths (``make eco-paths``): setup slack at least 2.591 ns at the slow corner and hold slack at least 0.381 ns at the fast corner, on every path through a rewired pin; no slew or hold repair was needed, so no spare buffer is used.
- Proof. ``make final-equivalence`` proves the final netlist equivalent to the patched RTL with the unused spares set apart. Sign-off's equiv check compares it with the patched RTL's synthesis, and its rtl and gatesim checks run the patched bench on it. The scan shift simulation passes on the new chains.

Not run, or not shown, at 1.4: a restart's exact edge from the ports, which the bench can only bracket between register reads (it checks that RESTART equals SLIP in every read and follows STATUS.FIFO_RUN); the kit's extra DRC rules and its density rules, as at every release; a comparison of the timing models with flat timing in shift mode. Two other draws of mutants than sign-off's, run while writing the bench, reached the bars with one seed and missed the overall bar with another (76.7%) on survivors in logic unchanged since 1.3.

Release 1.3
-----------

Release 1.3 is a base-layer release: a block gets one before it is frozen for metal-only changes, so that the next fix after the chip's base layers are made needs new masks for metal alone. It changes no function.

- ``rtl/`` holds the released function. The two patches of release 1.2 are applied to it and retired, and ``eco/`` holds no patch. The final netlist is proved equal to ``rtl/`` by the equivalence checker with the spare cells set apart (``make final-equivalence``), and by sign-off's equiv and rtl checks with them in.
- Spare cells (specification, section Spare cells). Every group holds two inverters, a buffer, two NAND2, a NOR2, an AND2, an OR2, an O21AI, an A21OI, an A22OI, an XNOR2, a two-input mux, two scan flops with asynchronous reset of the kind the block uses and a clock gate, chosen for the fixes a metal-only change of this block would make (a gated or added condition, an inverted term, a held or delayed bit, a changed reset value) and weighted by the functions that synthesis used most. A group goes beside each set of registers that the ports or macros meet (the capture flops, the FIFO, the APB registers, the ``ec_ref`` and input port registers, each column of bank registers in the channel and the single-port macro's registers), then on a checkerboard grid of 230 um pitch, then wherever logic is still more than 240 um away. The 30 groups hold 480 spares, 1.8% of the 26,839 logic cells, and 990 cells with their ties and tie-highs; they are fixed, named ``spare_*``, dont_touch but for the flops, tied low through a tie cell each, with open outputs. The 60 spare flops hang on the ``clk_core`` tree, which keeps them clocked registers for the timer and costs 0.29 mW of clock-pin power on the workload; their leakage and that of the other spares is 0.13 uW. Every logic cell has a full group within 237.8 um, against the 250 um in which a spare stage fits half the setup margin, and every group is within 53.0 um of a clock-tree buffer or gate, against 150 um (``make spare-reach``, which fails on four spoiled layouts in ``make spare-reach-fails``).
- Reset ports in scan shift. In test mode each reset port reaches the reset pins of registers on every tree that it clears. The shift constraints now give each reset port an input delay for each of those trees and check it in full at that tree's registers, where 1.2 timed ``rx_rst_n`` against the ``rx_fclk`` tree alone, so that the catch's removal check on ``clk_core`` missed by 0.84 ns and the ECO put four delay cells on a functional reset branch. The catch's removal slack is now 0.62 ns (slow) with no delay cell on the branch, the catch falls 0.18 ns before the FIFO's write side at the slow corner, and ``make hold-cells`` finds no delay cell that only shift's removal check asks for; on the 1.2 layout under its own constraints it fails on those four (``signoff/reports/hold_cells-022.txt``). The integration notes (section Test) give each reset port's window at the pins.
- The six rising-edge capture registers share one leaf of the ``rx_fclk`` tree, so the AFE lanes stay within 5 ps of one another.
- Layout against 1.2 (``make compare-releases``, which builds 1.2 from commit 732e048 and checks its hash): the outline, the 154 pins in their order, the nine macros and the power grid are unchanged. Of 32,930 cells of 1.2, 78 kept their place (the macros and 44 diodes among them); 4,077 of 4,098 registers moved, by 200 um at the median and 1,204 um at most. The abstract LEF equals 1.2's but for the pins' antenna figures, which follow the wires inside (``make check-abstract``).

The ECO path stays for the next change: patches in ``eco/`` on a copy of ``rtl/``, the netlist difference, the functional ECO stages and the layout comparison, with the release run's layout as the base (``eco/base.sha256``, ``make base-check``), which is 2.0's from release 2.0.

Not run, at any release: the kit's extra DRC rules and its density rules (``extra_rules = false`` says so for every run); an antenna deck stricter than the kit's; timing of a scan capture cycle, which is no mode of this block (capture must pulse one clock domain at a time, integration notes, section Test); a comparison of the timing models with flat timing in shift mode; a metal-only change on the spare cells, which is a job of its own. Not shown by any test: the 1 ns floor of ``rx_rst_n`` in simulation, which has no delays in the cells (it rests on ``make reset-pulse``), and metastability of the synchronizers.

Known weaknesses that stay: three mutants survive the bench with no port-visible effect within the specification (``doc/design_review.rst``), and a fourth, drawn with another seed, in the tracker's slope buffer is reached by no bench run, though the tracker's unit test catches it; the single-port SRAM is counted 0.11 mW low by sign-off's power analysis; the scan shift simulation runs without delays, and shift hold is left to sign-off timing; the spare cells' reach is measured between cell and group centres, and no metal-only change has yet used them.

The commits that build each release, and those that carry its README and run records, are listed in section Building an earlier release.

Release 1.2
-----------

Release 1.2 changed the RTL in two places, each kept as a patch in ``eco/`` on the frozen RTL of 1.1, and was built as a functional ECO on the routed layout of 1.1. Release 1.3 applied both patches to ``rtl/``.

- ``rx_rst_n`` reached the core side only through a two-register synchronizer, so a pulse shorter than a core period between two ``clk_core`` edges could clear the FIFO's write pointer unseen by the read side and give a jump in the sample stream with no slip. A second reset synchronizer on ``clk_core`` now catches the pulse and holds it for two core edges after it ends. Every pulse from 1 ns clears both sides and is reported as one slip, and 40 ns stays the specified length of a full reset (plan, section Resets; review case E1). ``make rx-reset-pulses`` drives 1,408 pulses of 1 to 100 ns in mid-traffic at random phases against both clocks and in each write slot of the FIFO, and the RTL of 1.1 fails it with unreported jumps (``make rx-reset-pulses-fails``). ``make reset-pulse`` measures the shortest pulse that the layout's reset pins are guaranteed to see: 0.53 ns at the slow corner.
- When a software DELAY write and an ALIGN meet at one core edge, the software value is loaded, as the RTL already did; the interface now says so, with the writers' order and what ALIGN still does (``make tracker-align-write``).
- The SRAM banks' write port selects a write by ``A_MEN`` alone, with ``A_WEN`` held high outside scan shift, as the read port already did. Sign-off's power analysis weighs a macro's enables as independent, so it now counts the writes at their real rate, and its 21.21 mW is the block's real figure but for the single-port SRAM, which it still counts 0.11 mW low. The function is unchanged in the kit's model of the macro (``make sram-wrapper`` runs both wirings in lockstep), and the plan's section Power gives the Liberty's ``when`` states. That wiring costs 0.43 mW in the write ports' idle cycles by the Liberty, as ``B_REN`` held high has cost the read ports 0.25 mW since 1.1.

The ECO: ``make eco-diff`` synthesizes the patched RTL with the same script and finds the points whose function changed by an equivalence check of the two synthesis netlists with registers paired by name (the eight ``A_WEN`` pins, the D input of ``u_rx_reset_core``'s first stage and two new registers). ``make functional-eco`` copies their fan-in cones into the routed 1.1 database, places the five new cells on free sites beside their connections with every other cell fixed, stitches the two new registers into scan chain 4, sweeps the buffer that was left driving nothing, repairs slew, fanout and hold on the touched nets only, and routes the touched nets incrementally. It added 22 cells (five for the change, 13 buffers and four delay cells from repair), removed one and moved none, and 46 nets were routed again. The outline, pins, macros, power grid and clock-tree cells are unchanged (``make compare-layouts``, and sign-off's frozen check against the 1.1 layout), and the abstract LEF is byte-equal to 1.1's (``make check-abstract``). The integration notes list what changed for the chip.

At commit 732e048, ``make signoff`` built release 1.2 from the flow of 1.1 on the RTL of 1.1, held that base to run 019's SHA-256, and ran the ECO, the views, sign-off with ``signoff/dalry_eca_eco.toml`` and the own checks.

Release 1.1
-----------

Release 1.1 lowers the workload power from 47.72 to 18.45 mW. The plan's section Power splits both releases' power by line and unit, and each change below names the line it acts on.

- The history banks are read only where a word of the window changes: one bank per cycle while the delay holds, the banks whose address changes on a delay step or a DELAY write. SRAM reads went from 18.01 to 2.51 mW. The interface states the outcomes where a read meets a write and where a delay step meets a history wrap, and ``make history-reads`` tests them on the unit.
- Clock gating throughout: 152 gates against 56, and 3,498 of the 4,096 registers behind them against 1,230. The tracker's slope line became a buffer written at a pointer, and each decimator stage loads only in its own phase. Register clock pins went from 11.37 to 3.92 mW, the other register power from 6.75 to 4.66 mW, the clock trees from 6.00 to 3.50 mW and other logic from 5.15 to 3.42 mW. The plan lists what stays on a feedback mux and why, among them the receive FIFO's entries, whose gates would move every AFE lane's window.
- The ``ec_ref`` output registers are fixed beside their pins, and a fixed root buffer beside the ``clk_core`` pin starts that clock's tree, so the port drives 17 to 19 fF. Neither changes the power measurably; the plan's Placement by unit gives the wire figures, and why the bank read-address registers and the receive decimator are left where the placer puts them.
- The loop latency stays at 10 cycles and the rotation at one register-to-register cycle. Hold cells grew from 456 to 741, mostly at the SRAM pins, because the banks' address and data registers now sit behind gates.

Release 1.0
-----------

Release 1.0 is the first signed-off layout of the block at 115 MHz: the RTL frozen at run 005, the wide L of 2,280.00 x 1,368.36 um from 52% starting utilization, the eight two-port SRAMs in two rows facing one channel across the top arm, and the single-port SRAM in the right arm. The release run 014 at commit 3d55060 gave SIGNOFF PASS in both modes, and every own check passed (``runs/014-release.rst``).

Building an earlier release
---------------------------

Every release is built from its commit in a checkout of its own: ``git worktree add ../dalry-eca-2.0 edaf0e4``, a ``build`` link in that checkout to a folder of its own under ``/var/cache``, and ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` there. Its layout repeats byte for byte at six threads.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit to build
     - Release run
     - Commit with its README and records
     - Last stage of its layout
   * - 3.5
     - dc8c5e3
     - 054
     - the commits after it (the README, release notes, integration notes and run 054's record)
     - ``make fill`` (``build/dalry_eca/final.gds``, on ``eco.def`` SHA-256 ``d943426d8da3...``)
   * - 3.4
     - 8d15775
     - 053
     - the commits after it (the README, release notes, integration notes and run 053's record)
     - ``make fill`` (``build/dalry_eca/final.gds``, on ``eco.def`` SHA-256 ``d943426d8da3...``)
   * - 3.3
     - a10c6ed
     - 050
     - the two commits after it (the report scripts' fixes, then the README, release notes and run 050's record)
     - ``make fill`` (``build/dalry_eca/final.gds``, on ``eco.def`` SHA-256 ``2bd2d92f20d0...``)
   * - 3.2
     - 7e4cb6a
     - 046
     - bded06c
     - ``make fill`` (``build/dalry_eca/final.gds``, on ``eco.def`` SHA-256 ``32f9eb9afb5e...``)
   * - 3.1
     - aaa3874
     - 044
     - c825535
     - ``make eco`` (``build/dalry_eca/eco.def``, SHA-256 ``32f9eb9afb5e...``)
   * - 3.0
     - 3f518e8
     - 041
     - 02f128c
     - ``make eco`` (``build/dalry_eca/eco.def``, SHA-256 ``143cc72ec817...``)
   * - 2.0
     - edaf0e4
     - 034
     - eb8ec7a
     - ``make eco`` (``build/dalry_eca/eco.def``, SHA-256 ``465776a69259...``)
   * - 1.4
     - ee9616c
     - 026
     - 2ab2aad
     - ``make metal-eco`` (``build/dalry_eca/metal_eco/final.def``, SHA-256 ``75abd702aaf0...``)
   * - 1.3
     - 295ceaf
     - 024
     - 6766833
     - ``make eco``
   * - 1.2
     - 732e048
     - 022
     - 732e048 (layout of commit 57a660e)
     - ``make functional-eco``
   * - 1.1
     - 20925bf
     - 019
     - 20925bf (layout of commit 0950f37)
     - ``make eco``
   * - 1.0
     - 16a4061
     - 014
     - 16a4061 (layout of commit 3d55060)
     - ``make eco``

``make compare-releases`` builds the release before the current one this way by itself, in a checkout under ``build/release-NAME``, and fails unless its final DEF has the SHA-256 kept in ``eco/release-NAME.sha256``.
