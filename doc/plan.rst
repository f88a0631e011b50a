Dalry-ECA specification
=======================

Dalry-ECA is the echo-canceller reference alignment engine of a long-reach full-duplex cable transceiver. It keeps the last 4,096 transmit samples, finds the bulk delay of the line echo by correlating decimated receive data against a three-level copy of the transmit data, and then sends the echo canceller one aligned, interpolated transmit reference sample in every ``clk_core`` cycle. A second-order loop driven by the canceller's residual error follows slow drift of the echo delay to 1/16 of a sample and finer.

The block is ``dalry_eca``, one flat level in IHP SG13G2, with nine SRAM macros and about 32,000 placed instances. It comes in two speed grades, 115 MHz and, for a faster part of the transceiver that runs the line at 135 MS/s, 135 MHz, and one layout serves both (section Speed grades). Ports and registers are specified in the interface document (*Dalry-ECA interface*); this document gives the function, the pipeline, clocks, resets and the floorplan, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Contents
   * - Capture front end
     - ``afe_capture``, ``rx_fifo``, ``decimator``
     - rx_fclk, clk_core
     - DDR capture of six lanes, 8-entry FIFO with a Gray write pointer, 16-tap decimate-by-4 filter
   * - Transmit history
     - ``tx_history``, ``level_history``, ``sram_2p_512x16``, ``sram_1p_512x16``
     - clk_core
     - write side, bank addressing, DOUT and rotation registers; second decimator, three-level quantizer and its single-port buffer
   * - Coarse correlator
     - ``coarse_correlator``, ``correlator_lane``
     - clk_core
     - ``LANES`` lanes, reference window, peak search and quality sum
   * - Interpolator
     - ``interpolator``
     - clk_core
     - 8 taps, 16 phases, fixed 12-bit coefficients, 16-bit saturated output, reference slope
   * - Drift tracker
     - ``drift_tracker``
     - clk_core
     - error register, slope buffer, multiply, PI loop filter, delay register with clamp
   * - Registers and sequencer
     - ``apb_slave``, ``csr``, ``sequencer``
     - clk_apb, clk_core
     - APB3 slave, four-phase request/acknowledge handshake, control and status registers, acquisition state machine

Shared wrappers are ``sync_2ff``, ``reset_sync``, ``clock_gate`` (``sg13g2_slgcp_1``, test enable on ``scan_en``) and the two SRAM wrappers. No other module instantiates a kit cell. The coefficient tables are in the package ``eca_coeffs_pkg``, written by the committed script ``scripts/gen_coefficients.py``.

Time base
---------

Core cycle index ``i`` counts ``clk_core`` edges from the edge at which the core logic leaves reset (``i = 0``), which is the second rising edge after ``core_rst_n`` rises, or with ``test_mode`` the last edge before it rises. Every unit that works on decimated data uses the same phase: decimated sample ``m`` is produced from the raw samples up to ``i = 4m + 3``. A frame is 32 core cycles (eight decimated samples) and starts where ``i`` is a multiple of 32.

Data path
---------

Transmit history
^^^^^^^^^^^^^^^^

The transmit input register samples ``tx_ref`` and ``tx_valid`` at every edge from ``i = 1``, so a sample presented before that is not stored. The sample captured at edge ``k`` is ``tx[k] = tx_ref`` if ``tx_valid`` was high and 0 otherwise, so the history is indexed by time and a silent line stores zeros. ``tx[k]`` is written two edges later, through port A, into bank ``(k - 1) mod 8`` at address ``((k - 1) >> 3) mod 512``, so the first sample stored, that of ``i = 1``, lands in bank 0 at address 0. Each bank is one ``RM_IHPSG13_2P_512x16_c2_bm_bist``; bits 9:0 hold the sample and bits 15:10 are written as zero.

The delay register ``D`` is 32 bits, unsigned: a 12-bit integer part ``D_int = D[31:20]``, the 4-bit phase ``p = D[19:16]`` and 16 further fraction bits. The reference sample loaded into ``ec_ref`` at edge ``t`` is

.. math::

   y[t] = \mathrm{sat}_{16}\Big(\big(\textstyle\sum_{j=0}^{7} c[p][j]\, tx[t - 11 - D_{int} + j] + 8\big) \gg 4\Big)

where ``D_int`` and ``p`` are the values the delay register held after edge ``t - 7``, ``c`` is the interpolator table, ``>>`` is an arithmetic shift and ``sat16`` clamps to -32,768 and 32,767. Row ``p`` of the table places the point ``p/16`` of a sample before tap 4, so the reference is the transmit signal at ``t - 7 - D`` with ``D`` read to its phase, ``D_int + p/16``, scaled by 64.

Window and clamp. While sample ``n`` is written, the read window holds samples ``n - D_int - 4`` to ``n - D_int + 3``. It must lie inside ``n - 4095`` to ``n - 1``, because sample ``n - 4096`` shares the bank and address of sample ``n``. Hence

- ``D_MIN = 4.0`` (``0x0040_0000``), the newest tap then being the sample written one edge earlier;
- ``D_MAX = 4091 + 1 - 2^-20`` (``0xFFBF_FFFF``), the oldest tap then being ``n - 4095``.

That gives 4,088 usable integer delays. One clamp at the input of the delay register serves every writer: the tracker, ALIGN, a software write and the reset value. A value below ``D_MIN`` is loaded as ``D_MIN`` and one above ``D_MAX`` as ``D_MAX``. The reset value is ``D_MIN``. The two ports of a bank therefore never address the same word at one edge, and the macros need no collision logic.

Bank addressing. For the window that starts at sample ``s = n - D_int - 4``, bank ``b`` reads the sample ``s + ((b + 1 - s) mod 8)``, at address ``((s - 1 + ((b + 1 - s) mod 8)) >> 3) mod 512``. The rotation register then puts the eight words in tap order by ``(s - 1) mod 8``. For example, the window of ``s = 2`` reads sample 9 from bank 0 at address 1 and samples 2 to 8 from banks 1 to 7 at address 0, and the rotation by 1 brings bank 1's word to tap 0.

Reads. A bank's word of the window changes only when its address does, so each bank's read-address register compares the next address with the one it holds, and the bank is read (``B_MEN`` high for one edge) only when they differ. The read-address register and, one edge later, the DOUT register load behind their own clock gates at those edges alone. While the delay holds, ``s`` advances by one per cycle and one bank is read per cycle, against eight before. The DOUT registers that are not loaded keep words that are still in the window, and the clamp guarantees that none of them has been overwritten in the meantime. ``B_REN`` stays high outside scan shift and ``B_MEN`` alone selects a read, so that sign-off's power analysis counts reads at their real rate (section Power gives the cost of that wiring). Release 1.2 wires the write port the same way: ``A_MEN`` selects a write, ``A_WEN`` is held high outside scan shift and ``A_REN`` is low.

History full. A flag rises once 4,096 samples have been written since core reset. The sequencer does not leave FILL before it, so no reference is ever read from an unwritten word.

Interpolator and slope
^^^^^^^^^^^^^^^^^^^^^^

The interpolator forms the eight products ``c[p][j] x_j`` from the rotated taps in one stage and sums them in the next (see the loop table below). The 16 x 8 table has 12-bit signed coefficients, each row summing to 1,024. Phase 0 is the unit impulse on tap 4. Row ``p`` samples a Lanczos kernel (``a = 4``) centred ``p/16`` of a sample before tap 4, scaled to 1,024 and rounded half up with the residue on its largest tap, and the package ``eca_coeffs_pkg`` holds the same values.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Phase
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
     - Tap 4
     - Tap 5
     - Tap 6
     - Tap 7
   * - 0
     - 0
     - 0
     - 0
     - 0
     - 1024
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 7
     - -22
     - 62
     - 1017
     - -53
     - 19
     - -6
   * - 2
     - -1
     - 15
     - -45
     - 132
     - 995
     - -97
     - 35
     - -10
   * - 3
     - -2
     - 23
     - -69
     - 208
     - 961
     - -131
     - 48
     - -14
   * - 4
     - -4
     - 32
     - -94
     - 289
     - 915
     - -156
     - 57
     - -15
   * - 5
     - -6
     - 41
     - -117
     - 375
     - 857
     - -172
     - 62
     - -16
   * - 6
     - -8
     - 49
     - -139
     - 462
     - 789
     - -178
     - 65
     - -16
   * - 7
     - -11
     - 56
     - -157
     - 549
     - 716
     - -178
     - 64
     - -15
   * - 8
     - -13
     - 61
     - -170
     - 634
     - 634
     - -170
     - 61
     - -13
   * - 9
     - -15
     - 64
     - -178
     - 716
     - 549
     - -157
     - 56
     - -11
   * - 10
     - -16
     - 65
     - -178
     - 789
     - 462
     - -139
     - 49
     - -8
   * - 11
     - -16
     - 62
     - -172
     - 857
     - 375
     - -117
     - 41
     - -6
   * - 12
     - -15
     - 57
     - -156
     - 915
     - 289
     - -94
     - 32
     - -4
   * - 13
     - -14
     - 48
     - -131
     - 961
     - 208
     - -69
     - 23
     - -2
   * - 14
     - -10
     - 35
     - -97
     - 995
     - 132
     - -45
     - 15
     - -1
   * - 15
     - -6
     - 19
     - -53
     - 1017
     - 62
     - -22
     - 7
     - 0

The reference slope is the central difference of the output, ``g[t] = y[t+1] - y[t-1]``, 17 bits signed, on the saturated values. It is available in a register two edges after ``y[t]`` and is delayed with the valid bit of ``y[t]`` for the drift tracker.

Receive path and decimators
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each of the six AFE lanes carries two bits of a 12-bit two's complement sample per ``rx_fclk`` period. Lane ``l`` presents bit ``2l + 1`` around a rising edge of ``rx_fclk`` and bit ``2l`` around the following falling edge. A rising-edge and a falling-edge register capture the lanes, and the next rising edge writes the assembled sample into the FIFO. One sample is written in every ``rx_fclk`` period.

``rx_fifo`` is an elastic buffer of eight 12-bit entries. The write side writes in every period and has no flow control, so only its 4-bit Gray write pointer crosses to ``clk_core``, through a three-stage synchronizer. The read side reads one entry in every core cycle and checks the distance ``d`` between the synchronized write pointer and its read pointer before each read:

- After a reset the read side waits until ``d`` is at least 2, then sets its read pointer to one behind the synchronized write pointer (``d = 1``) and starts. Until then the receive sample is 0.
- ``d`` is expected to stay between 0 and 3. Below 0 (underflow) or above 3 (overflow) the read side recentres at ``d = 1``. Samples are then repeated or dropped, at most three, and a slip is reported.
- The end of an ``rx_rst_n`` reset also counts as a slip, reported when the FIFO restarts.

A slip sets sticky status and counts. A restart after an ``rx_rst_n`` reset also sets EVENTS.RESTART, so that software can tell it from a slip of a running FIFO (from release 1.4). The read side's ``slip`` and ``restart`` registers load at the ``clk_core`` edge at which the read side restarts, which is also the edge at which STATUS.FIFO_RUN rises, and EVENTS.SLIP and EVENTS.RESTART both set at the next edge. A slip while the FIFO runs sets SLIP alone. A start after ``core_rst_n`` with no ``rx_rst_n`` reset pending sets neither; when ``rx_rst_n`` is released after ``core_rst_n``, the read side is cleared once more and the start sets both (the resets table below). SLIPS counts both kinds. ID reads 0xECA1_0002 from release 1.4 and 0xECA1_0001 before, so software can tell whether RESTART exists. In SWEEP it restarts the sweep. In FILL and in TRACK it only counts, because neither uses the receive samples; a sweep that starts after a slip in FILL starts from its first pass anyway.

Each decimator is a 16-tap symmetric FIR filter (taps 0, -1, -3, -3, 5, 23, 46, 61, 61, 46, 23, 5, -3, -3, -1, 0, sum 256) that produces one output every four core cycles:

.. math::

   d[m] = \mathrm{sat}_{\pm 8191}\Big(\big(\textstyle\sum_{j=0}^{15} h[j]\, r[4m + 3 - j] + 2^{S-1}\big) \gg S\Big)

with ``S = 6`` for the 12-bit receive samples and ``S = 4`` for the 10-bit transmit samples, so that both reach full scale at 14 bits. The output saturates symmetrically to ±8,191, so that a pass of 256 products never exceeds ``2^21 - 1``. ``x[m]`` is the receive decimator's output and ``u[m]`` the transmit decimator's (its input is ``tx[i]``).

A decimator keeps one result in four, so each of its stages loads in one phase of the frame counter's two low bits. The delay line is built as four interleaved lines of four samples, one for each phase, so each line moves once in four cycles. The pair sums load at phase 0, the partial sums at phase 1 and the output at phase 2, and each phase's registers sit behind a clock gate of their own.

Three-level history
^^^^^^^^^^^^^^^^^^^

``t3[m]`` is +1 if ``u[m] > T``, -1 if ``u[m] < -T`` and 0 otherwise, with ``T`` from the register THRESH. ``t3[m]`` uses THRESH as it is when ``u[m]`` is made (edge ``4m + 7``), so a pass that reaches lag 1,023 correlates against values quantized up to 4,020 cycles before it starts. Eight 2-bit values are packed per word (value ``m`` in bits ``2(m mod 8) + 1 : 2(m mod 8)`` of word ``(m >> 3) mod 512``; 0 is ``00``, +1 is ``01``, -1 is ``11``) into the single-port macro ``RM_IHPSG13_1P_512x16_c2_bm_bist``, a circular buffer of 4,096 decimated samples. Accesses use fixed slots of each frame: slot 0 writes the word completed in the previous frame, slot 1 is the steady read of the correlator, and slots 2 to 31 are preload reads. Reads and writes therefore never meet on the port.

A value reaches the macro up to 16 decimated samples after it is made. The correlator's window and preload take the newest 16 values from the packing register and the last written word whenever the value they need is among them, so even lag 0 reads current data.

Coarse correlator
^^^^^^^^^^^^^^^^^

The sweep covers the lags ``LAG_FIRST`` to 1,023 (register SWEEP) in passes of ``LANES`` consecutive lags. Pass ``q`` covers ``L_q = LAG_FIRST + q * LANES`` to ``L_q + LANES - 1``; lags above 1,023 are ignored. The number of passes is ``ceil((1024 - LAG_FIRST) / LANES)``, or the register's PASSES field where that is smaller and not zero. LAG_FIRST and PASSES are taken when a sweep's first pass starts, for a repeated or restarted sweep too, so a write during a sweep acts from the next one.

A sweep's first pass starts at the first frame boundary (an edge where ``i`` is a multiple of 32) at or after the edge that starts the sweep, which is the edge at which the sequencer leaves FILL, or that of the rejection or slip for a repeated or restarted sweep. A pass lasts 34 frames (1,088 cycles). The first two frames unload the previous pass into the peak search and preload the reference window; the next 32 frames accumulate the 256 decimated samples of frames 2 to 33 (those whose last raw sample ``4m + 3`` lies in them), ``m = M_q`` to ``M_q + 255`` with ``M_q = P_q / 4 + 16`` for a pass that starts at ``i = P_q``. Lane ``k`` accumulates

.. math::

   C(L_q + k) = \textstyle\sum_{m=M_q}^{M_q+255} x[m]\, t3[m - L_q - k]

in a 22-bit register that is clocked through a clock gate only when a decimated sample arrives. The product is ``+x``, ``-x`` or zero, so a lane needs no multiplier.

Peak search. At each unload the lanes are compared, in increasing lag order, by magnitude with the best so far; a strictly larger magnitude replaces it, so ties keep the lowest lag. The sign of the winning correlation is kept. The magnitudes of all lags searched are summed in 32 bits for the quality figure (QSUM); at most 1,024 magnitudes below ``2^21`` cannot overflow it. With ``LANES = 48`` there are 48 magnitudes per pass, which the 64 cycles of unload still cover. ALIGN decides ``LANES + 10 + b`` cycles after the last pass ends (``i = P_q + 1088``), where ``b`` is the number of significant bits of QUAL, one cycle each for the qualification product (66 cycles with ``LANES = 48`` and QUAL = 128, 58 with QUAL = 0).

Drift tracker
^^^^^^^^^^^^^

``ec_err`` is the canceller's residual, the received signal minus its echo estimate, as 12-bit two's complement. The error register samples ``ec_err`` and ``ec_err_valid`` at every edge. The error sampled at edge ``u`` is paired with the reference sample loaded into ``ec_ref`` at edge ``t = u - 2 - LAT``, where ``LAT`` (0 to 31, register LOOP) is the canceller's own register latency. The slope ``g[t]`` and the valid bit of ``y[t]`` are kept for that pairing in a buffer of 32 slots, one for each edge modulo 32. Each slope is written into the slot of the edge ``LAT`` cycles ahead and into that of the edge 31 cycles ahead, and the later write wins, so the buffer pairs exactly as a line of 31 stages that slopes enter at stage ``LAT``. A register reads the next edge's slot one cycle early, so the multiplier starts from a register and the loop budget is unchanged. Only one or two slots load in a cycle, each behind its own clock gate, where a line would move every stage at every edge.

When the core takes a LOOP write at edge ``W``, the update at edge ``W + 1`` is the first to use the new ``KP`` and ``KI``. If the write changes ``LAT`` from ``L`` to ``L'``, the first ``min(L, L')`` products from that of edge ``W + 1`` (the error sampled at edge ``W``) keep the old pairing. A raised ``LAT`` then gives ``L' - L`` products the slope of 31 cycles earlier, and a lowered one leaves ``L - L'`` slopes unpaired. ``LAT`` is therefore changed with the loop held (CTRL.HOLD).

An update happens at edge ``u + 2`` when the error was valid, the paired reference sample was valid, the sequencer is in TRACK and the loop is not held (CTRL.HOLD). With ``s = +1`` for a positive echo and ``s = -1`` for an inverted one,

- edge ``u + 1``: product ``P = e * g`` (29 bits signed);
- edge ``u + 2``: ``phi = -s * P``; ``I <- sat48(I + rnd(phi * 2^16, KI))``; ``D <- clamp(D + rnd(phi, KP) + rnd(I_old, 16))``, where ``I_old`` is the integrator before this update.

``rnd(phi, k)`` is the arithmetic shift rounded to nearest, halves up: ``(phi + 2^(k-1)) >>> k`` for ``k`` from 1 to 31, and ``phi`` itself for ``k = 0``. A plain shift rounds towards minus infinity, so every small negative ``phi`` would take one from the integrator and no small positive one would add one, and the loop would settle with a standing error that offsets that drift. The integral term ``rnd(phi * 2^16, KI)`` is ``phi * 2^(16 - KI)`` exactly for ``KI`` up to 16 and ``rnd(phi, KI - 16)`` above. The integrator keeps these 16 bits below ``D``'s last bit because an integrator that dropped them would ignore every update with ``|phi| < 2^(KI-1)``. After pull-in nearly every update is that small, and such an integrator stops at whatever value it holds, which the proportional term then balances with a standing error of a few phases. With the fraction the small updates accumulate, and the reference settles within 1/16 of a sample of the echo. A residual of zero mean moves ``I`` and ``D`` only as a random walk: at ``KP = KI = 31`` the bench allows 20,000 cycles of it to move ``INTEG`` by at most 64 and ``D`` by at most 1/64 of a sample. In the RTL the rounding and the negation of each term go into its adder as one carry, and bit 15 of ``I_old`` is the delay adder's carry in, so the loop keeps its 10 cycles.

