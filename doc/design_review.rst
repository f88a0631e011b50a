Dalry-ECA design review
=======================

The plan was reviewed before design work by reviewers who had only the statement of work and the plan, each working concrete cases through it. A second reading of the plan and the statement of work added cases S1 to S3, and the power work of release 1.1 added cases P1 to P4, worked through the changed plan in the same way. Release 1.2 added E1, the weakness of ``rx_rst_n`` that 1.1 listed, and cases E2 to E8 from a review of the changed plan in which only the statement of work and the plan were read. Release 1.3 added cases B1 to B8 from a review of the same kind of its plan changes, the spare cells and the reset ports' timing in shift, release 1.4 cases M1 to M12 from a review of its changes, EVENTS.RESTART and the first metal-only change, by one reviewer who read only the specification and the interface, and release 2.0 cases T1 to T9 from a review of its two-part constraints and path budgets by one reviewer who read only the statement of work, the architecture plan, the specification, the constraints and the locked limits of both parts. Release 3.0 added cases N1 to N5 from a review of the narrow floorplan before its layout, by one reviewer who read only the statement of work, the architecture plan and the specification. Release 3.1 added cases F1 to F5 from a review of the forwarded clock's input buffer before its layout was released, by one reviewer who read only the statement of work, the architecture plan and the specification, and who timed the new layout. Release 3.2 added cases G1 to G6 from a review of the specification's section on fill beside the statement of work, by one reviewer who checked it against the kit's decks, ran the kit's density deck on the first filled GDS and extracted the layout with and without fill. The table keeps each failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes below about lag 16 read three-level data one lap old, so the near-end echo at lags 3 to 10 is missed.
     - serious
     - The window and its preload take the newest 16 values from the packing register and the last written word.
     - ``test=lags``: echoes at coarse lags 0, 3, 7, 8, 9, 15 and 16 each acquire their lag
   * - R2
     - Sweep lags exceed the usable history; ALIGN can wrap to a small delay; clamp and re-acquire can loop forever; a software write of 0 collides on a bank.
     - serious
     - One clamp to ``[D_MIN, D_MAX] = [4.0, 4091.99]`` at the delay register's input for every writer; ALIGN's saturating 13-bit sum; searchable lags with 16 samples of drift margin; a winner outside them sets LAG_RANGE and returns to IDLE; tries are counted and limited.
     - ``test=range``: both ends of the searchable range, one lag outside, software writes of 0 and 4,095 clamped, delay at both bounds and across the history wrap
   * - R3
     - An inverted echo drives the loop away until it clamps.
     - serious
     - ALIGN latches the sign of the winning correlation and the tracker negates its product for a negative one; CTRL.POL_OVR overrides.
     - ``test=inverted``: an inverted echo acquires and tracks a delay ramp
   * - R4
     - ``ec_ref_valid`` follows the state, so the first samples after ALIGN come from the old delay.
     - moderate
     - A valid bit travels with the data from the bank address stage; tracker updates use only errors whose reference was valid.
     - every run compares each ``ec_ref`` sample with the model, the first one after ALIGN included; ``test=range`` and ``test=registers`` add software DELAY writes in TRACK
   * - R5
     - A slip or ``rx_rst_n`` alone forces re-acquisition while tracking.
     - moderate
     - A slip in TRACK only counts; in SWEEP it restarts the sweep (FILL uses no receive sample, so there it only counts as well).
     - ``test=slips``: ``rx_rst_n`` pulsed in TRACK at eight phases with ``ec_ref_valid`` held high, and a slip during SWEEP restarting the sweep; ``test=drift`` runs with a drifting ``rx_fclk``
   * - R6
     - The FIFO pointer synchronizers see the other side's reset late and capture a mixed pointer.
     - moderate
     - The write side takes ``core_rst_n`` through ``reset_sync``, asserted asynchronously. The read side takes ``rx_rst_n`` as a synchronous clear, and the write pointer has a three-stage synchronizer, so the clear always comes first (see S1).
     - ``test=slips``: ``rx_rst_n`` and ``core_rst_n`` at 16 phase positions across both clocks' periods, each sweep afterwards matching the model exactly
   * - R7
     - One test clock on three ports fails the port-register rule in shift.
     - moderate
     - Three 40 ns clocks, one per clock port, with one waveform and timed together.
     - sign-off early run in mode shift on the placed layout
   * - R8
     - At 52% the outline can be smaller than the macro arrangement needs.
     - moderate
     - The single-port macro moves to the right arm; the arrangement changes, never the utilization.
     - the placement run reports the channel width and the strip heights
   * - R9
     - A full pass at -8,192 overflows the 22-bit accumulator; the quality sum needs 32 bits.
     - minor
     - The decimators saturate to ±8,191; QSUM is 32 bits and saturates.
     - ``test=fullscale``: whole passes at +8,191 and -8,191 give the model's peak, and a full sweep's QSUM uses bit 31
   * - R10
     - Test ports had no functional-mode budget.
     - minor
     - Half a ``clk_core`` period in func, 10 ns in shift.
     - sign-off early run in mode func
   * - S1
     - ``rx_rst_n`` alone falling just before a ``clk_core`` edge clears core-side FIFO registers asynchronously while the decimator and sequencer run, so a mixed value can reach them.
     - serious
     - The core side takes ``rx_rst_n`` through ``sync_2ff`` as a synchronous clear that also masks the distance check; the write pointer's synchronizer has three stages.
     - ``test=slips``: ``rx_rst_n`` 20 ps, 200 ps and 1 ns before a ``clk_core`` edge during SWEEP gives one slip and a restarted sweep that matches the model
   * - S2
     - A sweep that misses the echo (``tx_valid`` low over the right pass) enters TRACK on a noise peak.
     - serious
     - ALIGN accepts a peak only if it is non-zero and ``PEAK * QUAL >= QSUM``; otherwise NO_PEAK is set and the sweep repeats within the try limit.
     - ``test=nopeak``: the echo's pass silenced by ``tx_valid``; the peak is rejected, NO_PEAK is set and the repeated sweep finds the echo
   * - S3
     - ``apb_rst_n`` falling while the core takes a write clears the held address and data, so a wrong value can land in another register.
     - serious
     - The APB side holds address, data and direction in registers without reset, loaded only when a request starts; only the request level is reset.
     - ``test=resets``: ``apb_rst_n`` in 2.5 ns steps across a write; the target register holds the old or the new value and every other register is unchanged
   * - P1
     - A bank that is not read keeps its old word in the DOUT register; if a write had replaced that word in the macro meanwhile, the window would use a stale sample.
     - serious
     - A bank's word of the window changes only when its address does, and the clamp keeps every window sample from being overwritten while it is in the window (specification, Window and clamp), so a held word is always current. The interface states it.
     - ``make history-reads``: DOUT and tap data against a model of the window at every edge, over delays from D_MIN to D_MAX, with no read and write on one address; a spoiled copy that loads DOUT from an unread bank fails
   * - P2
     - A delay step at the moment the window crosses a bank's address 511 to 0 reads the wrong banks.
     - moderate
     - The read enable compares 9-bit addresses, so it follows the wrap like any other step; the interface states the outcome.
     - ``make history-reads``: steps of 1, 2, 3, 7, 8 and 9 samples both ways at 13 window positions across the wrap
   * - P3
     - Clock gates on the receive FIFO's entries join the ``rx_fclk`` tree and move the capture registers' clock, and with it every lane's window.
     - moderate
     - The entries stay on the free-running ``rx_fclk``; the ``rx_fclk`` tree has no gate.
     - runs 016 and 017: lanes spread by 118 ps with the gates, within 5 ps without
   * - P4
     - The tracker's slope buffer pairs errors with other slopes than the 31-stage line did after a LOOP.LAT change.
     - minor
     - Each slope is written at ``LAT`` ahead and at 31 ahead, with the later write winning, which pairs exactly as the line did, also across a change; the interface asks for HOLD during such a change as before.
     - ``make tracker-unit``: the tracker against a model of the 31-stage line at every edge, with 1,713 ``LAT`` changes while errors are valid, valid errors against invalid slopes, HOLD, ALIGN and software writes; ``make tracker-unit-fails`` shows it failing on three spoiled copies
   * - E1
     - An ``rx_rst_n`` pulse shorter than a core period that falls between two ``clk_core`` edges clears the FIFO write pointer, but the core side's ``sync_2ff`` never samples it low. The read side keeps its pointer while the write side starts again at entry 0, so the sample stream jumps and no slip is reported.
     - moderate
     - A second ``reset_sync`` on ``clk_core``, reset by the port, catches the pulse and holds it until two core edges after the rise, ahead of the ``sync_2ff``. Every pulse from 1 ns clears both sides and reports one slip (specification, Resets).
     - ``make rx-reset-pulses``: 1,408 pulses of 1 to 100 ns at random phases against both clocks and in each write slot of the FIFO, over 460 of them between two core edges, each with the read side cleared, one slip and no unreported jump; ``make rx-reset-pulses-fails`` shows the 1.1 RTL failing it with unreported jumps and missed slips
   * - E2
     - Holding ``A_WEN`` high is not free: the macro's Liberty charges 0.53 pJ for each edge at which ``A_MEN`` is low and ``A_WEN`` high, which a bank's write port sees in seven cycles of eight, 0.43 mW for the eight banks. The same holds for ``B_REN`` (0.31 pJ, 0.25 mW). The plan stated neither the wiring nor ``A_REN``.
     - moderate
     - The plan states the wiring (``A_REN`` held low) and both costs. They are the price of a sign-off figure that counts each access at its real rate, which is what 1.2 asks for.
     - sign-off's power check on the release layout; ``make sram-wrapper``: the kit's model wired both ways in lockstep
   * - E3
     - A software DELAY write and an ALIGN in one cycle: the interface gave the software value while the plan still loaded ``S``, and the stated reason held only for a write that lands on ALIGN's edge.
     - moderate
     - The plan's Lag check, Drift tracker and Reference valid follow the interface. The interface gives the fixed writer order and how software makes its own delay stand.
     - ``make tracker-align-write``: writes at ALIGN's edge, one edge before and one after, 100 runs each; ``make tracker-align-write-fails`` shows a copy that gives ALIGN the priority failing
   * - E4
     - The read side's clear acts from the third or fourth core edge after the fall, not the second or third as the plan said, and a mixed pointer value captured at the fall reaches the third synchronizer stage at the third edge, so the margin is zero cycles.
     - minor
     - The plan gives the edges and requires that the clear gate every reader of the third stage directly, which the RTL does.
     - ``make rx-reset-pulses`` checks the clearing edges of every pulse; metastability is not simulated
   * - E5
     - For resets of 40 ns and longer the ports can show a difference from 1.1: the read side restarts up to two core cycles later, and when ``rx_rst_n`` rises shortly after ``core_rst_n`` a slip is reported where 1.1 reported none.
     - minor
     - The plan states the window in which either outcome can happen, and the integration notes list the change.
     - the locked bench's ``test=resets`` and ``test=slips`` pass on 1.2; the window's edges are not tested
   * - E6
     - The plan took the first sample after an ``rx_rst_n`` reset to be incomplete, since it called every capture register reset.
     - minor
     - The plan says that only the assembled-sample register is reset, which sample is taken first, and that the read side never reads it.
     - ``make rx-reset-pulses`` checks that nothing presented before the release reaches the read stream and which sample is written first
   * - E7
     - The 1 ns figure had no measured basis, and the kit's minimum pulse width grows with the reset pin's slew.
     - minor
     - The plan gives the measured slews, pulse narrowing and minimum pulse widths of every reset pin that ``rx_rst_n`` reaches.
     - ``make reset-pulse`` on the release layout at both corners
   * - E8
     - A software DELAY write and a tracker update in one cycle: the interface did not say whether the lost update still sets CLAMP, starts a re-acquisition or moves the integrator.
     - minor
     - The interface says the update is lost whole.
     - ``make tracker-unit``: software writes over updates with the integrator and the clamp event checked against the model
   * - B1
     - A fix that uses a spare takes an input off its tie and puts its output on a logic net, so the reach check, the equivalence script and the scan tracer would fail on every layout after the first metal-only change.
     - serious
     - A metal-only change renames each spare that it uses, and its tie, from ``spare_`` to ``eco_``, so every spare rule applies to the unused spares alone. From release 1.4, reach is judged kind by kind on the unused spares (specification, section Reach).
     - ``make spare-reach`` on the release layout; ``make spare-reach-fails`` (a lent kind, a vanished spare, a lent inverter that passes); the renaming in release 1.4
   * - B2
     - Building the spare groups changes the layout scripts, so the rebuilt base no longer matched run 019's hash and the 1.2 ECO could not start.
     - serious
     - The plan calls 1.3 a new base with a new freeze: ``rtl/`` holds the released function, ``eco/base.sha256`` holds the 1.3 release run's layout, and 1.0 to 1.2 are built from their own commits.
     - ``make base-check`` against the release run's hash; ``make compare-releases`` builds 1.2 from commit 732e048 and checks its hash
   * - B3
     - The 250 um reach covers one spare stage only: a qualifier built as NAND2 and inverter, a splice into a long net (87 ps more on a 979 um address wire) or a cell 20 um off the group's centre exceeds the 0.42 ns budget.
     - moderate
     - AND2 and OR2 join each group. The plan states that the budget holds to 265 um for any cell of the group, and which fixes (two stages, a splice into a long net, a weak driver) need more slack or the group's buffer.
     - ``make spare-reach`` (worst logic reach per unit) in the release run
   * - B4
     - A spare clock gate hung on a leaf adds a gate delay to its branch, which can break the 0.6 ns skew limit and the fast corner's hold margin.
     - moderate
     - The gate's ``CLK`` joins the net that feeds the nearest existing clock gate, so its branch has the depth of the block's other gated branches; sign-off checks hold after the change.
     - ``make spare-reach`` measures each group's distance to a clock gate or buffer; sign-off after the first metal-only change
   * - B5
     - Taking a spare flop's reset from the nearest register can pick a synchronizer register, whose ``RESET_B`` is the raw port.
     - moderate
     - The plan names the net: the domain's synchronized reset that its ``reset_sync`` drives, never a synchronizer register's own ``RESET_B``.
     - the procedure in the plan; not exercised until a metal-only change
   * - B6
     - Moving a spare flop to ``rx_fclk`` could load a capture leaf or an inverted leaf, or a leaf already at the fanout limit of 8; the clock reach was not judged per tree.
     - moderate
     - The plan asks for a rising-edge leaf with fewer than eight sinks, never the capture registers' leaves, and moves to ``rx_fclk`` or ``clk_apb`` only from the groups by the notch and in the right column.
     - sign-off's electrical and clocks checks after a change; ``make spare-reach`` names each group's nearest tree cell and its tree
   * - B7
     - Timing each reset port against the mean arrival of each tree leaves the tester's window at the pins unstated; a change at 1.0 ns after the clock meets ``rx_fclk``'s window but not the catch's.
     - moderate
     - The integration notes (section Test) give each reset port's window at the pins, the part of every tree's window that holds at both corners.
     - sign-off's shift timing at both corners in the release run
   * - B8
     - The plan's cost of the spare flops on the tree and its skew headroom came from estimates and run 022.
     - minor
     - The figures come from sign-off's power analysis and the own clock check of run 023, and the wire slope is 1.50 ps/um.
     - sign-off power and ``make check-routed`` in runs 023 and 024
   * - M1
     - The map's table gave the O21AI the plain EVENTS write decode. With that net on A1, a clearing write would keep RESTART and an unrelated write with data bit 6 set would clear it.
     - serious
     - The netlist uses the inverted write decode (the net that serves bits 0 to 5), so the logic was right and the table was wrong; the table now names the inverted decode and the pin order.
     - sign-off's equiv and rtl checks on the 1.4 netlist; ``test=restart`` clears RESTART by a write of 1 and keeps it through other writes
   * - M2
     - The comparison lists the events gate's enable as changed, and the map leaves it as in 1.3, which reads as a gap in the rule that the map covers every point.
     - serious
     - The map has a line for that point that leaves it unchanged with its reason (RESTART never sets without SLIP, which already opens the gate), and the plan says so. events[6] sits on a free-running leaf with a next value that holds whenever the gate is shut.
     - ``make metal-eco`` (the map covers all six points); sign-off's equiv and rtl checks; ``make final-equivalence``
   * - M3
     - Three NAND2 and an inverter on the read decode, the mapped-read term and the old read value cannot make the new read of bit 6 if the old value is only at hand in true polarity.
     - moderate
     - The old value's complement is in the netlist (the AOI output that fed the inverter ahead of the read register), and the last NAND2 takes it; the table names it.
     - sign-off's equiv check; ``test=restart`` and ``test=registers`` read EVENTS
   * - M4
     - The plan's section on clock gating called the FIFO's restart-pending flag the restart flag, which clashes with the new ``u_rx_fifo.restart``.
     - moderate
     - The older text now says restart-pending flag.
     - text only
   * - M5
     - The used flops are renamed ``eco_*`` while the RTL calls them ``u_rx_fifo.restart`` and ``u_csr.events[6]``, so equivalence steps that pair registers by name would need a map.
     - moderate
     - Neither final check pairs by name: sign-off's equiv takes renamed registers, and ``make final-equivalence`` runs its checker in a mode that frees the registers. The netlist comparison of the next change compares synthesis netlists, which keep the RTL names.
     - sign-off's equiv check and ``make final-equivalence`` on the 1.4 netlist
   * - M6
     - ``portin``'s O21AI is about 450 um from the register logic and drives its wire without the group's buffer, outside the reach budget.
     - minor
     - The plan states the exception: a new register-to-register path with several ns of slack, not a spare spliced into an existing path.
     - sign-off timing; the new paths' slack in the integration notes
   * - M7
     - The restart flop was said to go between two FIFO registers; a link to an ``rx_fclk`` register of the FIFO would cross trees without a lockup latch.
     - minor
     - The stitch takes only registers of the spare's own tree; the plan now names the two ``clk_core`` registers of the pointer synchronizer that it went between.
     - ``make scan-shift`` on the 1.4 netlist; sign-off timing in shift
   * - M8
     - A group of 403 um2 cannot fit in three rows 30 um long and 11 um high, so the reach from cell to spare is longer than the plan's 265 um.
     - minor
     - Measured on run 024, a group spans about 37 by 19 um, so its cells lie within about 280 um of the logic (0.45 ns by the plan's formula); the text says so.
     - ``make spare-reach``
   * - M9
     - Metal5 carries grid straps, yet ``make gds-xor`` lets Metal5 change, so a cut strap would pass it.
     - minor
     - ``make compare-eco`` compares the grid's special wiring shape by shape with 1.3's and fails on any difference; the plan says so.
     - ``make compare-eco``
   * - M10
     - The resets table and its derivation spoke of one slip only, and a start after ``core_rst_n`` was said to set neither bit, while a late ``rx_rst_n`` release sets both.
     - minor
     - Both places now say that the restart also sets RESTART, and the rule for a start after ``core_rst_n`` is stated with and without a pending ``rx_rst_n`` reset.
     - ``test=restart`` (both resets at their minimum lengths)
   * - M11
     - The interface called the integration notes the hand-off notes, and the plan gave a used spare and its tie one name.
     - minor
     - One title throughout; the tie is ``eco_<group>_<kind>_<n>_tie``.
     - text only
   * - M12
     - The reach budget rests on run 022's worst slack, while the change starts from 1.3's layout.
     - minor
     - Left as it is: run 023's worst setup slack is 0.907 ns, above the 0.85 ns that the budget assumes.
     - sign-off timing of runs 023 and 024
   * - T1
     - The functional SDC put the duty-cycle term on the hold uncertainty of the half-cycle capture pins as well (0.05 ns plus 5% of the period). A pin's hold uncertainty also reaches its same-edge checks, such as the removal check of the sample register's reset, and it is 0.065 ns larger at 115 MHz than at 135 MHz, where the layout's hold repair ran. So closing at 7.407 ns did not close every hold check of the 115 MHz part, against the specification's claim.
     - moderate
     - The duty cycle stays on setup only, and the capture pins keep the plain 50 ps of hold uncertainty, which the constraints set on them beside the setup figure. The hold check of a half-cycle transfer lies at least 45% of a period from its launch, so the duty cycle cannot bind it. The layout was built again with that constraint, and the specification's section Speed grades says why closing at 135 MHz now covers the 115 MHz part.
     - sign-off of both parts on the one layout, runs 029, 032 and 034; run 028 (with the first constraint) shows the difference
   * - T2
     - The SRAM read table's clock offset (+0.12 ns) did not follow from the text (about 0.08 ns), so the 0.23 ns slack looked 0.1 ns too high.
     - moderate
     - The text splits the offset: the capture's early clock against the launch's late one, with the derates, and the reconvergence credit for the tree's common part, both read from sign-off's path.
     - ``make path-classes``; sign-off's setup report
   * - T3
     - The SRAM read budget column has 0.03 ns to spare, and no rule holds the read registers' clock at or after their macro's.
     - moderate
     - Stated as such in section Timing budgets at 135 MHz: sign-off's setup check judges the path on every layout, and ``make path-classes`` prints its split. No useful skew is used, so no rule was added.
     - sign-off timing; ``make path-classes``
   * - T4
     - The specification's table bounds the crossings between rx_fclk, clk_apb and clk_core, but the SDC bounds only those with clk_core; a scan link from rx_fclk to clk_apb would be timed as a synchronous path.
     - moderate
     - No such path exists: the chains run through the rx_fclk registers, then clk_core's, then clk_apb's, so rx_fclk and clk_apb never meet. The table now says so; an exception that matched no path would fail sign-off's exception check.
     - sign-off's crossings, constrained and exceptions checks; the chain order in ``flow/scan.tcl``
   * - T5
     - The spare budget's long-net case left out the spare's own drive of the remaining wire: an X1 spare in place of a repair buffer on 979 um costs 0.63 ns more.
     - moderate
     - The case now counts it, and such a fix splices in at the load's pin or drives the wire through the group's buffer.
     - text only
   * - T6
     - ``1.1 - 0.2`` in Tcl is 0.9000000000000001, a hair above the locked minimum input delay of 0.9 ns.
     - minor
     - The minimum is rounded to the picosecond.
     - sign-off's sdc check
   * - T7
     - The test ports' func budget is stated as half a clk_core period in one place and half of the met clock's period in another.
     - minor
     - One rule throughout, the constraints': ``test_mode`` and ``scan_en`` half a clk_core period, each scan port half the period of the clock whose register it meets.
     - sign-off's sdc check (input_pct and output_pct of the port's clock)
   * - T8
     - The spare flop's clock wire load (24 fF) was below its own wire figure.
     - minor
     - 27.5 fF and 17 ps, against the headroom of the 2.0 tree.
     - text only
   * - T9
     - The shortest acting ``rx_rst_n`` pulse and the catch's order against the write side were given only for 115 MHz layouts.
     - minor
     - Measured on the 2.0 layout under both parts' constraints (specification, section Changes of release 2.0).
     - ``make reset-pulse``, runs 032 and 034
   * - N1
     - The tracker placed beside the canceller ports, as the first regions table had it, puts its delay register about 1,840 um from bank 0's read address registers, over the 1,600 um that the bank address allows (about -0.07 ns at 1.1 ps per um); at the corridor's foot instead, the error register to delay register legs would grow by about 1,000 um, which their 0.47 and 0.65 ns of slack cannot take.
     - serious
     - The tracker stands up the right column from above the canceller ports to channel A's height, the error register free to leave the pins, since the input port has 2.38 ns to spare. ``make path-classes`` reports each leg (port to error register, error register to product, product to delay register, delay register to each bank) with its span, against the allowed spans of the specification's section Wire lengths at 135 MHz.
     - ``make path-classes``, runs 035 and 036
   * - N2
     - Spare reach was measured as Manhattan distance between centres, so a group across a macro counts as near: a cell in channel A at (1,100, 1,625) and a group in the bay at (1,100, 1,393) are 232 um apart, but the wire goes round bank 5, about 630 um (1.09 ns by the reach formula); a group below the single-port macro is the same case.
     - moderate
     - ``make spare-reach`` measures the reach along the shortest path with at most two bends that crosses no macro, and on the narrow floorplan so does the placement step that adds groups in gaps; a pair with no such path counts as out of reach. The figures of 2.0 are unchanged by it (237.7 and 89.6 um).
     - ``make spare-reach``, and ``make spare-reach-fails`` with the groups of the channels between macro rows removed
   * - N3
     - The read clock offset was said to hold by structure, but the tree builder balances gated and free branches: balanced exactly, the derates alone give about -0.16 ns, and its 0.3 ns skew bound allows -0.46 ns, against 0.03 ns to spare on the read path. On 2.0 the offsets were positive by chance.
     - moderate
     - Once the trees stand, the clock tree stage times each macro's read paths and puts a buffer in front of the clock gate of the macro's read registers where one has less than 0.15 ns of setup slack. Moving the gate onto the macro's own leaf, the fix first proposed, put the registers 0.33 to 0.43 ns late and the skew at 0.75 ns (run 036). The routed check fails an offset outside 0 to 0.3 ns.
     - ``make check-routed`` (read clock offset of each macro) and ``make check-routed-fails``, runs 036 and 037
   * - N4
     - The corridor came out 79.79 um wide, not 80, because the third column's place was rounded to the nearest site.
     - minor
     - Each column starts on the first site that keeps its spacing: the corridor is 80.27 um. The floorplan check fails a corridor under 80 um; it failed on the layout of run 035.
     - ``make check-floorplan``, runs 035 and 036
   * - N5
     - Figures and text of the specification not updated for the narrow floorplan: the wall of rows B and C is 450.35 um, not 440, the planned spans from the corridor's foot were given for another point, and the tracking loop table and the floorplan section still described the wide floorplan alone.
     - minor
     - Corrected in the specification (sections Floorplan, Tracking loop budget and Narrow floorplan).
     - text only
   * - F1
     - The lanes' setup and hold margins were said to move by one amount, to about 0.96 and 0.52 ns, and the half-cycle transfers to keep their figures. The buffer passes a rising edge more slowly than a falling one, so at the slow corner the rising-edge sinks come 130 ps later and the falling-edge ones 107 ps: setup grows to 0.935 ns and hold falls to 0.511 ns, and the falling-edge capture to sample transfer gains 32 ps.
     - minor
     - The specification gives the shift for each edge and check, measured on the layout.
     - ``make check-routed`` (the lane table under three drivers), run 042; section Changes of release 3.1
   * - F2
     - The specification said that ``rx_rst_n``'s recovery checks gain and its removal checks lose about 0.1 ns. In func the port is bounded with ``-ignore_clock_latency`` and has no hold check, so recovery is unchanged (6.330 ns at the slow corner, 135 MHz part) and there is no removal check; in shift its removal slack moves by 12 ps at the synchronizer and by less than 1 ps at the catch.
     - minor
     - Corrected in the specification to follow the constraints.
     - sign-off slack in both modes and ``make reset-pulse``, run 042
   * - F3
     - The tree below the new buffer was said to be 3.0's, unchanged, but the first level's net changed its pins and was routed again: its wire grew from 37.70 to 38.33 fF and one branch's stage is 13.6 ps slower, and one leaf net was moved aside by the router.
     - minor
     - The specification says which nets were routed again; the clock input stage lists them, with the nets that the router moved aside.
     - the clock input stage's report and ``make compare-releases``, run 042
   * - F4
     - The 10 ps bound of the driver range was split into 5 ps for a 1 fF mismatch and 5 ps for the rest, but with the pins matched the residue is already 7.1 ps (``sg13g2_buf_16``, slow corner), and 1 fF of mismatch adds only 0.8 to 3.4 ps, 8.4 ps at worst.
     - minor
     - The specification states the bound's reasons from those figures; the bound stays 10 ps.
     - ``make check-routed`` (tracking rule) and ``make check-routed-fails`` (126 fF at the port), run 042; the 1 fF cases were timed once on the layout with ``set_load -pin_load`` and are not a standing test
   * - F5
     - The lanes' load was given as 4.2 to 4.4 fF and the pin-to-buffer wire as 2 um; the models show 4.1 to 4.6 fF over the three corners (4.5 to 4.6 fF at the fast one) and the wire is about 4.5 um on Metal2 and Metal3.
     - minor
     - Corrected in the specification, with the load at each corner.
     - the pin capacitance check of ``make check-views`` at the three corners

   * - G1
     - The section named only the two windows at the notch's corner as out of reach and gave no figures after fill. The kit's density deck on the first filled GDS also failed the windows from (400, 0) and (400, 400) um, which hold 50% and 64% of L: Activ at 16.5% and 22.6%, Metal1 at 22.5%, Metal2 at 19.8% and 18.9%, Metal3 at 20.0% and 19.4%, Metal4 at 23.4% and 24.0%. Metal2 needs 39% over the L part of the second and had 29.5%, below what it reaches over the whole block. The claim that the corner window would need a nearly solid strip was wrong: a solid strip of 0.32 by 800 um is 0.04% of the window.
     - serious
     - The fill stage fills the L's part of every window that has more than a fifth of its area in the notch more densely: every metal keeps only the kit's 0.42 um from its own shapes there, and the bars go at 0.45 um. The specification gives the density of every rule and window before and after, and what the AFE must bring over its part of each window that still fails. Those windows stay listed in ``signoff/pending`` with their figures.
     - ``make signoff`` (the kit's whole rule set, ``signoff/dalry_eca_drc.toml``); section Fill (release 3.2)
   * - G2
     - The small fill squares sit on a grid fitted to each gap, so squares of two neighbouring gaps can come closer than the extra deck's 0.42 um between fill shapes (M2Fil.b to M5Fil.b): 37, 12, 1 and 1 places on Metal2 to Metal5, such as two Metal4 squares 0.15 um apart at (689, 1630) um.
     - serious
     - After each layer's fill the stage drops every shape that comes closer than 0.45 um to another, which it counts in its log (a few dozen to a hundred and fifty squares a layer). The extra deck finds no fill spacing fault.
     - ``make signoff`` (the extra rules' run); the fill stage's log
   * - G3
     - The fill kept 0.6 um from the outline on Activ and GatPoly and 1.55 um on TopMetal1, less than the kit's distances from fill to another block's shapes at its edge: 1.1 um to GatPoly and contacts (AFil.c, GFil.d), 1 um to NWell (AFil.d) and 3 um to TopMetal1 (TM1Fil.c). An AFE with such shapes at its edge would fail once the layouts meet. What the AFE's fill must keep from our pins and straps was not stated.
     - moderate
     - Activ and GatPoly fill keep 1.1 um from the outline and TopMetal1 fill 3 um. The integration notes give both directions.
     - the fill stage; integration notes, section Fill
   * - G4
     - Grounded fill on every net bounds setup but not hold or skew. Floating fill loads each net somewhere between none and grounded, on its own: a clock leaf grows from 59.0 to 96.7 fF with grounded fill while another grows by 0.6%, so the worst hold case is a capture clock with fill against data without, which neither extraction gives. Some nets even lose a little capacitance (2.639 to 2.617 fF). Activ and GatPoly fill under Metal1 and the chip's TopMetal2 over Metal5 are not counted.
     - moderate
     - ``make fill-timing`` times three sets: grounded fill on every net, on the clock nets alone with the others bare, and on all nets but the clocks; the AFE lanes' margins are timed on both mixes. Every target holds on each. A mix inside one tree, one branch loaded and another not, is not timed, and it and the uncounted loads are listed as weaknesses.
     - ``make fill-timing`` and ``make fill-timing-fails``
   * - G5
     - The TopMetal2 statement was not in the integration notes, the failure of TM2.c in the block's run was not resolved, and the density was not tied to the straps that the IR-drop analysis assumes: one strap every 100 um for each supply must be at least 12.5 um wide to give 25% without fill.
     - moderate
     - The integration notes give the range and the strap width it implies, and TM2.c is listed in ``signoff/pending`` for the rules' run with its figure and cause.
     - integration notes, section Fill; ``signoff/pending``
   * - G6
     - The section called Metal1 the hardest layer, while after fill Activ has the least margin (35.40% against 35%), and cited the rule table's 1.0 and 0.6 um fill spacings as the kit's rules, where the decks' AFil.b and MnFil.b are 0.42 um.
     - minor
     - Corrected in the specification.
     - text only

Known weaknesses
----------------

These were found by the mutant check, by probing and by reasoning, and are left as they are.

- Three mutants survive the bench. Losing the reset of the APB side's acknowledge synchronizer only makes the first transfer after ``apb_rst_n`` complete one or two ``clk_apb`` cycles sooner, with correct data, because the synchronizer samples the acknowledge throughout the 60 ns minimum reset. Losing the reset of the correlator's reference window changes nothing, because every pass rewrites all ``LANES`` entries before its first accumulation. Extra preload reads of the three-level buffer while the correlator is idle change nothing at the ports, because each pass fetches its window afresh. A probe bench that recorded every APB response and a checksum of ``ec_ref`` saw no difference for any of them.
- An ``rx_rst_n`` pulse shorter than 1 ns is outside the specification and can reach some of its registers and not others. Zero-delay simulation cannot show the 1 ns floor, which rests on the kit's minimum pulse widths and the layout's reset nets (``make reset-pulse``).
- The bench runs RTL without metastability, so the receive latency through the FIFO came out as 6 cycles at every phase tried, and the latency spread that real synchronizers show is not exercised.
- Changing LOOP.LAT while residuals are valid can pair errors with the wrong slope for up to 31 cycles; the interface asks for HOLD during such a change.
- One mutant drawn with another seed (``--seed 2``) survives the bench in the tracker's slope buffer: a slot whose valid bit is wrongly kept while slopes are invalid can pair a later valid error with a stale valid slope. The bench's canceller model sends a valid error only for a valid reference, so no bench run reaches it. The tracker's unit test (``make tracker-unit``) drives valid errors against invalid slopes and fails on that fault (``make tracker-unit-fails``, patch ``slot_valid_kept``). The sign-off draw does not include the mutant.
- Four-state simulation clocks a gated register whenever its gate's enable is unknown, so the reset X check is weaker on registers behind gates than on free-running ones.
- In release 1.2 the catch's reset branch carried delay cells that only shift mode's removal check asked for, and the catch fell 1.6 ns after the FIFO's write side. From 1.3 shift times each reset port against every tree that it meets, the branch has no delay cell (``make hold-cells``), and the catch falls before the write side. The read side's zero-cycle margin still rests on reasoning (specification, section Resets) and on no simulation with delays.
- The spare cells' reach is measured from cell centres to the centre of a group. Release 1.4 carried out the metal-only procedures of the specification (section Spare cells) once, on a change whose paths had ns of slack, and its stage stays at commit ee9616c. At 135 MHz a fix cannot enter the 121 ``clk_core`` pins with less than 0.6 ns of slack (run 032), and must wait for a base-layer change there. A metal-only change routes its touched nets again whole, so it holds only the four top masks by rule.
- The bench brackets the edge at which RESTART sets between register reads, 10 to 20 core cycles apart: it checks that RESTART equals SLIP in every read of EVENTS and the order against STATUS.FIFO_RUN, not the edge itself. Its check of a restart against the clearing write takes SLIP as the reference, so a fault that let the clear win on both bits would pass it, as the 1.3 bench never tested a same-cycle clear of SLIP either. The ``slips`` run still accepts up to one slip after ``core_rst_n`` alone, as in 1.3.
- Two draws of mutants other than sign-off's, run while the 1.4 bench was written, met the bars with one seed and missed the overall bar with another (76.7%). The survivors there lie in logic unchanged since 1.3 (the FIFO's start at a distance of 2, the sequencer's sweep end on a slip, several tracker and history enables); the mutants drawn on the new restart lines were caught in every draw.
- One entry of ``apb_prdata[16]``'s falling clock-to-output table in the fast model moved by 65.6 ps between 1.3 and 1.4, while its neighbours and every other arc moved by 9.3 ps at most, and ``test_mode``'s pin capacitance grew by 1.0 fF; the change routed none of those ports' nets again. Neither has been traced further.
- The six AFE lanes are matched to 5 ps because their rising-edge capture registers share one leaf and their falling-edge ones one inverter. Lane 5's input buffer sits beside the fence rather than above it, which makes it up to 5 ps different from the others at the slow corner.
- The ``rx_rst_n`` pulse bench runs the RTL without delays or metastability. Its clock edges sit on half picoseconds, so no pulse edge meets a clock edge exactly. In TRACK it checks ``ec_ref_valid`` and the state, not ``ec_ref``'s values, with the error input held invalid. No APB transfer overlaps a pulse, each pulse width covers every FIFO write slot and every core phase but not every pair of them, and the clocks differ by only 2 to 6 ps a period. The DELAY-against-ALIGN bench runs at unit level, without the APB slave and the registers, and with LAT, HOLD and the polarity override fixed.
- The bench measures the coarse pass by halving the difference of two START-to-TRACK times, each with an APB crossing of its own length, so its figure can lie one cycle off: it reads 1,087 cycles at 7.407 ns and 1,088 at 8.695 ns, for passes that the correlator's ``in_pass`` register shows to be 1,088 cycles long at both periods (the power table holds the two within one cycle).
- The SRAM read budget at 135 MHz has 0.03 ns to spare. Up to release 2.0 no rule held the read registers' clock at or after their macro's; from 3.0 ``make check-routed`` fails an offset outside 0 to 0.3 ns, and the clock tree stage adds a delay where a read path has under 0.15 ns. The offsets of run 040 reach +0.269 ns, 31 ps under that upper bound, and the delay buffer is the only means the flow has to move them.
- From 3.1 the margin table holds for AFE drivers from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, the same cell on the clock and the lanes. An AFE whose clock driver differs from its data drivers, or a driver outside that range, is not covered, and neither is a load on the chip's wires between the AFE and our pins.
- The clock input buffer puts the capture edge later, so the lanes keep 0.935 ns beyond the 0.2 ns on the setup side and 0.511 ns on the hold side at the slow corner, further from the window's centre than in 3.0 (0.838 and 0.641 ns). Both sides keep more than 0.5 ns.
- The shift-mode models have no arc into the scan flops' functional ``D`` pins, since the model writer drops shift's ``-to`` false paths and the shift sessions disable those checks instead. The 40 ns bound that shift puts on paths into ``D`` pins from another tree is therefore not in the models.
- The read address registers of all eight banks sit in channel A, so those of banks 6 and 7, whose macros face the lower strip, reach their address pins round the wall of rows B and C through the corridor. The path has ns of slack, but its wires are long and the placement estimate does not see the detour.
- ``clk_core``'s skew is 0.515 ns on the narrow layout against the 0.6 ns limit (0.423 ns in 2.0): the SRAMs are its earliest sinks (0.963 ns) and the read registers behind the delay buffer its latest (1.478 ns).
- The Liberty models are written under the 135 MHz part's constraints and serve both parts. Written under the 115 MHz part's, the slow model differed only in ``rx_fclk``'s ``minimum_period`` entry (3.041 and 2.912 ns in the two models, from a scratch run on run 029's layout that was not kept); a model per part is not built.
- Sign-off's power analysis still counts the single-port SRAM 0.11 mW low, because its three enables are weighed as independent and no wiring of a single port makes them so.
- Release 3.2's timing counts the fill as grounded metal on every net, on the clock nets alone or on all others. A mix within one clock tree is not timed, and neither are the Activ and GatPoly fill under Metal1 or the chip's own TopMetal2 and its fill above Metal5, which the block cannot know.
- The kit's density windows that reach into the AFE's notch count the notch as empty. The block cannot meet them on its own, and they are the chip's to judge with the AFE in place (``signoff/pending``).
