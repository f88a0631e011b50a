016: clock gating throughout, first whole sign-off of release 1.1
=================================================================

The RTL of run 015 was joined by clock gates on every register group of the decimators, the tracker, the
correlator, the three-level history, the sequencer, the registers, the APB slave and the receive FIFO that loads
under one enable (the plan, section Power, lists them). The tracker's 31-stage slope line became a 32-slot buffer
written at a pointer, each slot behind its own gate, and each decimator's stages load only in the phase whose
result reaches the output. The run is ``make signoff THREADS=6`` on that RTL, before the placement and clock root
changes of run 017.

::

   SIGNOFF FAIL dalry_eca (not signed off): 27 passed; failed: rtl, record
   ERROR rtl: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   fail power_mw: 18.646, recorded as 47.724 (within 0.954)

Power fell from 31.20 mW (run 015) to 18.65 mW. The record check compares with the figures of run 013 and
fails on every figure that the work was meant to change, as expected.

Two findings decided the next run:

- The ``rtl`` check failed because the receive FIFO's eight entries, each written from its own gated clock in a
  loop of its own, read as one memory with eight write clocks, which the check's memory mapping leaves unmapped.
- The eight FIFO entry gates joined the ``rx_fclk`` tree, which grew from 25 to 64 buffers and from three or four
  to five to seven buffers from port to sink. The capture registers' clock moved from 0.70 to 1.06 to 1.13 ns at
  the slow corner. Every lane still kept its margin, but the window moved and the lanes came apart.

.. list-table::
   :header-rows: 1

   * - AFE lanes, slack beyond the 0.2 ns margin
     - Run 014
     - Run 016
   * - Slow, setup (least / spread)
     - 0.922 / 0.005 ns
     - 1.220 / 0.118 ns
   * - Slow, hold (least / spread)
     - 0.565 / 0.004 ns
     - 0.127 / 0.096 ns
   * - Fast, setup (least / spread)
     - 0.888 / 0.005 ns
     - 1.018 / 0.028 ns
   * - Fast, hold (least / spread)
     - 0.730 / 0.004 ns
     - 0.537 / 0.040 ns

The entries went back to the free-running ``rx_fclk`` with their enable mux. They draw about 0.5 mW there (run
014's table gives 0.51 mW for the whole FIFO's clock pins), which the power goal does not need, and the lanes'
window is worth more. That also removes the memory with eight write clocks.

Other figures of this run: setup +1.018 ns and hold +0.087 ns at sign-off; ``clk_core`` insertion 1.692 ns
and skew 0.405 ns over 3,894 sinks (own check); the ``clk_core`` port drives 95 fF, 87 fF of it wire, to a
first buffer at (1,450, 794) um. Scan shift passed on all eight chains, and the reset X check passed. The power
table of this run was not written before the next run emptied its sign-off folder.