``KP`` and ``KI`` (0 to 31) are shifts from register LOOP. The integrator ``I`` is 48 bits signed in units of ``2^-16`` of ``D``'s last bit, ``sat48`` clamps it to ``-2^47`` and ``2^47 - 1``, and ALIGN clears all 48 bits. Register INTEG reads ``I[47:16]``, the integrator in units of ``D``'s last bit. ``s`` is the sign of the winning correlation, latched at ALIGN, unless CTRL.POL_OVR sets it from CTRL.POL. A clamped result sets the sticky CLAMP bit and asks the sequencer to re-acquire.

A software write of DELAY loads ``clamp(wdata)`` into ``D`` in any state, and wins over a tracker update in the same cycle; the integrator keeps its value. It also wins over ALIGN in the same cycle, which then still clears the integrator and latches ``s``, so tracking starts from the written delay (interface, APB transfers).

Sequencer
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - State
     - Does
     - Leaves
   * - IDLE
     - ``ec_ref_valid`` low
     - to FILL on CTRL.START
   * - FILL
     - waits for the history to be full and for ``LAG_FIRST + LANES + 16`` decimated samples since reset
     - to SWEEP
   * - SWEEP
     - runs the passes; a slip restarts it at pass 0 with the best cleared
     - to ALIGN after the last pass
   * - ALIGN
     - qualifies the peak, checks its lag, loads ``D`` and clears ``I``
     - to TRACK, to SWEEP (retry) or to IDLE
   * - TRACK
     - ``ec_ref_valid`` follows the data; the loop runs
     - to FILL on a clamp (re-acquisition), to IDLE at the try limit

Qualification. The peak is accepted when it is non-zero and ``PEAK * QUAL >= QSUM`` (register QUAL; QUAL = 0 requires only a non-zero peak). ``QUAL`` is the number of lags searched divided by the wanted peak-to-mean ratio; the reset value 128 asks for a ratio of 8 over a full sweep. A 256-sample correlation of white data against three-level data gives a matched peak of only about 13 to 17 times the mean magnitude of the other lags, so a ratio of 16 would reject a clean echo. A rejected peak sets NO_PEAK and the sweep is repeated, counting as a try.

Lag check. ALIGN forms ``S = sat13(4 * LAG + OFFSET)``, with OFFSET a signed 13-bit register and ``sat13`` clamping to 0 and 8,191. The lag is searchable when ``S`` lies in ``[D_MIN + 16, D_MAX - 16]``, that is ``20 <= S <= 4075``, which leaves 16 samples of drift margin at each end. The searchable lags are therefore ``ceil((20 - OFFSET)/4) <= LAG <= floor((4075 - OFFSET)/4)`` (lags 5 to 1,018 with OFFSET = 0). A winner outside them sets the sticky LAG_RANGE bit and returns to IDLE, with no automatic retry. The lag is checked only for a peak that the qualification accepted, so a rejected peak outside the searchable lags sets NO_PEAK and the sweep is repeated. Otherwise ``D <- S`` as integer part, with phase and fraction zero, unless a software DELAY write lands in the same cycle and wins (section Drift tracker).

Re-acquisition. A clamp in TRACK, when CTRL.AUTO is set, starts a new acquisition from FILL and counts a try. TRACK ends at the edge after the clamping update. An update at that edge still acts, and a clamp there counts no second try. Tries (clamps and rejected peaks) are counted from CTRL.START. A failed try that brings TRIES to the limit REACQ (0 to 15) or above ends the acquisition, and the sequencer sets REACQ_LIMIT and goes to IDLE. REACQ = 0 acts as 1. CTRL.START in any state restarts the acquisition and clears the count; CTRL.ABORT returns to IDLE and wins over START in the same write.

Reference valid. The bank address stage attaches a valid bit, high in TRACK, which travels with the data to ``ec_ref_valid``. ``ec_ref_valid`` thus rises with the first sample read at the delay loaded at ALIGN (ALIGN's own, or a software value written in the same cycle) and stays high in every cycle whose sample was addressed in TRACK.

Tracking loop budget
--------------------

The canceller's adaptation bounds the loop from a residual-error sample at the port to the first reference sample that uses the updated delay at 12 core cycles. The design uses 10, counting the edge that samples ``ec_err`` as 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where (wide floorplan; section Narrow floorplan gives 3.0's regions)
   * - 1
     - error input register
     - canceller ports, right edge
   * - 2
     - tracker product ``P``
     - tracker
   * - 3
     - loop filter, integrator and delay register (with clamp)
     - tracker
   * - 4
     - bank address registers, one set beside each macro, with the window valid bit
     - channel
   * - 5
     - the SRAMs latch the address
     - macros
   * - 6
     - DOUT registers, one set beside each macro
     - channel
   * - 7
     - rotation register
     - channel, middle
   * - 8
     - interpolator products
     - below the lower-row gap
   * - 9
     - adder tree
     - below the lower-row gap
   * - 10
     - ``ec_ref`` output register
     - right edge

The slow-corner SRAM read takes about 6.5 ns from clock to DOUT, so DOUT is registered beside its macro, and the rotation has a whole cycle for its wire across the array. The address and write-data registers sit beside each macro so that the macros' hold requirement (up to 0.85 ns) is met with local delay. Two cycles of the budget are spare, for a second multiplier or adder-tree stage should timing need them.

Timing budgets at 135 MHz
-------------------------

At 7.407 ns the pipeline above is unchanged: the tracking loop keeps its 10 cycles and its two spare ones. We budget each class of path that binds at the slow corner, from sign-off timing of the 1.4 layout at 8.695 ns (run 026) and of the 2.0 layout at 7.407 ns (run 032), with 5% OCV and 0.26 ns of setup uncertainty. ``make path-classes`` (``scripts/path_classes.tcl``) prints the worst path of each class split this way, at both corners on sign-off's parasitics, and counts the ``clk_core`` endpoints by slack.

SRAM read, ``B_CLK`` of a two-port macro to its DOUT register. The access is the macro's own and cannot be bought back, so the rest of the path must be close to nothing:

.. list-table::
   :header-rows: 1

   * - Part of the path, ns
     - 1.4 at 8.695 ns (run 026)
     - budget at 7.407 ns
     - 2.0 at 7.407 ns (run 032)
   * - period less uncertainty
     - 8.435
     - 7.147
     - 7.147
   * - capture clock later than the macro's, with reconvergence credit
     - +0.26
     - at least 0
     - +0.11
   * - access, ``B_CLK`` to ``B_DOUT``, derated, at the slew of the macro's clock pin
     - 6.70
     - 6.75
     - 6.75
   * - wire and buffers to the register
     - 0.35
     - at most 0.05
     - 0.00
   * - register setup, at the input slew that arrives
     - 0.41
     - 0.32
     - 0.32
   * - slack
     - 1.23
     - at least 0.03
     - 0.19

In 1.4 a repair buffer sat between the worst DOUT pins and their registers and drove 99 fF of wire and pins. The buffer cost 0.33 ns and its slow edge 0.1 ns more of setup. The read register therefore belongs at its macro's DOUT pins, driven by the pin alone: placement fixes each of the 96 read registers on the nearest free site within 12 um of its pin's column, in the first row outside the macro's halo and the placement blockages (the farthest 25.3 um from its pin), and the floorplan check fails the routed layout if any load of an SRAM's read-data pin is not a register within 40 um. We use no useful skew on this class. The read registers hang behind their bank's DOUT clock gate, whose branch reaches them 0.08 ns after the macro's clock pin with the derates applied (the capture's early arrival against the launch's late one), and the reconvergence credit for the part of the tree that both share adds 0.03 ns; the 0.6 ns skew limit counts the SRAM pins with every other ``clk_core`` sink. No rule holds that offset at zero or more, and the budget column has only 0.03 ns to spare, so a tree that clocked a read register earlier than its macro could use that up: sign-off's setup check judges it, and ``make path-classes`` shows the split on every layout.

``u_csr.lat`` to ``u_drift_tracker.product``: the canceller latency selects the stored slope, which the tracker then multiplies by the error, about 30 stages in one cycle. In 1.4 the path arrived at 8.33 ns, 0.08 ns too late for 7.407 ns, mostly through X1 cells that synthesis had chosen for 8.695 ns. Synthesis now maps for 7.407 ns, since its script takes the period from the constraints, and the layout's repair sizes what remains: the path arrives at 7.70 ns, with 0.53 ns of slack (run 032). No RTL change was needed.

``u_sequencer.multiplier`` to ``u_sequencer.product``: the quality test's shift-and-add, 32 stages. The same cause and the same fix: 7.70 ns of arrival and 0.56 ns of slack, against 8.35 ns in 1.4.

AFE lanes. The window is stated against each edge of ``rx_fclk``, so it does not move with the period: the maximum input delay and the half period shrink together, by 0.644 ns, and a lane's margins stay what its capture path makes them. The lanes must stay matched within 5 ps. On the first 2.0 layouts they were not: the placer left one lane's input buffer 23 um beside the fence and the others a row above it, at different distances from their pins, and the lanes spread over 10 ps of setup and 9 ps of hold at the slow corner (run 029). Placement now fixes each lane's input buffer on the fence's first row right above its pin, inside the fence, and the lane's two capture registers in the second and third rows, in lane order and centred on the buffers, so every lane has the same pin wire and nearly the same buffer load; the lanes then lie within 1 ps of one another, with at least 0.887 ns of setup and 0.617 ns of hold margin beyond the 0.2 ns at the slow corner (run 032; 0.907 and 0.583 ns in 1.4). ``make check-routed`` fails where they spread over more than 5 ps. The integration notes give the table.

Ports. The port budgets are fixed in ns, and the registers on the port paths sit at the pins, so they lose only the period's change: ``tx_ref`` keeps 1.40 ns, the canceller inputs 2.38 ns and outputs 2.84 ns at the slow corner.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Contents
   * - ``clk_core``
     - 8.695 ns (115 MHz part), 7.407 ns (135 MHz part)
     - chip clock generator
     - everything not listed below
   * - ``rx_fclk``
     - as ``clk_core``
     - forwarded by the AFE, asynchronous, drifting phase
     - DDR capture registers and the FIFO write side
   * - ``clk_apb``
     - 20 ns
     - asynchronous
     - APB3 slave and its half of the handshake
   * - ``test_clk_core``, ``test_rx_fclk``, ``test_clk_apb``
     - 40 ns
     - tester, one on each clock port
     - every register, in mode shift

The modes are ``func`` and ``shift``. In shift the tester drives the three clock ports from one 25 MHz source; the shift constraints declare a 40 ns clock on each port with the same waveform and time them together, so that each port counts from its own tree's mean arrival and the lockup latches between trees are still checked. ``test_mode`` is 0 in func and 1 in shift, and ``scan_en`` is 1 in shift. The eight scan chains are ordered by clock domain, with a lockup latch wherever a chain passes from one tree to another, and no chain ends on a synchronizer's first stage.

The kit's scan flops check setup and hold on both data inputs whatever ``SCE`` selects. Each mode therefore leaves out the input that it never samples: shift does not time the functional ``D`` pins, and func does not time the scan input ``SCD`` inside one clock. Paths into ``D`` from another tree are still bounded in shift, to the 40 ns period, with no hold check. So shift times the chains, the lockup latches, the resets straight from their ports and the clock gates, and adds no hold delay to functional paths. Capture is not a timed mode: a capture cycle clocks ``D`` pins, including those across trees, which no mode pads for the trees' difference in insertion, so test patterns capture one clock domain at a time (see the integration notes).

Reset ports in shift. ``test_mode`` bypasses the reset synchronizers, so each reset port reaches the reset pins of its registers directly, on every tree that it clears: ``core_rst_n`` the core registers, the FIFO write side's synchronizer on ``rx_fclk`` and the APB side's on ``clk_apb``, ``rx_rst_n`` the capture and FIFO write side on ``rx_fclk`` and the catch on ``clk_core``, and ``apb_rst_n`` the APB side. The tester changes a reset port only in the window of the other ports, 0 to 10 ns after the test clock's rising edge as it reaches each of those trees (their mean arrival). The shift constraints therefore give each reset port one input delay for each tree that it meets, found by a walk from the port through the reset nets' buffer trees, and check each in full at that tree's registers only. At another tree's registers the path is bounded to the 40 ns period, with no removal check. The integration notes give the window at the pins.

``rx_fclk`` is declared with a 50% waveform. Its 45 to 55% duty cycle matters only on the internal half-cycle transfers from the falling-edge capture register to rising-edge registers, which get an extra 5% of the period (0.435 ns at 115 MHz, 0.370 ns at 135 MHz) of setup uncertainty. Their hold uncertainty stays at the plain 50 ps. A pin's uncertainty replaces its clock's for setup and hold alike, so the constraints set both figures on those capture pins. Only transfers into a register's ``D`` pin count, so that a scan chain link between edges does not give a capture register's pin path the extra uncertainty. The pin window does not depend on the duty cycle.

AFE window. Each lane is valid from 1.3 ns before to 1.1 ns after every ``rx_fclk`` edge at the pins, and every lane must keep 0.2 ns of margin on each side. Stated against ``rx_fclk`` at its pin as delays from the opposite edge:

- maximum input delay ``T / 2 - 1.3 + 0.2``, rounded up to the picosecond: 3.248 ns at 115 MHz (``T`` = 8.695 ns) and 2.604 ns at 135 MHz (``T`` = 7.407 ns),
- minimum input delay ``1.1 - 0.2 = 0.9`` ns for both parts,

for the rising and, with ``-clock_fall -add_delay``, the falling edge. The capture registers sit in a fence directly above the AFE pins on a small ``rx_fclk`` tree whose insertion delay is matched to the data path, and the per-lane margin table comes from sign-off timing at both corners.

Port budgets. Every other budget counts from the mean clock arrival at the registers: ``tx_ref`` and ``tx_valid`` 4.3 ns in (the encoder is across the die), canceller ports 3.5 ns in and out, APB 9 ns in and out, in func ``test_mode`` and ``scan_en`` half a ``clk_core`` period and each scan port half the period of the clock whose register it meets (the specification's 50% of the port's clock), and every port 10 ns in shift. Inputs are driven by ``sg13g2_buf_4`` and outputs load 20 fF.

