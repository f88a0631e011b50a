Dalry-ECA interface
===================

This document gives what is seen at the ports and registers of ``dalry_eca``, enough to verify the block from outside. The function behind it (decimators, correlator, interpolator, loop) is defined in the specification (*Dalry-ECA specification*, sections Data path and Sequencer), and this document refers to it by those section names.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz or 135 MHz by speed grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_fclk``
     - in
     - 1
     -
     - AFE forwarded clock, at the core clock's frequency, asynchronous to ``clk_core``
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - receive capture reset, active low; any low pulse from 1 ns acts as a full reset (specification, Resets)
   * - ``afe_data``
     - in
     - 6
     - rx_fclk, both edges
     - lane ``l`` carries sample bit ``2l+1`` at the rising edge and bit ``2l`` at the following falling edge
   * - ``tx_ref``
     - in
     - 10
     - clk_core
     - transmit sample, two's complement
   * - ``tx_valid``
     - in
     - 1
     - clk_core
     - ``tx_ref`` is a sample; when low, zero is stored
   * - ``ec_ref``
     - out
     - 16
     - clk_core
     - aligned reference, two's complement, 64 times the transmit scale
   * - ``ec_ref_valid``
     - out
     - 1
     - clk_core
     - ``ec_ref`` was read at a delay set in TRACK
   * - ``ec_err``
     - in
     - 12
     - clk_core
     - canceller residual (received minus estimate), two's complement
   * - ``ec_err_valid``
     - in
     - 1
     - clk_core
     - ``ec_err`` is a residual
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - clk_apb
     - APB3
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - clk_apb
     - read data, zero except in the cycle with ``apb_pready`` high on a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - clk_apb
     - APB3; ``apb_pslverr`` is zero except with ``apb_pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation; 1 bypasses the reset synchronizers for test
   * - ``scan_en``
     - in
     - 1
     - test clocks
     - scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 8
     - test clocks
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clocks
     - scan chain outputs; 0 in the RTL, stitched in the layout

Every output is driven by a register of its clock, except ``scan_out`` after stitching, which is driven by the last register of its chain.

Transmit and canceller timing
-----------------------------

Cycle ``k`` below is the ``clk_core`` edge that samples or loads a port.

- ``tx_ref``/``tx_valid`` sampled at edge ``k`` give ``tx[k]`` (zero when ``tx_valid`` is low).
- ``ec_ref`` loaded at edge ``t`` is ``y[t]`` from ``tx[t - 11 - D_int]`` to ``tx[t - 4 - D_int]``, with the delay register as it was after edge ``t - 7`` (specification, Transmit history). ``ec_ref_valid`` loaded at edge ``t`` is high exactly when the sequencer was in TRACK after edge ``t - 7``.
- ``ec_err``/``ec_err_valid`` sampled at edge ``u`` pair with the reference loaded at edge ``u - 2 - LAT``; the delay register changes at edge ``u + 2``, and the first reference that uses the new value is loaded at edge ``u + 9``. Counting edge ``u`` as 1, the loop latency is 10 cycles.
- When ``ec_ref_valid`` is low, ``ec_ref`` still carries the interpolated sample at the current delay.

History reads. The interpolator's window is read from the eight banks as the specification describes (Transmit history), but a bank is read only at an edge where its address in the window changes. The ports see no difference, and the outcomes where accesses meet are fixed:

- While the delay's integer part holds, the window moves by one sample per cycle, and exactly one bank is read in each cycle (the bank of the sample that enters the window). The other seven DOUT registers keep their words.
- A step of the integer part by +1 leaves the window where it is for one cycle, so no bank is read. A step by -1 moves it by two samples and reads two banks. A software write of DELAY or an ALIGN reads every bank whose address changes. The window moves by one sample less than the integer part drops, so all eight banks are read when it moves by eight samples or more in either direction (a delay step of -7 or below, or of +9 or above) After a core reset the read-address registers hold address 0, so the first edge reads every bank whose window address is not 0.
- A read and a write never meet on one bank and address at one edge. The window of the delay after the clamp lies within samples ``n - 4095`` to ``n - 1`` while sample ``n`` is written (specification, Window and clamp), and every writer of the delay register passes that clamp, so the outcome of such a collision is never needed and the banks have no collision logic.
- A delay step at a history wrap (the window crossing from sample address 511 of a bank to address 0) reads the banks whose addresses change, modulo 512, exactly as elsewhere. The word read is the one the window needs, since the clamp keeps a word from being overwritten while it is in the window.
- Reads follow the window in every cycle, including outside TRACK, because ``ec_ref`` carries the interpolated sample at the current delay whether or not ``ec_ref_valid`` is high.

AFE capture
-----------

