017: SIGNOFF PASS with the power work, the fixed clock root and the ec_ref registers at their pins
==================================================================================================

This run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on the RTL of run 016 with the receive FIFO's
entries back on the free-running ``rx_fclk``, and with two placement changes: the ``ec_ref`` output registers
are fixed on the free sites nearest their pins before global placement, and a fixed ``sg13g2_buf_16`` beside
the ``clk_core`` pin is the root of that clock's tree. It gave SIGNOFF PASS in both modes with the new power
goal, and ``--record`` wrote its figures to ``runs/signoff.csv``.

::

   SIGNOFF PASS dalry_eca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   power_mw = 18.45
   PASS insertion_delay: 1.721 ns, limit 2.7 ns
   PASS skew: 0.415 ns, limit 0.6 ns
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset
   compare_views: 1 of 58 figures at slow differ by more than 25 ps

Two own checks failed in this run. The timing view comparison put the model's earliest ``rx_fclk`` insertion 26 ps before flat timing's at the slow corner, against a 25 ps limit; run 018 found the cause (the two sides counted different sinks). The own floorplan check on the routed layout failed on scan chain 2: its trace stopped after 475
flops, at ``u_coarse_correlator.unload``, whose output also feeds the lane gates through a repair tree of
buffers. The chain's next flop lies 13 buffers down that tree, and the trace looked 12 deep. The scan shift
simulation passed on the same chain. The trace now looks 32 deep and passes (4,094 scan flops, each once on a
chain), and the spoiled DEF still fails it.

The AFE lanes are matched again, within 5 ps of one another on each side at each corner: least setup 0.845 ns
and hold 0.666 ns beyond the 0.2 ns margin at the slow corner, 0.855 and 0.766 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 014 (release 1.0)
     - 017
   * - Workload power
     - 47.72 mW
     - 18.45 mW
   * - Worst setup, func slow / fast
     - +0.922 / +0.888 ns
     - +0.845 / +0.855 ns
   * - Worst hold, func fast / shift fast
     - +0.119 / +0.133 ns
     - +0.107 / +0.110 ns
   * - clk_core insertion / skew, slow (own check)
     - 1.368 / 0.321 ns
     - 1.721 / 0.415 ns
   * - Placed instances (sign-off)
     - 33,776
     - 32,900
   * - Hold cells (needed by func alone at SRAM pins / all)
     - 294 / 456
     - 184 / 741
   * - Static IR drop
     - 0.10%
     - 0.07%

The power table of this run is ``signoff/reports/power-017.txt`` and the excerpt of the sign-off report
``signoff/reports/signoff-017.txt``. Hold cells grew from 456 to 741, most of them at the SRAM pins: the address
and data registers now sit behind clock gates, so their clock arrives later than the macros' and their
paths to the macro pins need more hold delay. Of the 741, 184 are needed by func alone; the rest keep the
repair's margin.
