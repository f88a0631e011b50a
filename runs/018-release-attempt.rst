018: release run at c4bd0b5, sign-off passed and one own check failed
=====================================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit c4bd0b5, with an empty build
folder and an empty HOME. Sign-off passed under the release bars, the lock and record checks included, and the
layout, netlist, views and every report are those of run 017 byte for byte (the GDS and SPEF differ only in
their dates). The ``make`` ended with status 2 because one own check failed, as it had in run 017:

::

   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   compare_views: 1 of 58 figures at slow differ by more than 25 ps
   rx_fclk        early     0.481    0.455     -0.026             FAIL

The model's earliest ``rx_fclk`` insertion, 0.455 ns, is that of chain 0's lockup latch, which the tree reaches
at 0.452 ns in flat timing. The flat side of ``scripts/compare_views.tcl`` took only the rising-edge
flip-flops, whose earliest is a FIFO entry at 0.481 ns. In release 1.0 the latch was not the earliest sink, so
the difference did not show. The flat side now takes every register clock pin, latches and falling-edge
captures included, with the port's rising edge as it arrives at each: on this layout every insertion figure
then agrees within 8 ps at each corner (``rx_fclk`` within 3 ps), and ``make check-views-fails`` still fails on
a wrong view. The release was run again as run 019.