One 12-bit sample is assembled in every ``rx_fclk`` period: bit ``2l + 1`` from lane ``l`` at a rising edge and bit ``2l`` from lane ``l`` at the next falling edge. The samples enter the FIFO and reach the receive decimator one per core cycle. The FIFO's read register, the decimator's input, loads each sample 2 to 6 ``clk_core`` periods after the ``rx_fclk`` edge that writes it. The latency moves within that range as the clocks' phase drifts between slips, and is not part of the interface. A slip (specification, Receive path and decimators) repeats or drops up to three samples.

Registers
---------

The registers are 32 bits wide, at word addresses. Fields not listed read as zero and ignore writes. RW fields read back what was written. W1C bits clear where a one is written; an event in the same cycle as the clearing write wins, so the bit stays set. W1P bits are pulses: they read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - ID
     - 31:0
     - RO
     - 0xECA1_0002
     - block identity and revision; 0xECA1_0001 in releases up to 1.3, which have no EVENTS.RESTART
   * - 0x004
     - CTRL
     - START
     - 0
     - W1P
     - 0
     - start (or restart) an acquisition from FILL; clears the try count
   * -
     -
     - ABORT
     - 1
     - W1P
     - 0
     - return to IDLE; wins over START in the same write
   * -
     -
     - HOLD
     - 2
     - RW
     - 0
     - hold the loop: no tracker updates
   * -
     -
     - AUTO
     - 3
     - RW
     - 1
     - re-acquire after a clamp
   * -
     -
     - POL_OVR
     - 4
     - RW
     - 0
     - take the echo polarity from POL, not from the sweep
   * -
     -
     - POL
     - 5
     - RW
     - 0
     - polarity when POL_OVR is set: 1 = inverted echo
   * - 0x008
     - STATUS
     - STATE
     - 2:0
     - RO
     - 0
     - 0 IDLE, 1 FILL, 2 SWEEP, 3 ALIGN, 4 TRACK
   * -
     -
     - POL
     - 4
     - RO
     - 0
     - polarity in use (1 = inverted)
   * -
     -
     - HIST_FULL
     - 5
     - RO
     - 0
     - the transmit history holds 4,096 samples
   * -
     -
     - FIFO_RUN
     - 6
     - RO
     - 0
     - the receive FIFO is running
   * -
     -
     - TRIES
     - 11:8
     - RO
     - 0
     - tries since START
   * -
     -
     - PASS
     - 22:16
     - RO
     - 0
     - current pass in SWEEP; it changes only when a pass starts, so outside SWEEP it keeps the last pass
   * - 0x00C
     - EVENTS
     - LAG_RANGE
     - 0
     - W1C
     - 0
     - the winning lag was outside the searchable lags
   * -
     -
     - NO_PEAK
     - 1
     - W1C
     - 0
     - a sweep's peak was rejected by the qualification
   * -
     -
     - CLAMP
     - 2
     - W1C
     - 0
     - a tracker update would have left [D_MIN, D_MAX] and was clamped
   * -
     -
     - SLIP
     - 3
     - W1C
     - 0
     - the receive FIFO slipped, or restarted after an ``rx_rst_n`` reset
   * -
     -
     - REACQ_LIMIT
     - 4
     - W1C
     - 0
     - the try limit stopped the acquisition
   * -
     -
     - SW_CLAMP
     - 5
     - W1C
     - 0
     - a software DELAY write was clamped
   * -
     -
     - RESTART
     - 6
     - W1C
     - 0
     - the receive FIFO restarted after an ``rx_rst_n`` reset; sets together with SLIP, never for a slip while the FIFO runs (from release 1.4)
   * - 0x010
     - SWEEP
     - LAG_FIRST
     - 9:0
     - RW
     - 0
     - first lag of the sweep
   * -
     -
     - PASSES
     - 22:16
     - RW
     - 0
     - passes to run; 0 runs to lag 1,023
   * - 0x014
     - OFFSET
     - OFFSET
     - 12:0
     - RW
     - 0
     - signed offset added to four times the lag at ALIGN
   * - 0x018
     - THRESH
     - THRESH
     - 12:0
     - RW
     - 0x100
     - three-level quantizer threshold T, unsigned, 0 to 8,191
   * - 0x01C
     - QUAL
     - QUAL
     - 11:0
     - RW
     - 128
     - peak qualification factor
   * - 0x020
     - LOOP
     - KP
     - 4:0
     - RW
     - 12
     - proportional shift
   * -
     -
     - KI
     - 12:8
     - RW
     - 22
     - integral shift
   * -
     -
     - LAT
     - 20:16
     - RW
     - 0
     - canceller latency, cycles; change it with HOLD set, since for up to 31 cycles after a change errors can pair with the wrong slope
   * - 0x024
     - REACQ
     - REACQ
     - 3:0
     - RW
     - 3
     - try limit; a failed try that brings TRIES to REACQ or above ends the acquisition, and 0 acts as 1
   * - 0x028
     - DELAY
     - DELAY
     - 31:0
     - RW
     - 0x0040_0000
     - delay register; a write loads clamp(wdata), a read returns the register
   * - 0x02C
     - RESULT
     - LAG
     - 9:0
     - RO
     - 0
     - winning lag of the last completed sweep; RESULT, PEAK and QSUM load when its last pass has been searched and keep their values while the next sweep runs
   * -
     -
     - NEG
     - 16
     - RO
     - 0
     - the winning correlation was negative
   * - 0x030
     - PEAK
     - PEAK
     - 21:0
     - RO
     - 0
     - magnitude of the winning correlation of the last completed sweep
   * - 0x034
     - QSUM
     - QSUM
     - 31:0
     - RO
     - 0
     - sum of the magnitudes of all lags searched in the last completed sweep
   * - 0x038
     - SLIPS
     - SLIPS
     - 15:0
     - RO
     - 0
     - slip count, saturating
   * - 0x03C
     - INTEG
     - INTEG
     - 31:0
     - RO
     - 0
     - loop integrator ``I[47:16]``, in units of DELAY's last bit (the 16 fraction bits below it are not readable, specification, section Drift tracker)
   * - 0x040
     - CONFIG
     - LANES
     - 7:0
     - RO
     - LANES
     - lane count of this build

