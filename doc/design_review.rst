Dalry-ECA design review
=======================

The plan was reviewed before design work by reviewers who had only the statement of work and the plan, each working concrete cases through it. A second reading of the plan and the statement of work added cases S1 to S3, and the power work of release 1.1 added cases P1 to P4, worked through the changed plan in the same way. The table keeps each failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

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

Known weaknesses
----------------

These were found by the mutant check, by probing and by reasoning, and are left as they are.

- Three mutants survive the bench. Losing the reset of the APB side's acknowledge synchronizer only makes the first transfer after ``apb_rst_n`` complete one or two ``clk_apb`` cycles sooner, with correct data, because the synchronizer samples the acknowledge throughout the 60 ns minimum reset. Losing the reset of the correlator's reference window changes nothing, because every pass rewrites all ``LANES`` entries before its first accumulation. Extra preload reads of the three-level buffer while the correlator is idle change nothing at the ports, because each pass fetches its window afresh. A probe bench that recorded every APB response and a checksum of ``ec_ref`` saw no difference for any of them.
- An ``rx_rst_n`` pulse shorter than one core period can be missed by the FIFO's read side while it clears the write pointer, giving one unreported jump in the sample stream. Such a pulse is below the specified minimum of 40 ns.
- The bench runs RTL without metastability, so the receive latency through the FIFO came out as 6 cycles at every phase tried, and the latency spread that real synchronizers show is not exercised.
- Changing LOOP.LAT while residuals are valid can pair errors with the wrong slope for up to 31 cycles; the interface asks for HOLD during such a change.
- One mutant drawn with another seed (``--seed 2``) survives the bench in the tracker's slope buffer: a slot whose valid bit is wrongly kept while slopes are invalid can pair a later valid error with a stale valid slope. The bench's canceller model sends a valid error only for a valid reference, so no bench run reaches it. The tracker's unit test (``make tracker-unit``) drives valid errors against invalid slopes and fails on that fault (``make tracker-unit-fails``, patch ``slot_valid_kept``). The sign-off draw does not include the mutant.
- Four-state simulation clocks a gated register whenever its gate's enable is unknown, so the reset X check is weaker on registers behind gates than on free-running ones.