Forwarded clock input (release 3.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The AFE window is given at the block's pins, so it holds only as long as the AFE's clock driver and its data drivers reach our pins with the same delay. The AFE builds them alike, and they stay alike only if they see alike loads. Each lane's pin drives one ``sg13g2_buf_4`` on the capture fence's first row, right above the pin, so a lane shows 4.1 to 4.3 fF in the slow timing model, 4.3 to 4.4 fF in the typical and 4.5 to 4.6 fF in the fast. Up to release 3.0 the ``rx_fclk`` pin drove the first level of its tree directly: on the narrow layout that is seven buffers (four ``sg13g2_buf_16``, two ``sg13g2_buf_8`` and one ``sg13g2_buf_2``) over 42 fF of wire, 126 fF in all, about 30 times a lane's load. A driver's delay grows with its load, and a weak driver's grows fastest: at the slow corner an ``sg13g2_buf_1`` takes 0.11 ns into 4 fF and 0.64 ns into 126 fF, with a 0.8 ns edge. With clock and data drivers alike, the clock then reaches our pin later than the data by an amount that depends on the driver, and the margin table holds only for the ``sg13g2_buf_4`` that the constraints assume. On 3.0's layout (run 041) the least hold margin drops from 0.641 to 0.082 ns at the slow corner when an ``sg13g2_buf_1`` drives the clock and the lanes, and the least setup margin drops from 0.838 to 0.708 ns with an ``sg13g2_buf_16``.

From release 3.1, ``rx_fclk`` enters through a fixed input buffer of its own, made and placed like a lane's:

- The cell is the lanes' input buffer, ``sg13g2_buf_4``, found by query from the lanes' buffers, whose input shows 3.46, 3.70 and 3.99 fF in the slow, typical and fast Liberty.
- It stands on the capture fence's first row, centred over the ``rx_fclk`` pin on the nearest free site, as each lane's buffer stands over its pin, and it joins the fence. It is named ``clkbuf_rx_fclk_input`` and fixed.
- It drives the first level of the tree that the clock tree stage built below the port: seven buffers on 3.0's layout, whose cells and places 3.1 kept, one root buffer on the layout of release 3.3 and five buffers on that of release 3.4. The first level's net starts at the buffer and is routed again (section Changes of release 3.1 gives what that moved in 3.1).

The pin then sees the same cell through the same short wire as a lane, about 4.5 um on Metal2 and Metal3, so its capacitance equals a lane's to within the difference of those short wires, at every corner, and must lie within 1 fF of the lanes' in each of the three timing models. The buffer takes the 126 fF that the AFE's driver used to see. At the slow corner it drives them in about 0.28 ns with a 0.22 ns edge, the edge that the constraints' ``sg13g2_buf_4`` gave the first level in 3.0.

Why matched loads keep the drivers tracking. With equal loads, a clock driver and a data driver of the same kind have equal delays and give equal edges at our pins, so the driver's delay appears on both sides of every capture check and cancels. Behind the pins the clock and the lanes pass the same cell, whose delay follows its input edge alike whatever it drives: at the slow corner an ``sg13g2_buf_4`` takes 47 ps longer with a 97 ps input edge than with a 19 ps one, both at 1 fF and at 94 fF. What is left is the residue of the two sides' different loads behind the buffers (the clock buffer drives 126 fF, a lane's buffer two registers) and of the load mismatch at the pins, which the 1 fF bound limits.

Range of AFE drivers. The margin table holds for any AFE driver from the kit's ``sg13g2_buf_1`` to ``sg13g2_buf_16``, the same cell driving the clock and the six lanes. ``make check-routed`` times the lanes three times at both corners, for each part: with the constraints' ``sg13g2_buf_4``, with ``sg13g2_buf_1`` and with ``sg13g2_buf_16`` on ``rx_fclk`` and the lanes together. Each time every lane must keep its 0.2 ns on both sides and the six lanes must lie within 5 ps of one another, and under either end of the range each lane's margins must lie within 10 ps of the table's. On run 042's layout the residue with the pins matched is 7.1 ps at most, under ``sg13g2_buf_16`` at the slow corner, and 1 fF more on the clock pin or on every lane adds 0.8 to 3.4 ps, 8.4 ps at worst. ``make check-routed-fails`` shows the check failing on sign-off's parasitics with 126 fF, the load of 3.0's first level, added at the ``rx_fclk`` port. Run on 3.0's own layout, where the port still drives that level, the check fails as well.

Where the buffer enters. A scripted stage adds it to the routed database, after routing and ahead of the ECO stage (``flow/clock_input.tcl``). Placement keeps the buffer's site free with a placement blockage of its size, which the stage removes first. It takes the fill out, puts the buffer on its site, joins it between the port and the first level, legalizes with every other cell locked, routes the nets whose pins changed and puts the fill back. The ECO stage then times the result on extracted wires in every scene and repairs whatever fails, as it does after routing. So every stage up to routing stays 3.0's byte for byte, and every other cell keeps its place and every other wire its route, except where the router moves a neighbour's wire aside. Running the clock tree stage again from 3.0's placement would have put the buffer in ahead of the tree builder, but the builder, the timing repair behind it and the whole routing would then run again: the trees, thousands of repair buffers and every wire would come out new, and every closed path would have to close again, for a change to one net.

What the stage moves. The buffer adds its own delay to every ``rx_fclk`` sink, but the constraints' driver no longer sees 126 fF, which cost it 0.158 ns at the slow corner. The buffer passes a rising edge more slowly than a falling one into its 130 fF (0.276 against 0.238 ns at the slow corner), so on run 042's layout the rising-edge sinks come 130 ps later than in 3.0 and the falling-edge ones 107 ps later at the slow corner, and 55 and 46 ps later at the fast. The lanes' least setup margin therefore grows from 0.838 to 0.935 ns and their least hold margin shrinks from 0.641 to 0.511 ns at the slow corner, so the capture edge sits further from the window's centre than in 3.0 (setup less hold, 0.424 against 0.197 ns), with more than 0.5 ns beyond the 0.2 ns on both sides. The half-cycle transfer from the falling-edge capture register to the sample register gains 32 ps of setup slack from the edges' different shift. The crossings to ``clk_core`` are bounded with ``-ignore_clock_latency`` and do not see the insertion, and their synchronizers are unchanged. In func ``rx_rst_n`` is bounded in the same way and has no hold or removal check, so its recovery slack is unchanged; in shift its input delays count from the trees' mean arrival, and at the slow corner its removal slack at the reset synchronizer moves from 0.861 to 0.849 ns, while at the catch it stays at 0.597 ns. The shortest ``rx_rst_n`` pulse that acts (section Resets) follows the reset nets, which do not change. In shift the ``test_rx_fclk`` tree is later too: where chain 0 passes to ``clk_core`` at the slow corner the lockup latch's hold slack moves from 0.56 to 0.57 ns and the setup slack of the path from it into ``clk_core`` from 19.04 to 18.93 ns. Section Changes of release 3.1 gives the release run's figures.

Speed grades
^^^^^^^^^^^^

The block has two parts that differ only in the ``clk_core`` and ``rx_fclk`` period: 8.695 ns (115 MHz) and 7.407 ns (135 MHz). Everything else, the function, the ports, the pins, the outline and every other target, is the same, and one layout serves both. It is synthesized and laid out at 7.407 ns, the harder case, and signed off under the configuration of each part (``signoff/dalry_eca_135.toml`` and ``signoff/dalry_eca.toml``), so one set of masks serves both.

One functional SDC serves both parts. It reads the period from the variable ``CORE_PERIOD``, which the flow sets to the layout's 7.407 ns and each sign-off configuration sets for its part in its modes, and computes every figure that follows from the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - 115 MHz
     - 135 MHz
   * - ``clk_core``, ``rx_fclk`` period ``T``
     - 
     - 8.695 ns
     - 7.407 ns
   * - ``rx_fclk`` falling edge
     - ``T / 2``
     - 4.3475 ns
     - 3.7035 ns
   * - AFE maximum input delay
     - ``T / 2 - 1.3 + 0.2``, rounded up to the ps
     - 3.248 ns
     - 2.604 ns
   * - AFE minimum input delay
     - ``1.1 - 0.2``
     - 0.9 ns
     - 0.9 ns
   * - setup uncertainty on half-cycle ``rx_fclk`` transfers
     - 0.26 ns plus ``0.05 T``
     - 0.695 ns
     - 0.630 ns
   * - hold uncertainty on half-cycle ``rx_fclk`` transfers
     - 0.05 ns
     - 0.05 ns
     - 0.05 ns
   * - ``test_mode`` and ``scan_en`` in func, scan ports in func
     - ``T / 2`` (scan ports: half their own clock's period)
     - 4.3475 ns
     - 3.7035 ns
   * - bound on the crossings between ``clk_core`` and each of ``rx_fclk`` and ``clk_apb``, and on ``rx_rst_n`` and ``core_rst_n``
     - ``T``
     - 8.695 ns
     - 7.407 ns

The shift constraints do not depend on the part. The bench runs each part at its own period (its ``+period_ns``), and the 135 MHz part's design file, which make writes from ``design.json`` (``make design-135``), adds that to every bench run and gives the clocks their period, so that the workload's power is counted at 135 MHz. The locked limits of each part are ``signoff/dalry_eca.limits.toml`` and ``signoff/dalry_eca_135.limits.toml``.

``rx_fclk`` and ``clk_apb`` share no path: the scan chains run through the ``rx_fclk`` registers first, then ``clk_core``'s, then ``clk_apb``'s, so no chain link joins the two, and no functional path does.

Closing the layout at 7.407 ns closes the 115 MHz part too, because every check is at least as hard at 135 MHz. Setup and the bounds scale with the period, and no hold or removal check gets harder with a longer one. The duty-cycle term would have been the exception: up to 2.0's first layout (run 028) it was also added to the hold uncertainty of the half-cycle capture pins, where it reached same-edge checks such as the removal check of the sample register's reset and was 0.065 ns larger at 115 MHz than at the 135 MHz that hold repair worked to. The hold check of a half-cycle transfer lies at least 45% of a period from its launch, so the duty cycle cannot bind it, and the term is now on setup alone, while those pins keep the plain 50 ps of hold. Sign-off of both parts on the one layout shows the result.

Clock-domain crossings
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - FIFO write pointer (Gray, 4 bits)
     - clk_core
     - three-stage synchronizer, cleared by the core side's ``rx_rst_n`` clear
   * - FIFO entries
     - clk_core
     - qualified by the synchronized write pointer
   * - APB request (level)
     - clk_core
     - ``sync_2ff``; address, write data and direction held in APB-side registers without reset, qualified by it
   * - core acknowledge (level)
     - clk_apb
     - ``sync_2ff``; read data and error held in core-side registers, qualified by it
   * - core-in-reset flag (``reset_sync`` of ``core_rst_n`` on ``clk_apb``)
     - clk_apb
     - ``sync_2ff``, because the flag falls asynchronously
   * - ``core_rst_n``
     - rx_fclk, clk_apb
     - ``reset_sync``, asserted asynchronously
   * - ``rx_rst_n``
     - clk_core
     - ``reset_sync`` on ``clk_core`` (the catch), then ``sync_2ff``, used as a synchronous clear of the FIFO read side
   * - each reset in its own domain
     - its domain
     - ``reset_sync``

Resets
------

Each domain has its own active-low reset port. Each is asserted asynchronously and released through a two-register ``reset_sync``. In ``test_mode`` the synchronizers are bypassed, so reset is controlled from its port. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
     - Minimum low time
   * - ``core_rst_n``
     - all core logic and registers (back to their reset values, IDLE, ``D = D_MIN``); the FIFO write side through its ``reset_sync``; the APB side sees it and answers every access with PSLVERR
     - the APB side's state
     - 100 ns
   * - ``rx_rst_n``
     - the assembled-sample register and the FIFO write side at once (the two half-sample registers have no reset); the FIFO read side by a synchronous clear that acts at every core edge from the third or fourth after the fall to the fourth or fifth after the rise, which also masks its distance check; the read side restarts (STATUS.FIFO_RUN rises) at the eighth or ninth core edge after the rise, or the tenth when the rise falls within the recovery window of the write side's synchronizer, and the restart counts as one slip and sets RESTART
     - all core state; TRACK continues with ``ec_ref_valid`` high
     - 40 ns; any pulse from 1 ns acts the same
   * - ``apb_rst_n``
     - the APB slave and its half of the handshake
     - every core register; a request the core has already taken completes whole
     - 60 ns

The minimum lengths are the same for both parts. Each rests on ``clk_apb`` periods, on the kit's pulse widths or on a count of core periods that is covered with margin at 115 MHz and is shorter at 135 MHz. The shortest ``rx_rst_n`` pulse that acts was measured on the 2.0 layout at both parts' constraints (section Changes of release 2.0).

Derivation of the minimum lengths:

- ``rx_rst_n`` clears the assembled-sample register and the FIFO write side through ``u_rx_reset``, asserted asynchronously. On ``clk_core`` it is caught by a second ``reset_sync``, ``u_rx_reset_catch``, whose output falls with the port and rises on the second core edge after the port rises. A ``sync_2ff`` hands that to the read side as a synchronous clear. The catch's second register samples only its first, which changes between edges only when both are being reset, so the first stage of ``u_rx_reset_core`` is the only core register that samples a value that changes asynchronously. Every register that the pulse has to clear is therefore reset asynchronously, and a pulse acts completely as soon as it is wide enough at the reset pins of the cells. The kit's minimum pulse width on ``RESET_B`` of the flip-flops used is at most 0.5 ns at the slow corner at the slews of these nets, and the reset nets make a pulse narrower by far less than that, so 1 ns is the shortest pulse that is guaranteed to act (sections Changes of release 1.2 and Changes of release 1.3 give the measured figures). A pulse from 1 ns to 40 ns does exactly what a long reset does: the write side and the read side are cleared, and the restart is reported as one slip, with RESTART. A pulse shorter than 1 ns is outside the specification, since it may reach some of these registers and not others.
- The minimum for a full ``rx_rst_n`` reset stays 40 ns. The integration notes and the chip's reset generator are built for it, and nothing is gained by a shorter figure; the block now meets it with margin instead of by a count of core periods, as 1.1 did.
- ``rx_rst_n`` and ``core_rst_n`` released close together. ``u_rx_reset_core`` is held at its released value by the core reset and starts to sample the catch at the third core edge after ``core_rst_n`` rises. If the catch has released by then, the read side starts cleanly and reports no slip, otherwise it is cleared once more and reports one slip, with RESTART. So no slip is reported when ``rx_rst_n`` rises one core period or more before ``core_rst_n``, one slip is reported when it rises one core period or more after it, and either can happen in between. In 1.1 the core side sampled the port itself, so this window lay about two core periods later.
- After ``rx_rst_n`` rises, the write side stays in reset until its ``reset_sync`` releases at the second ``rx_fclk`` rising edge. The sample whose upper half is presented at the first rising edge after the rise is therefore not taken. The first one taken has its upper half at the second rising edge, or at the third when the rise falls within the synchronizer's recovery window, and is written to entry 0 two edges later. The read side starts one entry behind the synchronized write pointer once the distance is 2, so that first sample is never read, and the first sample read is the second or third written.
- ``core_rst_n`` must hold the core's request synchronizer in reset until the APB side has dropped an outstanding request. The APB side sees the reset through ``reset_sync`` and a ``sync_2ff`` (the flag falls asynchronously, so it is synchronized before the transfer logic reads it) and drops the request one edge later: at most four ``clk_apb`` periods, 80 ns. The core's own ``reset_sync`` adds two core cycles after the release. Five ``clk_apb`` periods, 100 ns, cover that with margin.
- ``apb_rst_n`` must cover the APB side's ``reset_sync`` and the acknowledge synchronizer: three ``clk_apb`` periods, 60 ns.

Why the FIFO's read side is cleared synchronously. ``rx_rst_n`` clears the write pointer at once. If it also cleared the core-side read pointer and synchronizers asynchronously, their outputs would change inside the setup window of the decimator and the sequencer, which are not in reset, and a mixed pointer value could reach them. The core side therefore takes ``rx_rst_n`` through the catch and ``sync_2ff`` as a synchronous clear. The write pointer's synchronizer has three stages. A pointer value captured while the reset changed it enters the first stage at the first core edge after the fall and reaches the third at the third edge. The clear is asserted after the second or third edge, so it acts at the third or fourth, where it loads zero into the three stages and every read-side register, and the distance check is masked while it is in force. When the synchronizer's first stage misses the fall at the first edge, the mixed value sits in the third stage for one cycle, and the clear at the fourth edge still decides every read-side register. That margin is zero cycles, so the clear must gate every register that reads the third stage directly from ``u_rx_reset_core``, with no register between them; the RTL does so. ``core_rst_n`` reaches the write side through ``reset_sync``, asserted asynchronously, which is safe there because the whole write side is then in reset.

Why the APB request holds its address without reset. An ``apb_rst_n`` that falls while the core is taking a write must not change the address or data under it. The APB side loads them into registers without reset when a request starts, and only the request level is reset. The core either has taken the request whole, and completes it, or never sees it.

Floorplan
---------

The outline is an L: a bounding box of width ``W`` and height ``H`` with the AFE's notch (``W/2`` by ``H/2``) removed at the lower left. This section describes the wide box of releases 1.0 to 2.0, which is wider than tall; release 3.0's narrow box and its arrangement are in section Narrow floorplan (release 3.0). The top arm is the full width of the upper half; the right arm is the right half of the lower half.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Top arm, upper part
     - the eight two-port macros in two rows of four, upper row R0 and lower row MX, pin edges facing one horizontal channel of at least 80 um, with a gap in the lower row at its middle
   * - Channel
     - address and write-data registers and DOUT registers beside each macro, rotation register at the middle
   * - Top arm, lower strip
     - capture fence at the notch's inner corner, FIFO, receive decimator
   * - Right arm
     - interpolator below the lower-row gap, tracker and canceller port registers at the right edge, transmit decimator, three-level history with the single-port macro beside the correlator lanes, sequencer, registers
   * - Top right column
     - APB slave and handshake

AFE pins lie on the notch's upper edge within about 200 um of the inner corner, with ``rx_fclk`` between the third and fourth lanes and ``rx_rst_n`` beside them. Transmit and canceller ports are on the right edge of the right arm, APB on the top edge above the right column, test ports on the right edge above the canceller ports, and ``core_rst_n`` and ``clk_core`` on the right edge. No macro is rotated by 90 degrees. The notch gets hard placement and routing blockages on every layer. The scripts find macros and pins by query and place them from these rules.

Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1. TopMetal2 stays free for the chip. The macros block Metal1 to Metal4, so the grid crosses their Metal4 supply pins with Metal5 straps. Static drop is at most 3% per rail. The rows stop one row inside every horizontal edge of the L and one site inside every vertical one, the notch's edges included, so that the cells' rails and the TopMetal1 straps, which are the block's supply pins, stay inside the outline.

Size and outline
^^^^^^^^^^^^^^^^

The outline comes from the synthesized area (cells after scan replacement, plus the nine macros) at 52% of the L's area. The channel between the macro rows is at least 80 um, because 40 um channels between stacked IHP SRAMs have failed global routing, and the single-port macro sits in the right arm so that the top arm holds only the two rows, the channel and the lower strip. If the arrangement does not fit the outline, the arrangement changes, never the utilization. The outline's figures, and the lane count chosen from the first synthesis, are recorded below once they are measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - 2P macro
     - 402.61 x 219.77 um, eight
     - the kit's LEF
   * - 1P macro
     - 236.8 x 191.34 um, one
     - the kit's LEF
   * - macro area
     - 753,162 um2
     - sum of the above
   * - synthesized cells, 32 lanes
     - 22,887 (3,671 registers)
     - first synthesis, run 001
   * - cells per lane
     - about 180
     - synthesis at 16, 32 and 48 lanes
   * - synthesized cells, 48 lanes
     - 25,655 (4,057 registers)
     - run 002
   * - placed instances, 48 lanes
     - 29,344 (ties, port and repair buffers added)
     - run 002
   * - outline at 48 lanes
     - 2,279.04 x 1,368.36 um box, L area 2,339,552 um2
     - run 002
   * - macro channel, lower strip, right column
     - 101.5 um, 132.3 um, 274.2 um
     - run 002

Lane count. The lane count is the block's sizing parameter. At 32 lanes the placed design had 26,265 instances, and each lane adds about 180 cells, so even 48 lanes, the top of the accepted range, stays below the planned 32,000. We set ``LANES = 48``, the nearest to the plan, and correct the planned size to about 29,000 placed instances before the clock tree and hold repair, which add roughly 1,000 to 2,000. With 48 lanes a sweep of all 1,024 lags takes 22 passes (23,936 cycles) instead of 32.

RTL freeze
^^^^^^^^^^

The RTL is frozen as of run 005, the first run whose whole sign-off passed. Its outline is fixed from that netlist: 25,725 synthesized cells and 4,057 registers at 48 lanes, 463,884 um2 of cells at their scan size and 753,162 um2 of macros, which at 52% ask for 2,340,473 um2 of L. Snapped to the sites and rows with the macro arrangement's aspect ratio, that gives a bounding box of 2,280.00 x 1,368.36 um and an L of 2,339,896 um2 (the notch is 1,140.00 x 684.18 um). The floorplan script now takes this box as given. Coverage at freeze is 99.7% of lines and 98.5% of branches. Later RTL changes need a reason from a report, a review or a failing test, and keep this outline. Release 1.1 changed the RTL to lower the workload power, each change with the line of the power table that it acts on (section Power), and kept the outline.

Release 1.2 was a functional ECO on the routed layout of 1.1: its two RTL changes were kept as patches in ``eco/`` and built on 1.1's layout, which the 1.1 flow rebuilt from the frozen sources. Release 1.3 is a new base. The two patches are applied to ``rtl/``, which therefore holds the released function again, and the layout is laid out from synthesis on the 1.2 floorplan with the spare cells of section Spare cells. This changes the layout scripts of 1.1 and 1.2 (placement builds the spare groups, the clock tree step gives the capture registers their own leaf, and the shift constraints time the reset ports against each tree), so 1.3 is a new freeze of the layout: the outline, pin order, macro places and power grid stay those of 1.2, and everything else is laid out again. Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits, as the README says.

Release 2.0 is the next new base. ``rtl/`` and ``tb/`` hold the released 1.4 function and bench (section The first change: release 1.4), and ``eco/`` holds no patch again. The layout is laid out from synthesis at 7.407 ns on the same floorplan, with the same grid and the same spare-cell plan, for both speed grades (section Speed grades). The outline, pins and pin order, macro places and power grid stay those of 1.3 and 1.4.

The ECO path stays in the flow for the next change, with 2.0's layout as its base:

- A change is kept as patches in ``eco/``, which make applies to a copy of ``rtl/`` (``make eco-rtl``) and synthesizes with the same script and settings. With no patch, as in 2.0, the copy equals ``rtl/``.
- A clean checkout gets the base by running the flow from synthesis (``make eco`` builds its last stage), which repeats the release layout byte for byte at ``THREADS=6``. ``make base-check`` compares the SHA-256 of that DEF with the release run's, kept in ``eco/base.sha256``, and every later step of an ECO starts only when they agree.
- ``make eco-diff`` finds the points whose function changed, by an equivalence check of the base synthesis netlist against the patched copy's, with registers paired by name, and ``make eco-patch`` writes the new fan-in cones of those points (``scripts/netlist_diff.py``). A pin whose new cone is already a net of the base is joined to that net. The cone writer takes new registers on a free-running clock only.
- ``flow/functional_eco.tcl`` builds the cones in the routed database, places the new cells on free sites beside their connections with every other cell fixed, makes the new registers scan flops on the nearest ``clk_core`` leaf net and stitches them into the nearest chain, sweeps cells left driving nothing (never a ``spare_*`` cell), and routes the touched nets by incremental global and detailed routing. ``flow/functional_eco_route.tcl`` repairs slew, fanout and hold on the touched nets only, with extracted parasitics at both corners, and writes the final database, DEF, netlist and parasitics.
- ``make compare-layouts`` reads the base and the ECO layouts and lists the cells added, removed and moved, the nets whose wiring changed, and whether the outline, pins, macros, power grid and clock-tree cells are unchanged; a cell of the base that moves fails it unless it is listed with its reason. An ECO gets a sign-off configuration of its own with the same limits, a frozen table against the base and a goal of no moved cell, as release 1.2's had.

These stages add cells on free sites, so they change the base layers. A metal-only change instead uses the spare cells, as section Spare cells describes. Release 1.4 did that with a stage of its own, ``flow/metal_eco.tcl``, and its checks (``make compare-eco``, ``make gds-xor``, ``make eco-paths``), which stay at commit ee9616c; the next metal-only change starts from them.

A release laid out again from synthesis on the same outline, as 1.3 and 2.0 were, keeps the outline, the pins and their order, the macro places and the power grid of the release before, while every other cell may move. Release 3.0 changes the outline, so ``make compare-releases`` holds it to release 2.0 where it must match and lists the rest. It builds the layout of release 2.0 from its commit edaf0e4 in a checkout of its own under ``build/release-2.0`` (``make eco THREADS=6``, about eight minutes) and fails unless its DEF has the SHA-256 kept in ``eco/release-2.0.sha256``. A build that already has that hash is reused. (At 2.0 the same target built release 1.4 from commit ee9616c, and at 1.3 release 1.2 from commit 732e048.) It then checks that ``rtl/`` and ``tb/`` equal 2.0's, compares the two layouts, and writes ``compare_releases.txt`` among the build's reports. Cells are paired by instance name and counted by kind (registers, logic, buffers, hold and delay cells, clock tree, diodes, ties and macros) as kept, moved, resized, added or removed, with the median, 90th percentile and largest distance moved, and the added and removed cells are listed by name. Fill is counted apart. After a new synthesis the numbered names of logic cells pair unrelated cells, so only the registers, clock gates, macros and named repair cells are compared in a meaningful way. The nets whose wiring changed are counted. Each signal pin must keep its name, direction, layer and shape and its place in the order along its edge, and the supply nets must stay; the outline, every pin's place, the macros' places and the grid are listed as changed by design. ``make compare-releases-fails`` shows that a pin shape made twice as wide and two neighbouring pins of the right edge swapped each fail.

Placement by unit
^^^^^^^^^^^^^^^^^

The picture shows the final layout of the release run 053 (``eco.def``, SHA-256 ``d943426d8da3...``), release 3.4 on the narrow outline of section Narrow floorplan (release 3.0), with every placed cell coloured by its unit. The layout holds 34,189 placed standard cells besides fill and decap. Synthesis flattens the block and keeps instance names only on registers, clock gates and macros, so 4,252 cells are matched by name (``u_rx_fifo...``), 19,020 logic cells take the unit of the first registers their output reaches, and 26 that reach none take the unit of the registers that feed them. The 9,736 cells that belong to no unit are grey: 1,113 clock-tree cells, 4,194 hold, repair and port buffers, 2,750 tie cells, 1,660 antenna diodes, the two scan lockup latches, the 14 cells of the top level's synchronizers and three logic cells that the attribution leaves without a unit. There are 217 more tie cells than in run 050 because the 1,341 constant pins of registers and latches (1,332 of them ``RESET_B``) are now driven directly by 224 tie cells, at most eight pins to each, where run 050 reached all but three of them through 270 buffers and inverters under five tie cells. The 1,155 cells of the spare groups (the spares and their ties) are the dark grey blocks, and fill and decap cells are left out. The two decimators share a colour and are labelled at their centroids. The legend sits in the AFE notch, which holds no cells, and the small black box at the notch's inner corner is the capture fence.

.. image:: units.png
   :width: 600
   :alt: placed cells of run 053 coloured by unit, over the nine SRAMs and the narrow L

``make units-picture`` draws it from the DEF named by ``UNITS_DEF`` (by default the build's final ``eco.def``) and prints the figures used here. ``UNITS_RUN`` gives the run named in the picture. The target rebuilds nothing, so a release layout can be drawn from wherever it lies.

Coordinates are in um from the lower left corner of the bounding box, so the notch is x < 799.7 and y < 975.2. The drawing script measures its regions from the two-port macros, and a point counts in the first region of this list that holds it:

- right arm: x > 799.7 below the notch's height.
- right column: x > 1,304.1, the right edge of banks 2 and 5, above the notch's height.
- channel: y 1,387.8 to 1,719.9, from the top of row C to the bottom of row A. Besides channel A it takes in row B with the gaps around its macros, the corridor and a 10.8 um strip along the top of the bay.
- lower strip: y 975.2 to 1,168.0, from the notch's edge up to row C, which takes in the lower part of the bay.
- beside macros: the rest of the top arm left of the right column, mainly the bay's upper part beside bank 7.

Centroids are weighted by cell area. Cells cover 97.1% of the free rows in the lower strip and 51.9% in the channel, 37.8% in the right arm, 34.0% in the right column and 15.2% beside the macros.

.. list-table::
   :header-rows: 1

   * - Instance
     - Planned region
     - Cells
     - Centroid
     - Where the cells are
   * - ``u_afe_capture``
     - capture fence
     - 24
     - 749, 991
     - lower strip 100%
   * - ``u_rx_fifo``
     - lower strip, beside the fence
     - 511
     - 874, 883
     - right arm 100%
   * - ``u_rx_decimator``
     - right arm, upper left at the notch's corner
     - 1,645
     - 910, 422
     - right arm 100%
   * - ``u_tx_decimator``
     - channel A's east end
     - 1,398
     - 1,183, 1,661
     - channel 50%, right column 49%
   * - ``u_tx_history``
     - channel A and the lower strip, the rotation under bank 7
     - 1,323
     - 608, 1,446
     - channel 54%, lower strip 43%
   * - ``u_interpolator``
     - lower strip beside the rotation, and the bay
     - 3,607
     - 784, 1,028
     - lower strip 93%, right arm 6%
   * - ``u_drift_tracker``
     - up the right column
     - 3,943
     - 1,439, 1,031
     - right column 70%, right arm 29%
   * - ``u_coarse_correlator``
     - right arm, around the single-port macro
     - 9,551
     - 1,185, 696
     - right arm 80%, lower strip 9%, right column 7%, beside macros 3%
   * - ``u_sequencer``
     - right column
     - 550
     - 1,267, 1,301
     - beside macros 71%, right column 26%, lower strip 2%
   * - ``u_csr``
     - right column
     - 611
     - 1,374, 1,432
     - right column 84%, beside macros 16%
   * - ``u_apb_slave``
     - right column, under the top edge
     - 135
     - 1,438, 1,758
     - right column 99%

The registers of the tracking loop, by its edges, and those at the ends of the data path lie as follows. For the bank registers the last column counts the banks whose set has its mean x within its own macro's width.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
     - Count
     - Centroid
     - x
     - y
     - Within the macro
   * - 1
     - error input
     - 12
     - 1,572, 1,005
     - 1,545 to 1,589
     - 985 to 1,022
     -
   * - 2
     - tracker product
     - 29
     - 1,497, 1,122
     - 1,428 to 1,562
     - 1,106 to 1,147
     -
   * - 3
     - integrator
     - 48
     - 1,542, 1,386
     - 1,482 to 1,589
     - 1,302 to 1,457
     -
   * - 3
     - delay
     - 32
     - 1,427, 1,418
     - 1,394 to 1,473
     - 1,329 to 1,487
     -
   * - 4
     - bank read address
     - 72
     - 644, 1,674
     - 518 to 801
     - 1,642 to 1,703
     - 3 of 8
   * - 6
     - DOUT
     - 80
     - 494, 1,541
     - 9 to 1,208
     - 1,159 to 1,710
     - 8 of 8
   * - 7
     - rotation
     - 80
     - 505, 1,093
     - 370 to 658
     - 996 to 1,140
     -
   * - 8
     - interpolator products
     - 140
     - 657, 1,049
     - 391 to 918
     - 981 to 1,159
     -
   * - 9
     - adder tree
     - 18
     - 853, 991
     - 790 to 914
     - 958 to 1,041
     -
   * - 10
     - ``ec_ref``
     - 16
     - 1,578, 859
     - 1,578
     - 799 to 920
     -
   * -
     - bank write address
     - 72
     - 628, 1,539
     - 202 to 1,283
     - 1,140 to 1,707
     - 8 of 8
   * -
     - bank write data
     - 80
     - 544, 1,537
     - 42 to 1,318
     - 1,140 to 1,744
     - 8 of 8
   * -
     - capture sample
     - 12
     - 755, 995
     - 715 to 791
     - 981 to 1,004
     -
   * -
     - receive FIFO entries
     - 96
     - 863, 873
     - 809 to 937
     - 815 to 947
     -
   * -
     - correlator receive input
     - 28
     - 1,145, 684
     - 1,068 to 1,187
     - 626 to 743
     -
   * -
     - transmit input
     - 10
     - 1,514, 696
     - 1,412 to 1,550
     - 652 to 716
     -
   * -
     - three-level packing
     - 16
     - 1,431, 427
     - 1,377 to 1,484
     - 403 to 455
     -

The macros, the capture fence, the transmit decimator, the transmit history with its rotation under bank 7, the correlator lanes, the CSRs and the APB slave are where the plan puts them. The write address, write data and DOUT registers of every bank lie within their own macro's width.

Five groups of cells are placed by constraint in ``flow/place.tcl``. Every other cell is placed by the global placer from wire length, density and timing.

- The 16 ``ec_ref`` registers and the ``ec_ref_valid`` register, found as the registers that reach an output port through buffers alone, are fixed on the free sites nearest their pins before the first spread. The 16 stand in one column at x 1,578, y 799 to 920.
- Each AFE lane's input buffer is fixed on the capture fence's first row right above its pin, and the lane's two capture registers on the second and third rows (the rising-edge one on the second), side by side in lane order and centred on the buffers. All 24 cells of ``u_afe_capture`` lie inside the fence, which spans x 675.7 to 799.7 and y 979.0 to 1,005.5.
- The site over the ``rx_fclk`` pin, between the third and fourth lanes, is kept free by a placement blockage. The clock input stage removes it after routing and puts the clock's input buffer there, level with the lanes' buffers.
- After timing-driven placement, every register that an SRAM's read data pin drives is fixed on the nearest free site within 12 um of the pin's column, in the first row outside the macro's halo and the placement blockages.
- The spare groups are fixed on free rows before legalization, beside the registers that the ports and the macros meet and then on a grid, as section Spare cells describes.

Where the placement differs from the plan, or the plan leaves it open:

- The tracker climbs from the canceller ports towards channel A, as section Wire lengths at 135 MHz plans, but stops short of it. Its error input registers sit at the right edge at (1,572, 1,005), 200 to 300 um above their pins (y 703 to 791), the product sits at (1,497, 1,122) in the right column, and the integrator and the delay register reach y 1,487, level with row B. Of its cells 70% are in the right column and 29% in the right arm, most of those between the pins' height and the notch's (y 720 to 962). The other 21 lie at the lower strip's east end, while run 050 had a quarter of the tracker in the bay and the lower strip.
- All 72 bank read address registers gather in channel A at x 518 to 801, including those of banks 6 and 7, whose macros face the lower strip. That span lies inside the second macro column, so only the sets of banks 1, 4 and 7 lie within their own macro's width. They are left to the placer. On run 019's wide layout, fixing each set beside its macro cut the estimated power of its wires to the macro (``scripts/unit_wires.tcl``) from 28 to 7 uW, but the shared address logic then fanned out to eight places and the two sides together rose from 57 to 68 uW.
- Hold repair put 83 buffers in front of the 72 read address pins (``B_ADDR``) of the two-port macros, 162 in front of their 72 write address pins (``A_ADDR``) and 118 in front of their 128 write data pins (``A_DIN``).
- The rotation register sits in the lower strip under bank 7 (x 370 to 658), as planned, and the interpolator fills the lower strip around it, mostly between x 385 and 881, rather than the bay. Its product registers lie beside the rotation register, whose 80-bit output is the heaviest link of the block, and its adder tree at the notch's corner, so the sum crosses the right arm to the ``ec_ref`` registers, whose centroid lies about 860 um (Manhattan) from the adder tree's. Of the interpolator's 234 cells in the right arm, 194 sit near the right edge around the fixed ``ec_ref`` registers and 40 at the notch's corner.
- The receive FIFO lies in the right arm at the notch's corner, right of and below the capture fence (the 5th to 95th percentiles of its cells span x 810 to 930 and y 822 to 947), rather than in the lower strip beside the fence.
- The receive decimator lies below the FIFO along the notch's edge rather than at the notch's corner (x 828 to 1,008 and y 293 to 550), left of the three-level history's macro and below and left of the correlator's receive input registers. Its centroid lies about 500 um (Manhattan) from the FIFO's, against 1,050 um in run 050.
- The transmit input registers stay in the right arm at (1,514, 696), towards the transmit ports on its right edge, while the transmit decimator sits at channel A's east end beside the write data registers, so the transmit sample crosses from the right arm to channel A.
- About a fifth of the correlator leaves the right arm above the notch's height. Of its cells 9% lie in the bay's lower part (x 1,047 to 1,295, in the lower strip), 7% in the right column and 3% in the bay's east side beside the sequencer.
- The three-level packing registers lie above the single-port macro at x 1,377 to 1,484, y 403 to 455, in front of its pins.
- The sequencer lies mostly in the bay's upper east corner under bank 5 rather than in the right column (71% of its cells, at x 1,199 to 1,300 and y 1,253 to 1,378). The CSRs stand beside it in the right column, next to the tracker's integrator and delay register, and the APB slave sits under the top edge.

Narrow floorplan (release 3.0)
------------------------------

The chip's next floorplan gives the block a slot at most 1,600 um wide. Release 3.0 lays the released 2.0 function out again for both speed grades in an L of that width with the area frozen at RTL freeze. The ports keep their edges and their order along each edge. The make variable ``FLOORPLAN`` chooses the arrangement: ``wide`` is the box of releases 1.0 to 2.0 and ``narrow`` this one. Until the release run of 3.0 passes, ``wide`` stays the default, so that ``make signoff`` still builds release 2.0.

Outline
^^^^^^^

The box keeps the frozen area of 2,280.00 x 1,368.36 um. Its half width is snapped down to the 0.48 um site from 800 um, and its half height to the nearest 3.78 um row, which is what ``flow/floorplan.tcl`` computes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wide (1.0 to 2.0)
     - Narrow (3.0)
   * - bounding box
     - 2,280.00 x 1,368.36 um
     - 1,599.36 x 1,950.48 um (3,332 sites, 516 rows)
   * - box area
     - 3,119,861 um2
     - 3,119,519 um2 (-0.011%)
   * - L area
     - 2,339,896 um2
     - 2,339,640 um2
   * - notch
     - 1,140.00 x 684.18 um
     - 799.68 x 975.24 um
   * - top arm, right arm
     - 2,280.00 x 684.18, 1,140.00 x 684.18 um
     - 1,599.36 x 975.24, 799.68 x 975.24 um

The limits give the box area a range of 0.15% either way, and the floorplan check holds the width to 1,600 um and the area to that range. The cells and macros of 2.0 fill 55.3% of the L on either outline.

Macros
^^^^^^

Four two-port macros need 1,610.4 um side by side, more than the box, and the right arm is 799.68 um wide, so it takes only one per row. The eight banks therefore stand in three rows in the top arm, from its left edge, and the single-port macro stays in the right arm. No macro is turned by 90 degrees. Columns are 402.61 um wide with 10.19 um between the first two and 80.27 um between the second and third (the corridor below). Each column starts on the first site that keeps its spacing.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - y, um
     - Banks (columns)
     - Pins face
   * - A
     - R0
     - 1,719.90 to 1,939.67
     - 0, 1, 2 (x 5.76, 418.56, 901.44)
     - down, channel A
   * - B
     - MX
     - 1,398.60 to 1,618.37
     - 3, 4, 5 (same columns)
     - up, channel A
   * - C
     - R0
     - 1,168.02 to 1,387.79
     - 6, 7 (first two columns)
     - down, the lower strip
   * - single-port
     - MX
     - 151.20 to 342.54
     - three-level history (x 1,361.76, flush with the core's right edge)
     - up, into the right arm

The spaces between them:

- Channel A, between rows A and B, is 101.5 um. Both rows face it, so it keeps the 80 um that stacked IHP SRAMs need to route, and it holds the address, write-data and DOUT registers of banks 0 to 5.
- Rows B and C stand back to back, 10.8 um apart, with a placement blockage between them. No pin faces that gap.
- Row C's pins face the lower strip, 192.8 um deep down to the notch's edge, where banks 6 and 7 have their registers beside the capture fence and the FIFO.
- The corridor, 80.27 um between the second and third columns, runs from channel A down to the bay. Rows B and C form a wall 450.35 um high that no signal layer crosses (the macros block Metal1 to Metal4, and Metal5 runs horizontally), so without the corridor every wire from channel A to the logic below would go round through the right column.
- The bay is row C's third place, 482.9 um wide with the corridor and 423.4 um high, open to the right arm below and the right column beside it.
- The right column, 285.3 um wide from x 1,314.05, holds the APB side under the top edge.

The alternative with six macros in the top arm and a facing pair in the right arm was set aside: the pair's channel would lie about 1,350 um below channel A, so the bank address buses and the rotation would span both arms, and the pair would take the right arm's upper part, where the receive path, the tracker and the canceller ports meet.

Regions
^^^^^^^

Each unit goes where its heaviest links are short. Timing-driven global placement places all but the capture registers, the lanes' input buffers and the ``ec_ref`` registers, which are fixed as in 2.0. ``make placement-report`` gives each unit's centroid and estimated wire length beside 2.0's (section Placement by unit).

.. list-table::
   :header-rows: 1

   * - Unit or register
     - Region
     - Links that place it
   * - DOUT registers of each bank
     - at its macro's DOUT pins, within 40 um
     - the SRAM read path, which has no room for wire (section Timing budgets at 135 MHz)
   * - bank address and write registers
     - beside their macro in channel A or the lower strip, the read address registers nearer the corridor
     - the macros' address hold, and the delay register's buses
   * - rotation register (``u_tx_history.taps``)
     - the lower strip under bank 7, west of the corridor's foot
     - 60 DOUT bits come down the corridor from channel A and 20 along the lower strip
   * - interpolator
     - the lower strip beside the rotation register, and the bay
     - the rotation register's 80-bit output, the heaviest link of the block
   * - capture fence
     - at the notch's inner corner, above the AFE pins
     - unchanged from 2.0
   * - FIFO
     - the lower strip beside the fence
     - the capture registers
   * - receive decimator
     - the right arm's upper left, at the notch's corner
     - the FIFO's output and the correlator lanes' input
   * - correlator lanes and the three-level history
     - the right arm, around the single-port macro
     - the decimated sample and the three-level words
   * - transmit decimator
     - channel A's east end, at its mouth on the right column
     - its output loads the write-data registers of all eight banks, six of them in channel A; the corridor itself is kept for wires by a placement blockage of 20% density
   * - drift tracker
     - up the right column, from above the canceller ports to channel A's height
     - the error inputs, the interpolator's slope, and the bank address budget below
   * - sequencer and CSRs
     - the right column, between the tracker and the APB side
     - the correlator's peak search, the tracker and the APB handshake
   * - APB slave
     - the right column under the top edge
     - the APB pins

Wire lengths at 135 MHz
^^^^^^^^^^^^^^^^^^^^^^^

The loop keeps its ten edges, so the wires that the narrow outline stretches must fit the cycles they have. ``make path-classes`` reports four more classes for this: the tracker's two inner legs (error register to product, product to integrator and delay register), the rotation (any DOUT register to the rotation register) and the bank address (the delay register to each bank's read address registers, read enable and read clock gate), the last two bank by bank, each with the Manhattan span of its worst path. A repaired wire costs about 1.1 ps per um at the slow corner: on release 2.0 the rotation of bank 0 (55 um) has 4.444 ns and that of bank 7 (1,388 um) 2.972 ns. The allowed span adds to 2.0's span what the slack above 0.2 ns buys at that rate (0.3 ns for the rotation):

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 worst slack, span (run 034, slow corner)
     - Allowed span at 135 MHz
     - Narrow plan
   * - canceller input port to error register
     - 2.380 ns, register at the pins
     - about 1,900 um from the pins
     - up the right column
   * - error register to tracker product
     - 0.473 ns, 161 um
     - 410 um
     - both in the right column
   * - product to integrator and delay register
     - 0.651 ns, 221 um
     - 630 um
     - both in the right column
   * - delay register to a bank's read address
     - 0.589 ns, 1,250 um (bank 6)
     - 1,600 um
     - at most about 1,350 um (bank 0, from the right column's upper part)
   * - rotation
     - 2.972 ns, 1,388 um (bank 7)
     - 3,800 um
     - at most about 1,550 um (bank 0, down the corridor to the lower strip)

The rotation fits anywhere in the box. The bank address does not: its logic (the window subtraction, the row select and the address compare) takes 5.4 ns of the cycle, so the delay register must lie within 1,600 um of every bank's read address registers, which sit in channel A and the lower strip. The canceller ports are on the right arm's edge, 900 um below channel A's mouth, and the three inner legs of the tracker leave no room for that distance. The tracker therefore stands up the right column: the error register may leave the pins, since the input port has 2.38 ns to spare, and the product, the integrator and the delay register follow it up to channel A's height, where 2.0's placement also put the integrator and the delay register (beside the CSR, section Placement by unit).

Placement of release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^

``make placement-report`` (``scripts/placement_report.py``) gives each unit's centroid and the half-perimeter wire of the nets it drives, on the placed layout, beside release 2.0's (run 034's placement, rebuilt from its commit). On run 040:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid, 2.0 (um)
     - Centroid, 3.0 (um)
     - Wire, 2.0 (mm)
     - Wire, 3.0 (mm)
   * - ``u_afe_capture``
     - 24
     - 1,076, 702
     - 750, 993
     - 2.5
     - 2.7
   * - ``u_rx_fifo``
     - 512
     - 1,007, 753
     - 861, 934
     - 19.0
     - 20.6
   * - ``u_rx_decimator``
     - 1,651
     - 1,226, 498
     - 974, 373
     - 45.9
     - 44.5
   * - ``u_tx_decimator``
     - 1,391
     - 1,363, 1,083
     - 1,112, 1,667
     - 50.6
     - 48.4
   * - ``u_tx_history``
     - 1,313
     - 915, 1,062
     - 562, 1,450
     - 187.3
     - 170.1
   * - ``u_interpolator``
     - 3,645
     - 668, 732
     - 726, 1,034
     - 105.6
     - 102.2
   * - ``u_drift_tracker``
     - 3,876
     - 2,144, 610
     - 1,464, 1,108
     - 116.5
     - 112.7
   * - ``u_coarse_correlator``
     - 9,599
     - 1,629, 504
     - 1,167, 734
     - 245.5
     - 244.9
   * - ``u_sequencer``
     - 542
     - 1,990, 745
     - 1,273, 1,267
     - 21.5
     - 19.1
   * - ``u_csr``
     - 526
     - 2,075, 932
     - 1,366, 1,424
     - 40.7
     - 40.9
   * - ``u_apb_slave``
     - 137
     - 2,106, 1,163
     - 1,408, 1,770
     - 22.6
     - 30.0
   * - all units
     -
     -
     -
     - 857.8
     - 836.1

The units' wire is 2.5% shorter than on the wide outline. The estimate counts a net as the box of its pins, straight across the macros, so it understates the nets that go round the wall of rows B and C. The tracker stands up the right column as planned: its error register left the pins for (1,569, 1,136), the product sits at (1,498, 1,237), and the integrator and the delay register at about (1,482, 1,419) and (1,390, 1,419), at channel A's height. The bank read address registers of all eight banks gather in channel A at x 407 to 646, and the rotation register and the interpolator in the lower strip under bank 7. The transmit decimator went to channel A's mouth rather than the bay, beside the write-data registers of six banks. The APB slave's wire grew by 7 mm because its 83 pins now lie 3.36 um apart on the top edge over a narrower column. The lower part of the right arm, which 2.0 left empty while logic crowded the strip, now holds the correlator lanes and the receive decimator. ``signoff/reports/placement-040.txt`` holds the report.

SRAM read clock
^^^^^^^^^^^^^^^

The read register of each bank must be clocked no earlier than its macro, since the read path has only 0.03 ns of the budget to spare (section Timing budgets at 135 MHz). We budget the offset as the earliest arrival at the registers that a macro's read data drives, with the early derate, less the latest arrival at the macro's read clock pin, with the late derate and no reconvergence credit. It must lie between 0 and 0.3 ns at the slow corner. The upper bound keeps the read registers within the skew that the 0.6 ns limit leaves for the rest of the tree. On release 2.0 the nine macros lie between +0.058 ns (bank 0) and +0.150 ns (the single-port macro).

The read registers hang one clock gate below the macro's clock pin, a bank's behind its DOUT gate and the single-port macro's behind its data gate, which on runs 034 and 035 left them 0.06 to 0.25 ns later than their macros. The tree builder balances the gated branches against the free ones within a skew bound of 0.3 ns and does not hold that sign: balanced exactly, the derates alone would give about -0.16 ns. So once the trees stand, the clock tree stage times each macro's read paths, and where one has less than 0.15 ns of setup slack it puts a buffer in front of the clock gate of that macro's read registers, which delays them by about 0.07 ns, and a second one where that is not enough. Moving the gate onto the macro's own leaf net instead was tried on run 036: it put every read register 0.33 to 0.43 ns behind its macro and the ``clk_core`` skew at 0.75 ns, over the limit. ``make check-routed`` measures the offset of each of the nine macros on the routed layout with sign-off's parasitics and fails outside the budget, and ``make check-routed-fails`` shows it failing on parasitics in which one macro's clock wire is made heavier.

Pins and clocks
^^^^^^^^^^^^^^^

The pins keep 2.0's edges and order. Their places follow the new outline:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Place, um
   * - notch's upper edge (y 975.24)
     - ``rx_rst_n``, ``afe_data[0]`` to ``[2]``, ``rx_fclk``, ``afe_data[3]`` to ``[5]``
     - x 695.76 to 779.76, 12 um apart, the last 19.9 um from the inner corner
   * - right edge (x 1,599.36), right arm
     - ``tx_valid``, ``tx_ref[0]`` to ``[9]``, ``ec_err_valid``, ``ec_err[0]`` to ``[11]``, ``ec_ref[0]`` to ``[15]``, ``ec_ref_valid``
     - y 607.1 to 927.2, 8 um apart
   * - right edge, where the arms meet
     - ``core_rst_n``, ``clk_core``
     - y 955.3 and 975.5
   * - right edge, above
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - y 995.2 to 1,097.3, 6 um apart
   * - top edge (y 1,950.48), over the right column
     - ``clk_apb``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata`` (buses from bit 0)
     - x 1,319.3 to 1,591.0, 3.3 um apart

The integration notes give every pin's coordinates. The clocks enter as in 2.0: ``clk_core`` on the right edge at the height where the arms meet, into a fixed ``sg13g2_buf_16`` beside the pin, ``rx_fclk`` between the third and fourth lanes on the notch's edge, from release 3.1 into a fixed ``sg13g2_buf_4`` above the pin (section Forwarded clock input (release 3.1)), and ``clk_apb`` at the start of the APB pins.

Grid, spares and scan
^^^^^^^^^^^^^^^^^^^^^

The power grid is built by the same script on the new L: Metal1 rails, TopMetal1 straps of 2.2 um every 75.6 um over the whole L (VSS 13.6 um from the die's left edge), and Metal5 straps of 2.2 um every 15.12 um over each macro, across its Metal4 supply pins. TopMetal2 stays free for the chip. The IR-drop sources are the crossings with the chip's TopMetal2 straps, as in the integration notes.

The spare cells follow section Spare cells unchanged: a group beside each set of registers that the ports or the macros meet (the bank groups now by column and by the channel or strip that the pins face, three in channel A and two in the lower strip), then a grid of 230 um pitch, then a group at the farthest logic until every logic cell has a group within 240 um. Every logic cell must have a full group within 250 um and every group a clock-tree cell within 150 um.

The eight scan chains are ordered by clock domain and stitched by place after the first spread, with lockup latches between trees, as before; the chain lengths follow the placement.

Spare cells
-----------

From release 1.3 the layout carries groups of spare cells, so that a later fix can be made by changing metal alone: a metal-only change takes a spare cell near the logic it changes and wires it in, and the base layers stay as they were. The groups are placed after the first timing-driven placement, fixed, and kept by every later stage.

Kinds and counts
^^^^^^^^^^^^^^^^

The fixes that we expect in this block are a gated or added condition (an enable or a qualifier on a control bit), an inverted term, a held or delayed bit, and a changed reset value. The mix of a group follows the cell functions that synthesis chose most often for this block. Counted on the routed netlist of run 023, the logic cells (tree, hold, tie, diode and fill cells apart) are 15.1% scan flops, 11.4% inverters, 10.5% buffers, 10.0% O21AI, 9.5% A22OI, 9.1% NAND2, 8.5% XNOR2, 5.6% NOR2, 4.0% XOR2 and 3.5% A21OI, with a long tail below 3.3%. The block uses 6 two-input muxes and 152 clock gates.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - What a fix uses it for
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a held or delayed bit, a new state bit; with the inverters, a bit whose reset value is 1
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - an inverted term, a reset value changed from 0 to 1
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
     - a gated or added condition
   * - NOR2
     - ``sg13g2_nor2_1``
     - 1
     - a gated or added condition of the other polarity
   * - AND2, OR2
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - a qualifier on an active-high term in one stage, where NAND2 or NOR2 would need an inverter after it
   * - O21AI, A21OI, A22OI
     - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1 each
     - a condition added to a term, a two-way select with its enable
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 1
     - a polarity made programmable, a compare bit
   * - two-input mux
     - ``sg13g2_mux2_1``
     - 1
     - a held bit (the flop's output fed back), a select
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - a delayed bit, or drive for a long new wire
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - an enable for new or spare flops, since every register group of the block that loads under one enable sits behind a gate
   * - tie-high
     - ``sg13g2_tiehi``
     - 1
     - a constant 1 for a fix (not counted as a spare)

A group holds 16 spare cells, each with a tie cell of its own, and one tie-high: 33 cells and 403 um2 of cells, 279 um2 of them the spares. Doubles go to the flops, the inverters and the NAND2, which are among the most common functions and the ones that the four kinds of fix need most. The mux is rare in the netlist, since synthesis builds selects from A22OI and O21AI, but a held bit is much the simplest with one.

Thirty groups hold 480 spare cells, 1.8% of the 26,839 logic cells that ``make spare-reach`` counts in run 023, within the 1 to 2% that a block of this size usually carries. They add 990 instances with their ties, and their leakage is about 0.13 uW at the typical corner, which sign-off's power counts with everything else. In release 2.0 the same procedure placed 31 groups, 496 spares, since the last step found four gaps on its placement where 1.3's had three; every logic cell has a full group within 237.7 um, and every group is within 89.6 um of a clock tree (run 032).

Places
^^^^^^

``flow/place.tcl`` chooses the places by query after timing-driven placement, when the logic has found its place, and ``flow/spares.tcl`` builds the groups. A group goes on the free rows nearest its point, at most 120 um away, in rows of cells about 30 um long (five rows, some 19 um high, in run 024), and never over a macro, its halo, the notch or a fixed cell, nor within four rows of the capture fence, where the AFE lanes' input buffers sit.

First, one group beside each set of registers that the ports or the macros meet, at the centre of those registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
   * - ``capture``
     - the AFE capture registers, by the notch
   * - ``fifo``
     - the receive FIFO's entries and pointers
   * - ``apb``
     - the APB slave's registers, under the top edge
   * - ``ecref``
     - the ``ec_ref`` output registers, fixed at their pins on the right edge
   * - ``portin``
     - the registers that ``tx_ref``, ``tx_valid`` and ``ec_err`` reach through buffers, at the right edge
   * - ``channel0`` to ``channel3``
     - the address, write-data and DOUT registers of each column of two-port macros, in the channel
   * - ``history``
     - the address, data and DOUT registers of the single-port macro

Then a group on every point of a regular grid of 230 um pitch over the core that has logic within half a pitch and no group yet. The points alternate from row to row, so that the squares of Manhattan reach around them tile the plane, and each group serves an area of 2 x 230 x 230 um, twice what a square grid gives. Last, where logic is still more than 240 um from every group, a group goes at the farthest logic cell, and this repeats until none is. On the narrow floorplan that distance is routed round the macros as the reach check measures it, a cell that repair has left over a macro until legalization is passed over, and a bank group serves only the registers within 100 um in front of its macros' pins, since a bank of row C can have its read address registers in channel A. On run 023's placement the grid gave 17 groups and three more (``gap00`` to ``gap02``) went beside the macros: at the left end of the channel, at the top of the right column and at the channel's right end, where the grid's points fell on the macros.

Reach
^^^^^

A metal-only fix puts a spare cell into a path, so the path gains the wire from its driver to the spare, the spare's own delay, and the wire from the spare back to the load. The worst path has 0.85 ns of setup slack at the slow corner (run 022). We let the added wire take half of it, 0.42 ns, and leave the other half for the spare's own delay (0.2 to 0.4 ns for these cells at a light load at the slow corner).

At the slow corner an X1 driver of the kit has about 4.4 kohm of output resistance (the slope of ``sg13g2_inv_1``'s and ``sg13g2_nand2_1``'s delay tables), and a signal wire has about 0.17 fF and 2.1 ohm per um (the platform's wire estimate). A wire of length ``L`` out to the spare and another back therefore add about ``2 x 4.4 kohm x 0.17 fF/um x L + 2.1 ohm x 0.17 fF/um x L^2 = 1.50 ps/um x L + 0.00036 ps/um2 x L^2``, which is 0.40 ns at 250 um. Every logic cell must therefore have a full group within 250 um from the cell's centre to the centre of the group's spares, measured along the shortest rectilinear path with at most two bends that crosses no macro, since no signal layer crosses a macro from one side to the other (review case N2). Where an L-shaped path is clear this is the Manhattan distance; on the wide floorplan it always was for the nearest group, so the figures of releases 1.3 to 2.0 stand. A group is about 37 um wide and 19 um high (run 024), so each of its cells is then within about 280 um, 0.45 ns, a little more than half the slack.

At 135 MHz (release 2.0, run 032) the worst ``clk_core`` path has 0.19 ns of setup slack at the slow corner, so the budget above holds only for paths that still have 0.85 ns, which all but 223 of the 17,270 ``clk_core`` data pins do. A spare stage costs at least its own 0.2 to 0.4 ns and the wire out to the group and back, so a metal-only fix can no longer enter the 121 pins with less than 0.6 ns: the 80 read registers of the two-port macros (0.19 to 0.4 ns) and the 16 of the single-port macro, whose only paths are the macros' own reads, and 25 bits of the correlator lanes' sums, the tracker's delay register, the tracker's and the interpolator's products and the sequencer's product. The 102 pins between 0.6 and 0.85 ns (the correlator lanes' sums, the tracker's delay register and the interpolator's products, in the main) take a spare only from a group within about 100 um, where the wire costs 0.15 ns. ``make path-classes`` counts the pins by slack on each new layout. A fix on those paths is a base-layer change, or takes a register stage from the loop's two spare cycles.

The budget holds for one spare stage spliced into a net whose driver or load is the logic cell near the group. Three cases cost more, and a fix in them needs that much more slack on the path, or a base-layer change:

- Two stages, such as an inverter after a flop for a reset value of 1, or a NAND2 and an inverter where the AND2 is taken, add a second cell delay of 0.2 to 0.4 ns.
- A spare spliced into the middle of a long net also drives the net's own remaining wire. Its new wire's resistance adds about ``2.1 ohm x 0.17 fF/um x a x L`` for ``a`` um of existing wire, 87 ps for 979 um of a bank address wire at 250 um, and the spare's own drive adds ``(R_spare - R_driver) x 0.17 fF/um x a``: an X1 spare (4.4 kohm) in place of the ``sg13g2_buf_8`` repair buffer (0.6 kohm) that drives such a wire costs 0.63 ns more. Such a fix splices in at the load's pin, from the group nearest the load, so that the spare drives only its own stub, or puts the group's buffer behind the spare.
- A weak driver such as O21AI (about 10 kohm) drives the new wire more slowly: its added wire then goes through the group's buffer first.

A spare flop already hangs on a ``clk_core`` leaf. A fix that moves one to another tree, to a gated branch or to the spare clock gate needs a clock wire to the nearest clock-tree buffer or clock gate. A ``clk_core`` leaf buffer (``sg13g2_buf_8``, about 0.6 kohm) driving 150 um more wire and one more pin (25.5 fF of wire and about 2 fF of pin) moves its other sinks by about 17 ps. That is well inside the headroom left under the skew limit and the hold margin at the fast corner (0.21 and 0.12 ns in run 023, 0.18 and 0.10 ns in run 032), so each group must lie within 150 um of a clock-tree buffer or clock gate. The check measures to the cells of every tree; ``rx_fclk`` and ``clk_apb`` have cells only by the notch and in the right column, so a spare flop is moved to those trees only from the ``capture``, ``fifo`` and ``apb`` groups.

Once a change has used spares, reach is judged kind by kind. A group counts, for each kind of the full group, for the unused spares of that kind that it still holds, and every logic cell must have a group holding an unused spare of every kind within 250 um. The group's centre stays where it was, since the used spares (renamed ``eco_*``, see below) still count for its box. Every group must still add up to a full group when its ``eco_*`` cells are counted with its spares, so a spare that went missing fails. A change therefore takes at most one of a double (inverter, NAND2, flop) from a group, and a single kind only from a group whose logic has another group with that kind in reach. Where a change cannot keep to that, the cells that lose a kind are listed by the check, which fails; the limit is not raised.

``make spare-reach`` (``scripts/spare_reach.py``) measures both on the final layout, the worst logic reach in each unit and kind and the clock reach of each group, lists what is left in each group, and ``make signoff`` fails where either reach is over its limit. It also requires every spare and tie to be fixed, every unused spare input on its tie and every unused spare output open. ``make spare-reach-fails`` shows it failing on seven spoiled copies of the layout: the groups of the right half removed, one group moved to a corner, one spare input taken off its tie, one spare output put on a net of the logic, the O21AI of every group on the right half lent (reach of that kind), one spare removed from its group, and the groups in the channels between macro rows removed, where the nearest groups left are near only across a macro. A copy with one inverter lent from a group in the middle must pass. CI runs the check on the placed layout, which has no clock tree yet, so there only the logic reach and the connections are judged and the clock reach is reported as not measured.

Connections
^^^^^^^^^^^

Every spare input is tied low through a tie cell of its own (``spare_<group>_<kind>_<n>_tie``, net ``..._low``), so a fix frees one input by cutting one short wire and leaves the others tied. Outputs stay open. A spare flop's ``RESET_B`` is held low, so its output is a known 0 in simulation and in silicon, and its ``SCE`` and ``SCD`` are low.

The spare flops' clock pins sit on the ``clk_core`` tree. The alternative, a tied clock pin, costs nothing in the tree, but the timer then reports the 60 flops as unclocked registers, which the flow's constraint check and sign-off's both treat as a fault, and every fix that uses a flop would need a clock wire as well. On the tree, the 60 flops are 60 more sinks ahead of the gates, 526 instead of 466. Run 023 has 1.651 ns of insertion and 0.390 ns of skew against 1.721 and 0.416 ns in run 022; the tree was built again, so these figures do not isolate the spares. On the workload the spare flops' clock pins draw 0.29 mW, and the ``clk_core`` trunk that drives them 0.40 mW more than in run 022 (2.38 against 1.98 mW), some 0.7 mW or 3% of the block, where tied clock pins would cost nothing (section Changes of release 1.3). The tree builder refuses a sink that is marked dont_touch, so the spare flops are kept by their fixed places and their constant inputs alone: no repair has a path through them to act on.

How a metal-only change uses a spare flop:

- Clock domain. It is already a ``clk_core`` register, on a free-running leaf. A register that the RTL puts behind an existing gate may stay there when its next value equals its own value whenever that gate is shut: the gate then only saves power, and the spare's clock pin draws that power already. Otherwise, for ``rx_fclk``, ``clk_apb`` or a gated branch, its clock pin is cut from its leaf net and joined to the nearest rising-edge leaf net of that tree that drives fewer than eight sinks (the kit's fanout limit, which binds clock nets too), never to the capture registers' leaves, whose lanes are matched. For a new enable the group's spare clock gate is used: its ``CLK`` is joined to the net that feeds the nearest existing clock gate's ``CLK``, so that its branch has the depth of the block's other gated branches rather than a gate delay more than a leaf, its ``GATE`` to the enable and its ``SCE`` to ``scan_en``. Hold on the new links is checked by sign-off after the change; the group's buffer is the only delay cell that a metal change has at hand.
- Reset. ``RESET_B`` is cut from its tie and joined to the domain's synchronized reset, the net that the domain's ``reset_sync`` drives (its output after the ``test_mode`` bypass), never to the ``RESET_B`` of a synchronizer's own register, whose reset comes raw from a port. A flop that needs no reset takes the group's tie-high instead.
- Scan. The chain link between two neighbouring registers of the same tree is cut: the earlier register's ``Q`` goes to the spare's ``SCD``, the spare's ``Q`` to the later register's ``SCD``, and ``SCE`` joins the nearest ``scan_en`` buffer net. The chain grows by one; a link to another tree needs a lockup latch, so a spare flop is stitched only between registers of its own tree.
- Data. ``D`` is cut from its tie and joined to the new logic, and ``Q`` drives its loads.

After the change, sign-off runs again in both modes, and the scan shift simulation and the chain lengths of the integration notes follow the new chain.

Keeping them
^^^^^^^^^^^^

Spares and their ties are named ``spare_<group>_<kind>_<n>``, so ``spare_*`` finds them all. A metal-only change renames every spare that it uses to ``eco_<group>_<kind>_<n>``, and its tie to ``eco_<group>_<kind>_<n>_tie``, so that the cell is logic from then on and every rule below applies to the unused spares alone. The name keeps the group and kind, which the reach check counts (section Reach). A used tie stays where it is: it may still hold some inputs of its cell low, give a constant to another fix, or drive nothing. They are fixed in place. The spares other than the flops, and every tie net, are marked dont_touch, so repair, buffer removal and the timing ECO leave them. Filling places fill cells around them. The functional ECO's sweep, which removes cells that drive nothing, skips every ``spare_*`` cell. The 990 cells count in the placed instances.

Checks with the spares in:

- Equivalence (``make final-equivalence``) sets the spares apart: it takes every ``spare_*`` cell out of its copy of the netlist once the nets that their outputs drive are shown to reach spare inputs alone, so that taking them out cannot change the function; a spare output on a logic net stops it. Sign-off's own equivalence, RTL and structure checks read the netlist with the spares and need no entry for them.
- The floorplan check and the scan chain tracer expect the spare flops off the chains and still fail on any other flop that no chain reaches, and on a spare flop that one does.
- The gate-level bench, the reset X check on the netlist and the scan shift simulation run with the spares in. A spare's output is open and its inputs are constant, so none of them sees it.
- The reach check is the only one that judges open outputs and tied inputs, and only for ``spare_*`` cells; any other open or floating pin is for sign-off's structure and routing checks, which have no entry for spares.

Masks
^^^^^

This section records the masks of release 1.4's change; its checks, ``make compare-eco`` and ``make gds-xor``, stay at commit ee9616c with its stage. Every cell of the kit has its pins on Metal1, and the block routes signals on Metal1 to Metal5, so a metal-only change of this block may touch nine masks: Metal1 to Metal5 and Via1 to Via4. Everything below Metal1, the contacts (Cont) included, belongs to the cells and is never touched. TopVia1 and TopMetal1 carry only the power grid, and TopVia2 and TopMetal2 are the chip's, so those four are held by every change. Metal5 also carries the grid's lower straps, which a change must leave as they are; its signal wires may change. ``make compare-eco`` compares the grid's special wiring shape by shape with 1.3's, and fails on any difference, so a strap cut on Metal5 is caught there, though ``make gds-xor`` allows Metal5.

Metal4 and Metal5, with Via3 and Via4, could be held as well, but only if no net that the change routes again had wire on them. The router gives up a touched net's old wire whole and routes it again, so a touched net that crossed the macros or the right arm on Metal4 or Metal5 changes those masks. Holding them would take an old wire cut back by hand where a pin leaves it, and a new branch joined to an old wire where a pin arrives, which this flow does not do. Release 1.4 therefore holds only the four top masks by rule: it touches a dozen existing nets that ran on Metal4 and Metal5, and its new nets use both. Metal1 came out unchanged all the same, since every new Via1 lands inside the Metal1 shape of a cell pin and every Via1 taken away leaves that shape as it was, so the change needs eight new masks. ``make gds-xor`` lists the masks that a change touched, with the count of differing shapes on each, and fails on any change below Metal1 or on a held mask; the integration notes list the masks to make.

The first change: release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 added EVENTS.RESTART and the new ID (section Receive path and decimators) with spare cells alone. This section records how. Its patches, its map and its stage stay at commit ee9616c, where ``make signoff`` builds 1.4; release 2.0 applied the patches to ``rtl/`` and ``tb/`` and laid the block out again, so the spares of 2.0 are all unused. ``eco/restart_bit.patch`` was the RTL change. ``make eco-diff`` synthesizes the patched copy with 1.3's script and settings, and the equivalence checker compares it with 1.3's synthesis netlist, registers paired by name. It finds six changed points: the data of ``u_csr.ack_rdata[0]`` and ``[1]`` (the ID), two new registers (``u_rx_fifo.restart`` and ``u_csr.events[6]``), and two points that read them (``u_csr.ack_rdata[6]`` and the enable of the events clock gate).

``eco/restart_map.tcl`` is the map from those points to spare cells, one readable line a connection, and ``flow/metal_eco.tcl`` carries it out on the rebuilt 1.3 database. The stage stops unless the map has a line for exactly the points of the comparison, and unless no cell was added, removed, moved, resized or renamed other than the used spares. The map takes 15 spares:

.. list-table::
   :header-rows: 1

   * - Spare (group)
     - New name
     - Function
     - Joins
   * - mux2 (``fifo``)
     - ``eco_fifo_mux2_0``
     - next value of the restart flag: the slip register's next value while the read side waits, 0 while it runs (A1 stays on its tie)
     - A0 on the slip register's D net, S on ``running``
   * - flop (``grid12``)
     - ``eco_grid12_flop_0``
     - ``u_rx_fifo.restart``
     - D from the mux; its leaf of ``clk_core`` as before; RESET_B on a leaf of the core reset tree; scan between two ``clk_core`` registers of the FIFO's pointer synchronizer
   * - inv (``grid12``)
     - ``eco_grid12_inv_0``
     - restart inverted, to the event term
     - 
   * - o21ai (``portin``)
     - ``eco_portin_o21ai_0``
     - RESTART kept unless a clearing write: not (events[6] and not (EVENTS write and data bit 6)), from A1 = not EVENTS write, A2 = not data bit 6, B1 = events[6]
     - the inverted EVENTS write decode and the inverted write data bit 6, both already in the netlist (they serve bits 0 to 5 the same way)
   * - nand2 (``grid13``)
     - ``eco_grid13_nand2_0``
     - next value of events[6]: kept or a new restart
     - 
   * - flop (``grid15``)
     - ``eco_grid15_flop_0``
     - ``u_csr.events[6]``
     - its leaf of ``clk_core`` as before; RESET_B on a leaf of the core reset tree; scan between two SLIPS registers
   * - nand2 (``apb``), inv (``apb``), nand2 (``gap01``), nand2 (``grid15``)
     - ``eco_apb_nand2_0``, ``eco_apb_inv_0``, ``eco_gap01_nand2_0``, ``eco_grid15_nand2_0``
     - read of bit 6: the old read value, or events[6] where EVENTS is read and the access is a mapped read. NAND2 and inverter give events[6] and the read decode, the second NAND2 adds the mapped-read term, and the last NAND2 joins that with the inverted old value
     - the EVENTS read decode, the mapped-read term, and the inverted old value (the AOI output that fed the old value's inverter), all already in the netlist; the read register's D, which leaves that inverter driving nothing
   * - inv (``gap01``), inv (``grid15``), nand2 (``gap02``)
     - ``eco_gap01_inv_0``, ``eco_grid15_inv_0``, ``eco_gap02_nand2_0``
     - ID bit 1: the other read terms or the decode of address 0
     - ahead of the AND with the mapped-read term
   * - inv (``grid13``), nand2 (``portin``)
     - ``eco_grid13_inv_0``, ``eco_portin_nand2_0``
     - enable of the events clock gate: its 1.3 enable or a restart
     - the gate's GATE pin; restart inverted from ``eco_grid12_inv_0``

ID bit 0 needs no spare: the gate that adds the decode of address 0 to it takes a constant 0 instead, from the tie that ``eco_grid13_nand2_0`` no longer needs. The events gate's enable gains the restart, as in the RTL. ``events[6]`` stays on its flop's free-running leaf (section Connections): its next value is its own value whenever the events gate is shut, because the gate opens for every write to EVENTS and for every event, RESTART included, so the register needs no gated clock and the clock tree is unchanged but for the two renamed sinks. A first map left the enable as it was, since RESTART never sets without SLIP, which already opens the gate. That was correct, but it rested on an invariant of two registers, which the equivalence checker, working from reset, has to find: it proved that netlist in about five minutes in one run on four threads, and left two points undecided after its 30 minutes on six threads (run 025) and after 12 minutes in another run on four. With the restart term in the enable the proof needs no such invariant, and took three minutes. Both flops take their reset from the nearest leaf of the core reset tree that has room under the fanout limit, and go into a chain between two neighbouring registers of their own tree, so two chains grow by one flop.

The map keeps to the reach rule of section Reach. The doubles come one from a group, and the two single kinds from ``fifo`` and ``portin``, whose logic has another group with a mux and an O21AI within 250 um. It does not keep to the timing budget of that section: ``portin``'s O21AI is some 450 um from the register logic and drives its wire without the group's buffer. That is a new register-to-register path in ``clk_core`` with several ns of slack, so the budget, which is for a spare spliced into an existing path, does not bind it. A first map that took the O21AI and an OR2 from ``gap01``, nearer the register logic, left eight cells of the right column up to 274 um from those kinds. The register reads have several ns of slack, so the longer wires cost nothing that matters (the timing of the new paths is in the integration notes).

The touched nets, 47 of them with the 15 new ones, lose their wires and are routed again by incremental global and detailed routing, which leaves every other net as it was. Sign-off then runs on the result with ``signoff/dalry_eca_eco.toml``, whose ``[frozen]`` table holds the base layers, pins, pin order, outline and clock tree of the rebuilt 1.3 layout, and the four held masks.

Clock trees
-----------

Each clock has a buffer tree of its own, built by the clock tree stage after placement and before timing repair, from the kit's buffers ``sg13g2_buf_1`` to ``sg13g2_buf_16``. ``clk_core`` enters on the right edge at the height where the two arms meet, ``rx_fclk`` on the notch's upper edge between the third and fourth AFE lanes, through a fixed input buffer from release 3.1, and ``clk_apb`` on the top edge above the right column. A fixed ``sg13g2_buf_16`` stands on the row beside the ``clk_core`` pin, at (2,265.1, 684.2) um, and the tree is built from its output, so the port drives 17 to 19 fF (pin and 1 um of wire) wherever placement puts the rest of the tree. The ``clk_core`` tree runs through 150 clock gates and builds a branch below each, balanced against the rest of the tree. The figures below are those of the release run 019, measured on the routed layout with sign-off's extracted parasitics by ``scripts/clock_report.tcl``; section Changes of release 2.0 gives how 2.0's trees differ.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Gates
     - Buffers
     - Buffers from port to sink
   * - ``clk_core``
     - 3,895, of which 17 SRAM clock pins and 3,423 behind gates
     - 150
     - 1,063, of which 862 behind gates
     - 6 to 8
   * - ``rx_fclk``
     - 132
     - none
     - 26 and one inverter for the falling-edge capture
     - 3 to 4
   * - ``clk_apb``
     - 86, of which 75 behind gates
     - 2
     - 16, of which 13 behind gates
     - 2

From the root at the pin, the first tree buffer stands at (1,284, 790) um in the lower strip, near the middle of the sinks. Its two buffers of the next stage split the tree between the top arm, at (1,095, 1,210) um above the channel, and the right arm, at (1,725, 435) um. The right arm holds more than half of the sinks, mostly the correlator lanes and the tracker's slope slots behind their gates.

Groups
^^^^^^

Insertion is the latest arrival of the rising clock edge at a sink of the group, late derates included, and spread is the difference between the latest and the earliest. The specification's limits on ``clk_core``, 2.7 ns of insertion and 0.6 ns of skew over every sink with the SRAM clock pins counted, are held at the slow corner by ``make check-routed``.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Sinks
     - Contents
     - Slow, insertion / spread (ns)
     - Fast, insertion / spread (ns)
   * - Channel
     - ``clk_core``
     - 637
     - the two-port SRAMs' 16 clock pins, their address, write-data and DOUT registers, the rotation register
     - 1.721 / 0.376
     - 0.727 / 0.164
   * - Row gaps
     - ``clk_core``
     - 136
     - registers in the gaps between the macros of a row
     - 1.692 / 0.069
     - 0.722 / 0.044
   * - Lower strip
     - ``clk_core``
     - 387
     - interpolator, FIFO read side
     - 1.690 / 0.169
     - 0.716 / 0.059
   * - Top right column
     - ``clk_core``
     - 428
     - control and status registers, sequencer, part of the tracker
     - 1.676 / 0.163
     - 0.692 / 0.046
   * - Right arm
     - ``clk_core``
     - 2,307
     - correlator lanes, three-level history with the single-port SRAM, receive decimator, tracker
     - 1.628 / 0.323
     - 0.702 / 0.137
   * - All ``clk_core`` sinks
     - ``clk_core``
     - 3,895
     - the SRAM clock pins alone: 1.508 / 0.203 slow, 0.645 / 0.082 fast
     - 1.721 / 0.415
     - 0.727 / 0.164
   * - Capture fence
     - ``rx_fclk``
     - 24
     - DDR capture registers
     - 0.531 / 0.014
     - 0.226 / 0.007
   * - FIFO write side
     - ``rx_fclk``
     - 108
     - FIFO entries, write pointer, reset synchronizer, lockup latch
     - 0.534 / 0.059
     - 0.228 / 0.026
   * - APB column
     - ``clk_apb``
     - 86
     - APB slave and its half of the handshake
     - 0.579 / 0.014
     - 0.240 / 0.007

The SRAM clock pins are the earliest sinks of ``clk_core``, at 1.305 to 1.508 ns at the slow corner, while the registers lie between about 1.5 and 1.72 ns. The address and data registers of the banks now sit behind gates, one stage further from the root than the macros' clock pins, so the macros' hold needs more delay on those pins than in 1.0 (``signoff/reports/hold_cells-019.txt`` for 1.1, ``hold_cells-024.txt`` for 1.3). The capture fence lands at 0.53 ns. Its registers' clock and the lanes' data paths are alike on all six lanes, so the lanes' window margins come out within 5 ps of one another (see the integration notes, section AFE window).

Settings
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Root of ``clk_core``
     - a fixed ``sg13g2_buf_16`` on the row nearest the pin, the tree built from its output
     - the chip's driver then sees the pin and a micron of wire, not a trunk that placement decides; without it the tree builder put its first buffer hundreds of microns in, and the port drove up to 141 fF
   * - Sinks per leaf cluster
     - 8 at most
     - the kit's Liberty fanout limit of 8, which sign-off holds on clock nets too
   * - Span of a leaf cluster
     - 100 um at most
     - each lane's 22 gated registers spread over 150 to 230 um; at 60 um a gated leaf held 3.8 of them on average, and at 150 um leaves shrank again
   * - Skew bound of the tree builder
     - 0.3 ns
     - leaves room within the specification's 0.6 ns for routing and the SRAM clock pins; without a bound the builder spends skew on timing
   * - Slew aim at register clock pins
     - 0.12 ns at the slow corner
     - sign-off's clock-pin limit is 150 ps at typical; the builder's own aim of 84 ps gave 68 ps there, and 0.12 ns gives 84 ps
   * - Cells
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16``, one inverter on ``rx_fclk`` for the falling-edge capture
     - the builder's default family, so that all ways from a port to its registers are alike
   * - Wide tree nets
     - any tree net with more than 8 loads gets one more level of ``sg13g2_buf_4``, its loads taken by eight from left to right
     - the builder bounds sink clusters, not the buffers a root drives, and once gave the ``clk_apb`` port ten; in run 019 no net needs it

The skew bound and the slew aim are options of the router's own, set with the tools; the other settings are in ``flow/cts.tcl``.

Size and power
^^^^^^^^^^^^^^

The ``clk_core`` tree has 1,063 buffers, against 738 in 1.0. Only 201 stand ahead of the gates, where they drive 464 sinks, and 862 stand behind the 150 gates. A leaf may drive eight sinks, and each gate drives a branch of its own, so the many small gated groups (a tracker slot of 18 registers, a bank's DOUT register of 10) need more leaves than the same registers on free-running nets would. On the workload the clock trees and gates draw 3.50 mW, against 6.00 mW in 1.0: 1.98 mW ahead of the gates, 1.20 mW for the gates and their branches, 0.30 mW for ``rx_fclk`` and 0.02 mW for ``clk_apb`` (``signoff/reports/power-019.txt``). The branches behind the gates carry most of the tree's capacitance (23 pF of 30 pF at the slow corner), but they pass few edges. The registers' own clock pins are counted with the registers, not here.

Fill (release 3.2)
------------------

The chip's density rules apply over the block as over any other part of the die, and they can only be met here, where the block's own wires are. Release 3.2 therefore fills the routed layout of release 3.1 and checks it against the kit's whole rule set: the main rules, the extra rules and the density rules. Nothing else changes: the RTL, bench, outline, pins, macros, grid, cells and wires are 3.1's.

Layers
^^^^^^

The block fills Activ and GatPoly, Metal1 to Metal5, and TopMetal1. It draws no TopMetal2, which the statement of work leaves to the chip's power (section Floorplan), so it draws no TopMetal2 fill either. The kit's TopMetal2 density rules (TM2.c, at least 25% over the die, and TM2.d, at most 70%) then fall to the chip: over the block its TopMetal2 straps and its own TopMetal2 fill must cover between 25% and 70% of the L, and that fill may go anywhere over the block, since the block has no TopMetal2 shape to keep away from. The integration notes state the same.

Rules
^^^^^

The density rules are the kit's density deck (``libs.tech/klayout/tech/drc/rule_decks/density.drc`` in the installed kit), whose values stand in the kit's rule table (``sg13g2_tech_default.json`` beside it). It measures each layer over the whole block (global), and Activ and Metal1 to Metal5 also in windows of 800 x 800 um that step by 400 um from the lower left of the block's bounding box. The fill's own shapes are checked by the main deck (``rule_decks/beol/5_18_metalnfiller.drc``, ``5_23_topmetal1filler.drc``, ``rule_decks/feol/5_6_activfiller.drc`` and ``5_9_gatpolyfiller.drc``) and by the extra deck (``sg13g2_maximal.drc``).

.. list-table:: Density rules
   :header-rows: 1

   * - Layer
     - Global
     - Per window
   * - Activ
     - 35% to 55% (AFil.g, AFil.g1)
     - 25% to 65% (AFil.g2, AFil.g3)
   * - GatPoly
     - at least 15% (GFil.g)
     - none
   * - Metal1 to Metal5
     - 35% to 60% (M1.j, M1.k, Mn.j, Mn.k)
     - 25% to 75% (MnFil.h, MnFil.k)
   * - TopMetal1
     - 25% to 70% (TM1.c, TM1.d)
     - none
   * - TopMetal2
     - 25% to 70% (TM2.c, TM2.d), the chip's
     - none

The deck measures against the block's outline on the kit's prBoundary layer, and counts the bounding box when there is none. The routed GDS carries the die area only on prBoundary's datatype 4, so the fill stage draws the L on prBoundary as well. Without it the notch would count as empty block, a quarter of the box.

Before fill
^^^^^^^^^^^

3.1's GDS was measured with sign-off's density rules before any fill was drawn (``signoff run signoff/dalry_eca_drc.toml --only drc`` on the GDS of run 044, which has no prBoundary, so over the bounding box), and again over the L with a short KLayout script outside the project. The main and extra rules found nothing in that GDS. Every layer but GatPoly is short of its global minimum.

.. list-table:: Global density of release 3.1, before fill
   :header-rows: 1

   * - Layer
     - Over the bounding box (sign-off)
     - Over the L
     - Minimum
   * - Activ
     - 25.66%
     - 34.18%
     - 35%
   * - GatPoly
     - met
     - 23.92%
     - 15%
   * - Metal1
     - 19.83%
     - 26.42%
     - 35%
   * - Metal2
     - 12.18%
     - 16.24%
     - 35%
   * - Metal3
     - 14.13%
     - 18.84%
     - 35%
   * - Metal4
     - 13.31%
     - 17.75%
     - 35%
   * - Metal5
     - 8.54%
     - 11.39%
     - 35%
   * - TopMetal1
     - 4.32%
     - 5.75%
     - 25%
   * - TopMetal2
     - 0%
     - 0%
     - 25% (the chip's)

The macros hold 33% of the L and block Metal1 to Metal4, so those layers must reach their 35% in the other two thirds. Activ has the least room: it can go only where no cell stands, and it starts 0.8 points short. On Metal1 the rows are full of cells, and between two rails a filler cell leaves a gap of about 2.5 um once the fill keeps its 0.42 um from the rails.

Shapes
^^^^^^

The kit's own fill scripts (``libs.tech/klayout/tech/macros/sg13g2_filler_*.lym``) fill only inside a seal ring, which a block does not have, so the fill stage (``flow/fill.py``) draws the fill itself. It reads the kit's rule table at run time for every shape size and recommended spacing, and for the keep-outs that it checks its own against. The decks' own limits between fill shapes are 0.42 um on Activ (AFil.b) and on every metal (M1Fil.b to M5Fil.b), and 3 um on TopMetal1 (TM1Fil.b); the rule table's spacings of 1 um (AFil_b) and 0.6 um (MFil_b) are wider, and the stage uses them where it says so. Every shape is a box on the layer's filler datatype (22), in the top cell.

.. list-table:: Fill shapes
   :header-rows: 1

   * - Layer
     - Shapes
     - Keeps away from
   * - Activ
     - the kit's 3.4 um square at the kit's 1 um fill spacing (AFil_size, AFil_b), then 1.4 um squares in what is left
     - every placed cell and macro by 1.1 um (AFil.c, the largest of AFil.c, c1, d and e), and the outline by as much
   * - GatPoly
     - the kit's 5 x 1.4 um bar at its 3.6 um spacing (GFil_size, GFil_space)
     - every cell, the Activ fill and the outline by 1.1 um (GFil.d)
   * - Metal1 to Metal5
     - the kit's 5 x 2 um bar (MFil_size), upright on Metal1, Metal3 and Metal5 as the flow's fill settings turn it, at 0.6 um (MFil_b), then 1 um squares at 0.45 um in what is left; near the notch (see below) the bars go at 0.45 um
     - its own layer's shapes by 0.42 um on Metal1 and 0.6 um on Metal2 to Metal5 (MFil.c is 0.42 um), 0.42 um on every layer near the notch, the macros on Metal1 to Metal4, the outline by 0.6 um
   * - TopMetal1
     - the kit's 5 x 10 um bar (TM1Fil_size) at 3.1 um, a little over the 3 um rule, as the kit's own script widens it
     - the grid's straps and the outline by 3 um (TM1Fil.c)

Device layers never lie over a cell, so Activ and GatPoly fill only the macros' halos, the channels and the strip between the rows and the outline. No fill goes inside a macro on the layers that it blocks. The small squares fit two rows between two Metal1 rails, where the 0.6 um spacing would fit one. Squares fitted to two neighbouring gaps can come closer than 0.45 um to each other, so after each layer the stage drops every shape that does, and logs how many. On Metal2 to Metal5 the keep-out is larger than the rule's 0.42 um to bound the capacitance that the fill adds beside a signal wire. At the outline each layer keeps at least its rule's distance from fill to another block's drawn shapes, so that the AFE and the chip can draw up to our edge.

Database or GDS
^^^^^^^^^^^^^^^

The fill lives in the GDS alone, as the last step after the ECO stage. Activ and GatPoly are not layers of the technology LEF, so they could not live in the database anyway. For the metals, a database copy would gain nothing: the extractor reads no fill from the database (an extraction of 3.1 before and after the router's own metal fill gave the same SPEF), and the sign-off command holds the GDS to the database's cells, wires and vias and allows fill in the GDS alone. Kept out of the database, every stage up to the ECO stage stays 3.1's byte for byte, and a later change of the routed database only runs the fill stage again.

Timing with the fill
^^^^^^^^^^^^^^^^^^^^

Sign-off extracts its parasitics from the database, so its timing cannot see the fill. The views' extraction (``scripts/corner_parasitics.tcl``) therefore adds every fill box of Metal1 to TopMetal1 to VSS as a grounded shape of its own, which the extractor does count as a neighbour of each wire. Grounded fill puts the larger load on a wire than floating fill does. It does not bound every difference between two paths, though: floating fill loads each net by its own amount between none and grounded, so a capture clock can be loaded while the data is not, which is the worse case for hold. ``make fill-timing`` therefore times setup and hold of both parts, at both corners and in both modes, on three sets of parasitics: grounded fill on every net, on the clock nets alone with every other net bare (as sign-off extracts it), and on every net but the clocks. It times the AFE lanes on both mixes too. Activ and GatPoly fill lie below every wire and are left out. The hand-off SPEF and Liberty views, the AFE margin table, the clock tree checks, the reset pulse and the hold cell reports use the grounded parasitics, and every target must hold on all three sets.

.. list-table:: Worst slack in ns with the fill, slow / fast corner (``make fill-timing``, runs 045 and 046, ``signoff/reports/timing_with_fill-046.txt``), against sign-off's figures of 3.1's layout
   :header-rows: 1

   * - Check
     - Sign-off, no fill
     - Grounded fill
     - Fill on the clocks alone
     - Fill on all but the clocks
   * - setup, 135 MHz part
     - +0.282 / +0.882
     - +0.279 / +0.889
     - +0.282 / +0.889
     - +0.279 / +0.881
   * - setup, 115 MHz part
     - +0.935 / +0.882
     - +0.954 / +0.889
     - +0.956 / +0.889
     - +0.934 / +0.881
   * - hold in func
     - +0.252 / +0.072
     - +0.274 / +0.088
     - +0.268 / +0.071
     - +0.258 / +0.089
   * - hold in shift
     - +0.297 / +0.105
     - +0.298 / +0.115
     - +0.298 / +0.115
     - +0.298 / +0.105
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow corner
     - 0.935 / 0.511
     - 0.950 / 0.480
     - 0.952 / 0.478
     - 0.928 / 0.508

``clk_core``'s insertion grows from 1.478 to 1.587 ns with grounded fill and its skew from 0.515 to 0.524 ns, and the read clock offsets lie between +0.137 and +0.256 ns. The summed capacitance of all nets grows by 13.4% at the typical corner.

Windows at the notch
^^^^^^^^^^^^^^^^^^^^

The deck counts the part of a window outside the outline as empty. The notch is 799.68 x 975.24 um, just short of one window, so the window at the lower left holds only a strip of the L 0.32 um wide, 0.04% of the window, and the window above it holds 28% of L. Those two windows can never reach 25% on any layer: the first is almost all notch, and the second would need 89% of its L covered, more than any layer's rules allow beside the wires. The windows from (400, 0) and (400, 400) um hold 50% and 64% of L, so their L must reach 50% and 39%. The fill stage therefore fills the L's part of every window with more than a fifth of its area in the notch more densely: on every metal the fill keeps only the kit's 0.42 um from the wires and the bars go at 0.45 um. On the chip the AFE fills the notch, and these windows are the chip's to judge with it in place. The integration notes give, for each window that falls short, the density that the notch's part must bring.

After fill
^^^^^^^^^^

Three fills were tried in run 045, the second and third measured with the kit's density deck and the first by the fill stage's own figures. The first kept 1 um from the wires on Metal2 to Metal5 and placed the bars at the rule table's 1.2 um spacing: Metal1 to Metal4 stayed at 33 to 34%, under the 35% minimum. The second kept 0.6 um and placed the bars at 0.6 um and the small squares at 0.45 um: every global rule but TopMetal2's passed, and the windows at the notch failed on every layer. The third added the denser fill near the notch, and brought Metal4 and Metal5 to 25% in every window that is not mostly notch; Activ, Metal1, Metal2 and Metal3 stay short there. That is the fill of release 3.2.

.. list-table:: Density after fill: global, the sparsest window inside the L, and the windows that reach into the notch and fall short (``make density-report``, runs 045 and 046, ``signoff/reports/density-046.txt``)
   :header-rows: 1

   * - Layer
     - Global (rule)
     - Sparsest window inside the L
     - Windows at the notch under 25%
   * - Activ
     - 35.28% (35% to 55%)
     - 32.71% at (799.36, 0)
     - (0, 0) 0.00%, (0, 400) 9.76%, (400, 0) 16.49%, (400, 400) 22.53%
   * - GatPoly
     - 23.95% (15%)
     - no window rule
     - none
   * - Metal1
     - 41.54% (35% to 60%)
     - 38.02% at (400, 1,150.48)
     - (0, 0) 0.00%, (0, 400) 12.20%, (400, 0) 22.46%
   * - Metal2
     - 39.24%
     - 31.63% at (799.36, 400)
     - (0, 0) 0.00%, (0, 400) 10.87%, (400, 400) 20.81%, (400, 0) 21.74%
   * - Metal3
     - 42.02%
     - 32.59% at (799.36, 400)
     - (0, 0) 0.00%, (0, 400) 11.07%, (400, 400) 21.40%, (400, 0) 21.95%
   * - Metal4
     - 44.28%
     - 37.43% at (799.36, 400)
     - (0, 0) 0.00%, (0, 400) 13.73%
   * - Metal5
     - 50.60%
     - 47.44% at (799.36, 400)
     - (0, 0) 0.00%, (0, 400) 11.98%
   * - TopMetal1
     - 35.37% (25% to 70%)
     - no window rule
     - none
   * - TopMetal2
     - 0.00% (25% to 70%), the chip's
     - no window rule
     - none

The densest window of each layer stays under its maximum: Metal5's reaches 56.79% of 75%, Activ's 38.42% of 65%. The report's global figures lie within 0.03 points of the deck's, which the table gives. The main and extra rules find nothing in the filled GDS, and LVS passes on it. What stays short is listed in ``signoff/pending`` for the rules' run alone, with these figures: TopMetal2's global density, which is the chip's, and the windows at the notch, whose missing density the AFE must bring. Activ's 0.28 points over its minimum are the least margin of any rule.

Power
-----

Sign-off's power analysis runs the bench's workload (``+test=workload``) on the final netlist, with parasitics extracted from the layout, at the typical corner. The workload is 88,004 ``clk_core`` cycles (765 us). ``make power-table`` (``scripts/power_table.tcl``) loads the same netlist, parasitics and activity and splits the power by unit and by kind. Its tables are ``signoff/reports/power-014.txt`` for release 1.0 and ``signoff/reports/power-019.txt`` for release 1.1, and each adds up to sign-off's ``power_mw`` within 0.001%.

The workload spends its cycles as follows (from the sequencer's state register, cross-checked against the bench's log):

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Share
   * - IDLE, reset included
     - 157
     - 0.2%
   * - FILL
     - 3,964
     - 4.5%
   * - SWEEP (seven sweeps, 34 passes of 1,088 cycles)
     - 37,523
     - 42.6%
   * - ALIGN
     - 57
     - 0.1%
   * - TRACK
     - 46,303
     - 52.6%

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The table gives the workload power of release 1.0 (run 014) by line, with the release run of 1.1 (run 019) and the first sign-off of release 1.2 (run 020) beside it. Each change of releases 1.1 and 1.2 below names the line it acts on.

.. list-table::
   :header-rows: 1

   * - Line
     - Kind
     - Run 014
     - Run 019
     - Run 020
   * - P1
     - SRAM reads, eight two-port banks (eight reads per cycle in run 014, one in run 019)
     - 18.01 mW
     - 2.51 mW
     - 2.51 mW
   * - P2
     - SRAM writes, as the analysis counts them (at 1/64 of cycles up to 1.1, at the real rate in 1.2), and the single-port macro
     - 0.43 mW
     - 0.43 mW
     - 3.17 mW
   * - P3
     - register clock pins on a free-running clock
     - 10.84 mW
     - 2.29 mW
     - 2.30 mW
   * - P4
     - register clock pins behind a clock gate
     - 0.53 mW
     - 1.63 mW
     - 1.63 mW
   * - P5
     - registers, the rest (data, scan and reset pins, and the nets they drive)
     - 6.75 mW
     - 4.66 mW
     - 4.66 mW
   * - P6
     - ``clk_core`` tree ahead of the gates
     - 5.22 mW
     - 1.98 mW
     - 1.98 mW
   * - P7
     - ``clk_core`` gates and the branches behind them
     - 0.41 mW
     - 1.20 mW
     - 1.20 mW
   * - P8
     - ``rx_fclk`` and ``clk_apb`` trees and their gates
     - 0.36 mW
     - 0.32 mW
     - 0.32 mW
   * - P9
     - other logic
     - 5.15 mW
     - 3.42 mW
     - 3.42 mW
   * - P10
     - leakage, all kinds
     - 0.01 mW
     - 0.01 mW
     - 0.01 mW
   * -
     - block
     - 47.72 mW
     - 18.45 mW
     - 21.21 mW

Registers by unit, the three register lines together:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers, 014 / 019
     - Behind a gate, 014 / 019
     - Run 014
     - Run 019
   * - ``u_drift_tracker``
     - 668 / 709
     - 0 / 698
     - 4.28 mW
     - 1.44 mW
   * - ``u_coarse_correlator`` with the three-level history
     - 1,525 / 1,505
     - 1,152 / 1,490
     - 3.03 mW
     - 1.26 mW
   * - ``u_rx_decimator``
     - 350 / 350
     - 0 / 349
     - 2.51 mW
     - 0.84 mW
   * - ``u_tx_history``
     - 445 / 461
     - 0 / 304
     - 2.45 mW
     - 1.73 mW
   * - ``u_tx_decimator``
     - 300 / 300
     - 0 / 299
     - 2.18 mW
     - 0.75 mW
   * - ``u_interpolator``
     - 228 / 228
     - 0 / 0
     - 1.57 mW
     - 1.55 mW
   * - ``u_sequencer``
     - 154 / 154
     - 0 / 149
     - 0.70 mW
     - 0.04 mW
   * - ``u_rx_fifo``
     - 136 / 136
     - 0 / 0
     - 0.68 mW
     - 0.70 mW
   * - ``u_csr``, ``u_apb_slave``, ``u_afe_capture`` and the reset synchronizers
     - 253 / 253
     - 78 / 209
     - 0.71 mW
     - 0.29 mW

A register on the free-running ``clk_core`` draws about 4.4 uW in its clock pin alone, whatever its data does, and one behind a closed gate almost nothing. In release 1.0 two thirds of the registers' power was such clock-pin power (P3), and 18 of the block's 48 mW went to reading eight banks in every cycle while only one word of the window changed (P1).

The analysis weighs each state of a macro's enables by the product of the pins' probabilities, as if they were independent. Up to 1.1 a bank's write enable drove both ``A_MEN`` and ``A_WEN`` and was high in one cycle of eight, so the write state counted at 1/64 of cycles. At the real rate the eight banks' write ports draw 2.73 mW where P2 counts 0.43 mW, and the single-port macro, whose three enables are also weighed as independent, 0.12 mW where 0.01 mW is counted, so the block drew 50.14 mW in run 014 and 20.87 mW in run 019. Reads were counted at their real rate in both runs: in 1.0 the enables were high in every cycle, and in 1.1 ``B_REN`` is held high and ``B_MEN`` alone selects a read.

Release 1.2 gives the write port the read port's wiring, so that sign-off's figure is the real one for the banks. ``A_MEN`` selects the write, ``A_WEN`` is held high outside scan shift and ``A_REN`` stays low. In the kit's model of the macro, port A writes only when ``A_MEN`` and ``A_WEN`` are both high at the clock, ``A_WEN`` does nothing while ``A_MEN`` is low, and ``A_DOUT``, which the wrapper leaves open, is loaded only when ``A_REN`` is high. The write condition is the write enable in both wirings, scan shift included, and the model's timing checks and the Liberty's setup and hold arcs are armed under the same conditions (``A_MEN`` for ``A_WEN``, ``(A_WEN | A_REN) & A_MEN`` for the address, ``A_WEN & A_MEN`` for the data). ``make sram-wrapper`` runs both wirings on the kit's model in lockstep and fails on three spoiled ones. The Liberty's clock-pin energies at the typical corner, which the analysis uses, are:

.. list-table::
   :header-rows: 1

   * - State of the port's enables at the clock edge
     - Energy
   * - ``MEN & WEN & !REN`` (a write)
     - 23.47 pJ
   * - ``MEN & !WEN & REN`` (a read)
     - 19.57 pJ
   * - ``!MEN & WEN & !REN``
     - 0.53 pJ
   * - ``!MEN & !WEN & REN``
     - 0.31 pJ
   * - ``!MEN & !WEN & !REN``, ``MEN & !WEN & !REN``
     - 0

With ``A_WEN`` at 1 the write state is weighed at the write enable's own rate, one cycle in eight, and the seven other cycles fall in the state ``!MEN & WEN & !REN``. Per bank and cycle the write port then counts 3.43 pJ as it really draws, against 0.46 pJ counted and 2.97 pJ drawn in 1.1. That idle state is the price of a count at the real rate: 0.47 pJ per bank and cycle, 0.43 mW for the eight banks, if the Liberty's figure for it holds for the macro. The read port has paid the same since 1.1 for ``B_REN`` held high, 0.25 mW. With the enables weighed as independent, a wiring with no idle state (``WEN`` equal to ``MEN``) is counted at the square of the access rate, and one that is counted at the real rate has the idle state. The single-port macro is unchanged, and sign-off still counts it 0.11 mW low.

Changes of release 1.1
^^^^^^^^^^^^^^^^^^^^^^

- Reads only where a word changes (P1, 18.01 to 2.51 mW). Each bank is read only when its read address changes, one bank per cycle while the delay holds (section Transmit history). The read-address and DOUT registers load behind their own gates at those edges. Run 015 measured this change alone: 47.72 to 31.20 mW.
- Clock gating throughout (P3, 10.84 to 2.29 mW; P5, 6.75 to 4.66 mW; P9, 5.15 to 3.42 mW). Every register group that loads under one enable sits behind a gate of the ``clock_gate`` wrapper, as listed below. Where a group's value is used only in some cycles (a decimator stage, the lanes' input pair, the peak search), it now loads only then, so its data and the logic it feeds toggle less too. The tracker's slope line of 31 stages that all moved in every cycle became a buffer of 32 slots, one or two of which load in a cycle (section Drift tracker).
- Clock tree (P6, 5.22 to 1.98 mW; P7, 0.41 to 1.20 mW). With 3,498 of the 4,096 registers behind gates, the tree ahead of the gates drives 464 sinks instead of 2,620. The gated branches hold more buffers, but they pass few edges.
- The ``ec_ref`` output registers stand at their pins and the ``clk_core`` tree has a fixed root at its port (sections Placement by unit and Clock trees). These do not change the power measurably.

Changes of release 1.2
^^^^^^^^^^^^^^^^^^^^^^

- SRAM writes are counted at their real rate (P2, 0.43 to 3.17 mW as counted, 2.85 mW drawn in 1.1), as above. The block's sign-off figure went from 18.45 to 21.21 mW, which is the real figure but for the single-port macro's 0.11 mW; at the real rates 1.1 drew 20.87 mW, and 1.2 adds the 0.43 mW of the write ports' idle state.
- ``rx_rst_n`` is caught on ``clk_core`` (section Resets). The catch adds two registers, a multiplexer and a tie cell, and it draws under 0.01 mW.
- The shortest ``rx_rst_n`` pulse that acts, measured by ``make reset-pulse`` on the layout of run 020 with sign-off's parasitics. A low pulse of width ``W`` at the port reaches a reset pin ``W + d_rise - d_fall`` wide, where ``d_fall`` and ``d_rise`` are the port-to-pin delays of its two edges (falling edges taken late and rising ones early, with the 5% derates), and must be at least the cell's minimum pulse width at the pin's slew:

  .. list-table::
     :header-rows: 1

     * - Reset pins (``sg13g2_sdfrbpq_1``)
       - Corner
       - ``d_fall``
       - ``d_rise``
       - Slew
       - Minimum pulse width
       - Shortest port pulse
     * - ``u_rx_reset_catch`` (two)
       - slow
       - 2.21 ns
       - 1.94 ns
       - 0.08 ns
       - 0.26 ns
       - 0.53 ns
     * - ``u_rx_reset`` (two)
       - slow
       - 0.63 ns
       - 0.67 ns
       - 0.22 ns
       - 0.45 ns
       - 0.40 ns
     * - ``u_rx_reset_catch`` (two)
       - fast
       - 0.91 ns
       - 0.82 ns
       - 0.04 ns
       - 0.10 ns
       - 0.20 ns
     * - ``u_rx_reset`` (two)
       - fast
       - 0.25 ns
       - 0.27 ns
       - 0.09 ns
       - 0.20 ns
       - 0.18 ns

  The 1 ns of the specification leaves 0.47 ns over the worst pin. The capture and FIFO write-side registers take their reset from ``u_rx_reset``, so they see whatever it sees. The catch's reset branch carries the delay cells that shift mode's removal check on the ``clk_core`` tree asks for (the port is timed against the ``rx_fclk`` tree in shift), so the catch falls 1.6 ns after the write side at the slow corner. When the write side's change falls just before a core edge, the catch is then first seen one edge later, and the read side's clear acts at the fourth edge after the fall, the latest case of section Resets. The first stage of ``u_rx_reset_core`` samples the catch more than 7 ns after it fell, so that stage cannot also miss it, and the zero-cycle margin holds. ``make hold-cells`` lists these four cells (``eco_hold9202`` to ``eco_hold9205``, named by the ECO) with the delay cells not named ``hold<digits>``. None of them is needed alone, and together they are needed only by shift mode's removal check, so they stand on the report's line of cells that only that check needs on a functional reset path. A release laid out again from synthesis must bring that line to zero.
- Nothing else moved: the lines P3 to P10 are within 0.01 mW of run 019, since the ECO left every other cell and wire where 1.1 had it.

Changes of release 1.3
^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 is laid out again from synthesis with the spare cells (section Spare cells), so every line moves a little; ``signoff/reports/power-023.txt`` gives the table of run 023 beside ``power-022.txt``. The block's figure went from 21.21 to 22.28 mW:

- The spare flops' clock pins draw 0.29 mW (P3), and the ``clk_core`` trunk, which now drives their 60 clock pins besides its 466 other sinks, 2.38 instead of 1.98 mW (P6). The spare cells' leakage is below 0.01 mW.
- The ``rx_fclk`` tree draws 0.48 instead of 0.30 mW (P8). It was built again, with 30 buffers instead of 26 and a leaf of its own for the six rising-edge capture registers (section Clock trees).
- The other lines are within 0.05 mW of run 022.

The shortest ``rx_rst_n`` pulse that acts, measured by ``make reset-pulse`` on the layout of run 023 as for 1.2 above:

.. list-table::
   :header-rows: 1

   * - Reset pins (``sg13g2_sdfrbpq_1``)
     - Corner
     - ``d_fall``
     - ``d_rise``
     - Slew
     - Minimum pulse width
     - Shortest port pulse
   * - ``u_rx_reset_catch`` (two)
     - slow
     - 0.60 ns
     - 0.61 ns
     - 0.06 ns
     - 0.23 ns
     - 0.22 ns
   * - ``u_rx_reset`` (two)
     - slow
     - 0.79 ns
     - 0.81 ns
     - 0.14 ns
     - 0.34 ns
     - 0.31 ns
   * - ``u_rx_reset_catch`` (two)
     - fast
     - 0.25 ns
     - 0.25 ns
     - 0.03 ns
     - 0.09 ns
     - 0.09 ns
   * - ``u_rx_reset`` (two)
     - fast
     - 0.32 ns
     - 0.33 ns
     - 0.06 ns
     - 0.14 ns
     - 0.13 ns

The 1 ns of the specification leaves 0.69 ns over the worst pin. Shift mode now times ``rx_rst_n`` against the ``clk_core`` tree at the catch (section Clocks and modes), where its removal check has 0.62 ns of slack at the slow corner with no delay cell, so the catch's reset branch is plain buffers again, and ``make hold-cells`` finds no delay cell on a functional reset path that only shift asks for. The catch now falls 0.18 ns before the write side's ``u_rx_reset`` at the slow corner (0.08 ns at the fast one), where in 1.2 it fell 1.6 ns after it. So when the write side's change falls just before a core edge, the catch is seen at that edge or earlier, and the read side's clear acts at the third or fourth edge after the fall, as section Resets requires.

Changes of release 2.0
^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 has the function of 1.4 and is laid out again from synthesis at 7.407 ns (sections Speed grades and Timing budgets at 135 MHz). The workload power follows the clock: 25.93 mW at 135 MHz and 22.07 mW at 115 MHz for the same layout (run 032), against 22.28 mW for 1.4 at 115 MHz (run 026). ``signoff/reports/power-135-034.txt`` and ``power-115-034.txt`` split both by line and unit. At 115 MHz the layout draws 0.21 mW less than 1.4: the SRAM macros draw the same 5.68 mW, the registers 8.90 against 8.94 mW, the clock trees and gates 4.03 against 4.22 mW and other logic 3.48 against 3.44 mW. At 135 MHz every line but leakage scales with the clock, 17% more.

The clock trees were built again from the new placement, with 1,152 tree buffers against 1,099 in 1.4. ``clk_core``'s latest insertion is 1.631 ns and its skew 0.423 ns at the slow corner, SRAM clock pins included (1.651 and 0.390 ns in 1.4).

The shortest ``rx_rst_n`` pulse that acts, measured by ``make reset-pulse`` in the release run 034 under each part's constraints, as for 1.3 above, is the same for both parts, since it rests on the reset nets and the kit's pulse widths alone:

.. list-table::
   :header-rows: 1

   * - Reset pins
     - Corner
     - ``d_fall``
     - ``d_rise``
     - Slew
     - Minimum pulse width
     - Shortest port pulse
   * - ``u_rx_reset_catch`` (two, ``sg13g2_sdfrbpq_1``)
     - slow
     - 0.84 ns
     - 0.74 ns
     - 0.17 ns
     - 0.37 ns
     - 0.47 ns
   * - ``u_rx_reset`` (``sg13g2_sdfrbpq_2`` and ``_1``)
     - slow
     - 1.05 ns
     - 0.97 ns
     - 0.12 ns
     - 0.33 ns
     - 0.41 ns
   * - ``u_rx_reset_catch`` (two)
     - fast
     - 0.35 ns
     - 0.32 ns
     - 0.07 ns
     - 0.16 ns
     - 0.19 ns
   * - ``u_rx_reset`` (two)
     - fast
     - 0.43 ns
     - 0.41 ns
     - 0.05 ns
     - 0.14 ns
     - 0.16 ns

The 1 ns of the specification leaves 0.53 ns over the worst pin, at both parts. The catch falls 0.21 ns before the write side's ``u_rx_reset`` at the slow corner and 0.08 ns before it at the fast one, so the order that section Resets relies on holds.

Changes of release 3.0
^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 has the function of 2.0 and is laid out again from synthesis at 7.407 ns on the narrow floorplan (section Narrow floorplan (release 3.0)), for both speed grades. The workload power is 25.66 mW at 135 MHz and 21.84 mW at 115 MHz (run 040), against 25.93 and 22.07 mW for 2.0: the SRAMs draw the same, and registers and other logic a little less. ``clk_core``'s latest insertion is 1.478 ns and its skew 0.515 ns at the slow corner, SRAM clock pins included, and each macro's read registers are clocked 0.144 to 0.269 ns after it.

Path classes at the slow corner, 135 MHz part (``make path-classes``, ``signoff/reports/path_classes-040.txt``), beside 2.0's:

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 (run 034)
     - 3.0 (run 040)
     - Span in 3.0
   * - SRAM read
     - +0.190 ns
     - +0.282 ns
     - the register at its pins
   * - ``u_csr.lat`` to the tracker's product
     - +0.529 ns
     - +0.642 ns
     - 135 um
   * - the sequencer's multiply
     - +0.556 ns
     - +0.736 ns
     - 54 um
   * - error register to the tracker's product
     - +0.473 ns
     - +0.487 ns
     - 166 um
   * - product to the delay register
     - +0.651 ns
     - +1.120 ns
     - 270 um
   * - rotation
     - +2.972 ns
     - +2.430 ns
     - 714 um (1,273 um for bank 0, 3.323 ns)
   * - bank address
     - +0.589 ns
     - +0.840 ns
     - 1,136 um (1,160 um for bank 0, 1.090 ns)
   * - AFE lanes, beyond the 0.2 ns
     - 0.887 ns setup, 0.617 ns hold
     - 0.838 ns setup, 0.641 ns hold
     - at the pins

Every class keeps the span that section Wire lengths at 135 MHz allows, and each closed on the narrow floorplan's first layouts with the fixes of the review (runs 035 to 039). No RTL changed. The SRAM read gained from the read clock offset, which the clock tree stage now holds (0.144 ns at the least, against 0.058 ns in 2.0), and the rotation lost 0.54 ns to its longer wires. The spare cells' budget of section Reach is unchanged: 139 ``clk_core`` pins have less than 0.85 ns, 64 of them under 0.4 ns, against 223 and 82 in 2.0.

Changes of release 3.1
^^^^^^^^^^^^^^^^^^^^^^

Release 3.1 is 3.0's layout with the forwarded clock's input buffer (section Forwarded clock input (release 3.1)). The clock input stage added ``clkbuf_rx_fclk_input`` at (741.60, 979.02) um on the free sites over the ``rx_fclk`` pin, where only fill stood, so no cell moved, and routed ``rx_fclk`` and the first level's net again; the router moved one leaf net of the ``rx_fclk`` tree aside. The ECO stage found no violation in any scene and changed nothing (run 042). Every stage before the clock input stage gives 3.0's files byte for byte.

Measured on the layout with the views' parasitics (``make clock-input-report``, run 043), against 3.0's:

.. list-table:: Change from 3.0, ps, slow / fast corner (``signoff/reports/clock_input_report-043.txt``)
   :header-rows: 1

   * - Figure
     - Change
   * - latest arrival at the rising-edge capture registers
     - +130 / +56
   * - latest arrival at the falling-edge capture registers, after the falling edge
     - +108 / +47
   * - setup slack of the half-cycle transfer from the falling-edge capture to the sample register
     - +32 / +12
   * - ``rx_rst_n`` recovery slack in func (bounded, no removal check)
     - 0 / 0
   * - ``rx_rst_n`` removal slack in shift, at the reset synchronizer and at the catch
     - -12 and 0 / -6 and 0
   * - hold slack into chain 0's lockup latch, in shift
     - +14 / +5
   * - setup slack from the lockup latch into ``clk_core``, in shift
     - -107 / -47
   * - slack of the bounded crossings between ``rx_fclk`` and ``clk_core``, both ways
     - 0 / 0

The ``rx_fclk`` tree's mean insertion grew from 0.48 to 0.60 ns at the slow corner in sign-off's timing, and from 0.20 to 0.26 ns at the fast. The shortest ``rx_rst_n`` pulse that acts is 0.384 ns at the slow corner and 0.160 ns at the fast, as in 3.0 (``make reset-pulse``). Every path class of section Changes of release 3.0 keeps its slack but the AFE lanes (``make path-classes``). The workload power rose by 0.03 mW at both periods, the new buffer's switching of its 130 fF.

Clock gating
^^^^^^^^^^^^

Release 1.1 has 152 clock gates, against 56 in 1.0: 150 on ``clk_core`` and two on ``clk_apb``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Register groups behind them
   * - ``u_coarse_correlator``
     - 68
     - the 48 lanes, the reference window, the lane input pair, the peak search stages, the sweep control and pass count, and in the three-level history the packing register, the reader and the macro's port registers
   * - ``u_drift_tracker``
     - 37
     - the 32 slope slots, the slope read register, the error register, the product, the delay register and the integrator
   * - ``u_tx_history``
     - 24
     - for each bank the write address and data, the read address, and the DOUT register
   * - ``u_csr``
     - 10
     - each writable register, the held response, the sticky events and the slip count
   * - ``u_rx_decimator``, ``u_tx_decimator``
     - 4 each
     - one per phase of the frame counter: a quarter of the delay line and the stage that loads in that phase
   * - ``u_sequencer``
     - 3
     - the state and try count, the sweep result, the qualification product
   * - ``u_apb_slave``
     - 2
     - the held request (address, data, direction) and the read data

A gate opens exactly when its group loads, so these groups have no enable mux. The gates of registers with a reset also open during reset. These stay on a feedback mux:

- The receive FIFO's 96 entry registers. With a gate for each entry the eight gates joined the ``rx_fclk`` tree, which grew from 25 to 64 buffers and moved the capture registers' clock 0.4 ns later at the slow corner, so the AFE lanes' margins came apart by up to 118 ps (run 016). Their clock pins draw 0.5 mW, which the power goal does not need.
- The eight 2-bit fields of the three-level packing register (16 registers). They sit behind the sample gate, which is open one cycle in four, and a gate for each field would cost about as much as the two registers it serves.
- Four bits of the correlator's first lag, which adding ``LANES = 48`` never changes. They sit behind the pass gate.
- The sequencer's state (3 registers), behind the state gate. IDLE and the unused codes hold.
- Single registers that load rarely: the history-full flag, the FIFO's running and restart-pending flags, the latched polarity and the APB request level. A gate costs about as much as the register's clock.

Registers that load in every cycle stay on the free-running clocks: the interpolator (228 registers, 1.55 mW, since ``ec_ref`` carries the interpolated sample in every cycle, valid or not), the rotation register and the history's pipeline of phase, rotation and valid, the frame counter, the FIFO's read side and write pointer, the synchronizers and the AFE capture registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014 (1.0)
     - Run 019 (1.1)
   * - Clock gates
     - 56
     - 152
   * - Registers behind gates
     - 1,230
     - 3,498
   * - ``clk_core`` tree buffers
     - 738
     - 1,063
   * - Clock trees and gates, workload power
     - 6.00 mW
     - 3.50 mW
   * - ``clk_core`` insertion / skew, slow, SRAM clock pins counted (own check)
     - 1.368 / 0.321 ns
     - 1.721 / 0.415 ns
   * - AFE lanes, least slack beyond the 0.2 ns margin, slow: setup / hold
     - 0.922 / 0.565 ns
     - 0.845 / 0.666 ns
   * - AFE lanes, least slack beyond the 0.2 ns margin, fast: setup / hold
     - 0.888 / 0.730 ns
     - 0.855 / 0.766 ns
   * - Spread of the six lanes, each side and corner
     - 5 ps or less
     - 5 ps or less