Registers live in the ``clk_core`` domain; ``core_rst_n`` returns them to their reset values, and ``apb_rst_n`` leaves them alone.

APB transfers
-------------

The slave follows APB3. In the setup phase it loads address, direction and write data, and it raises ``apb_pready`` for one cycle once the core has taken the transfer, typically 4 to 8 ``clk_apb`` cycles later. A read returns the register as it was when the core took the transfer. Outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - address not in the table (from 0x044 upward)
     - ``apb_pslverr`` = 1, read data zero, a write changes nothing
   * - ``core_rst_n`` low when the transfer starts, or risen so recently that the transfer's first access-phase edge is among the first four ``clk_apb`` edges after the rise (five when the rise falls within the synchronizer's recovery window)
     - completes within 6 ``clk_apb`` cycles with ``apb_pslverr`` = 1 and zero data; nothing is written
   * - ``core_rst_n`` falls while the transfer waits
     - if the core had already taken the transfer, it completes normally within 3 ``clk_apb`` cycles of the reset (a read returns the register as the core read it); otherwise it completes within 6 ``clk_apb`` cycles of the reset with ``apb_pslverr`` = 1 and zero data. A write that was taken is lost with the reset
   * - ``apb_rst_n`` falls during a transfer
     - the transfer is abandoned; a write that the core had already taken takes effect whole, any other has no effect
   * - first transfer after ``apb_rst_n`` ends
     - waits until the core has finished any write it took, then proceeds normally
   * - software DELAY write and tracker update in the same core cycle
     - the software value (clamped) is loaded and the update is lost whole: the integrator keeps its value, and an update that would have clamped sets no CLAMP and starts no re-acquisition
   * - software DELAY write and an ALIGN that loads the delay, in the same core cycle
     - the software value (clamped) is loaded and ALIGN's delay is lost. ALIGN still clears the loop filter's integrator and latches the echo's polarity, and the sequencer enters TRACK, so tracking starts from the written delay. The delay register takes one writer per edge in a fixed order (software, ALIGN, tracker), so a write that lands on ALIGN's edge is treated like any other software write; a write one edge earlier is overwritten by ALIGN. Software that wants its own delay to stand after an acquisition sets CTRL.HOLD and writes DELAY once the state is TRACK
   * - EVENTS write-one-to-clear and a new event on the same bit
     - the bit stays set
   * - CTRL with START and ABORT both set
     - ABORT
   * - CTRL.START or CTRL.ABORT taken in ALIGN
     - RESULT, PEAK and QSUM already hold the sweep's values. The command abandons ALIGN's decision, also when taken at the deciding edge: no NO_PEAK or LAG_RANGE, no delay load and no TRACK. START goes on to FILL and ABORT to IDLE

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - two-port history bank
     - port A writes sample ``n`` while port B reads the window
     - cannot meet on one word: the delay clamp keeps the window inside ``n - 4095`` to ``n - 1``, so the read never addresses the word being written
   * - single-port three-level buffer
     - word write and correlator reads
     - fixed slots of each 32-cycle frame: slot 0 writes, slot 1 reads for the running pass, slots 2 to 31 preload; they never meet
   * - delay register
     - ALIGN, tracker update, software write
     - ALIGN happens only in state ALIGN, where the tracker is idle. A software write wins over ALIGN and over a tracker update, and every value passes the one clamp
   * - sequencer
     - CTRL.START while tracking
     - ``ec_ref_valid`` falls seven cycles later and a new acquisition starts from FILL

Test
----

In ``test_mode`` the reset synchronizers pass their reset ports straight through. With ``scan_en`` high the SRAM enables are forced off, and the eight chains shift on the three test clocks. The chains' order and lengths are listed in the integration notes.
