029: sign-off of both parts with the duty-cycle term on setup alone
=====================================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in the working build at commit c4d7469, after the functional
constraints kept the ``rx_fclk`` duty-cycle term on the setup uncertainty of the half-cycle capture pins only
(review case T1, run 028). The flow ran again from synthesis, and its layout came out byte for byte as that
of the same commit in a separate build (``eco.def`` SHA-256 ``e7c1af839571...``). Both parts passed, every own
check passed, and the figures of both configurations were recorded in ``runs/signoff.csv``. The run took 46
minutes.

::

   SIGNOFF PASS dalry_eca_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dalry_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   path_classes: sram_read 0.243, csr_to_tracker 0.470, sequencer_multiply 0.846, afe_lanes 0.758 (slow)
   equivalence: the final netlist is equivalent to the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - run 028, 135 / 115 MHz
     - run 029, 135 / 115 MHz
   * - setup slack, func slow
     - +0.237 / +0.757 ns
     - +0.243 / +0.758 ns
   * - hold slack, func fast
     - +0.087 / +0.071 ns
     - +0.110 / +0.110 ns
   * - hold slack, shift fast
     - +0.129 / +0.129 ns
     - +0.130 / +0.130 ns
   * - workload power
     - 25.29 / 21.53 mW
     - 25.30 / 21.54 mW

Hold is now the same for both parts, as the specification's section Speed grades requires. (The report
excerpts of this run were not kept; its layout is not the release's, see below.) The power table first failed on the 135 MHz run: the bench reports passes of 1,087
cycles at 7.407 ns, by halving the difference of two START-to-TRACK times, each with an APB crossing of its own
length, while the correlator's ``in_pass`` register shows 34 passes of 1,088 cycles. The table now takes the
register's figure and holds the bench's within one cycle of it.

Reading the AFE table of this run showed the lanes 10 ps apart on the setup side and 9 ps on the hold side at
the slow corner, against the 5 ps that the lanes must keep: the placer had left lane 5's input buffer 23 um
beside the fence and the other buffers a row above it, at 0 to 6 um from their pins' x. Each lane's input
buffer is now fixed on the fence's first row above its pin (commit 176ea37), and ``make check-routed`` fails
on a spread over 5 ps, which this run's tables fail. On that layout the lanes lie within 1 ps (flow run with
the view parasitics), so this run's layout is not the release's. Its recorded figures stand for the release run,
which must come within 2% of them.
