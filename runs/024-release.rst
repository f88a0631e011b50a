024: release 1.3
================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit 295ceaf, with an empty build
folder and an empty HOME. The flow built the layout from synthesis on ``rtl/``, and its DEF has run 023's
SHA-256 (``69efbc4f2a9b...``), which ``eco/base.sha256`` now keeps as the base of a later ECO. Sign-off passed
under the release bars in both modes, the lock, record and goal checks included, and every own check passed in
the same run.

::

   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power_mw = 22.277   (goal: at most 38.2)     placed_cells = 33840
   PASS insertion_delay: 1.651 ns, limit 2.7 ns
   PASS skew: 0.390 ns, limit 0.6 ns
   check_floorplan: all passed
   compare_views: every figure at slow, typical and fast within 25 ps of flat timing
   check-abstract: PASS, ... equals the abstract of releases 1.1 and 1.2 in every line but its 1139 lines of
      pin antenna figures, which are not compared
   spare_reach: PASS, 30 full groups, 480 spare cells, logic reach 237.8 um, clock reach 53.0 um
   spare reach: the four spoiled layouts failed, each for its own reason
   Cells that only shift mode's removal check needs, on a functional reset path: 0 / 0
   previous-release: build/release-1.2/build/dalry_eca/functional_eco/final.def is the layout of release 1.2
   compare_layouts: PASS   (outline, 154 pins, 9 macros and power grid unchanged)
   FAIL pins: afe_data[0] changed / FAIL outline changed   (the two spoiled copies)
   equivalence: 990 spare cells and ties set apart, driving 480 nets of their own
   equivalence: the final netlist is equivalent to the RTL   (final netlist against rtl/, scan_en held at 0)
   reset_pulse: PASS at slow, worst 0.314 ns at u_rx_reset.release_n$_DFF_PN0_/RESET_B, within the 1.000 ns guaranteed
   reset_pulse: PASS at fast, worst 0.134 ns at u_rx_reset.release_n$_DFF_PN0_/RESET_B, within the 1.000 ns guaranteed
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset   (RTL, and the final netlist)

The run took 35 minutes on six threads. Report excerpts: ``signoff/reports/signoff-024.txt``, ``power-024.txt``, ``afe_margins.txt``,
``hold_cells-024.txt``, ``spare_reach-024.txt``, ``compare_releases-024.txt`` and ``timing_views.txt``.

The hold-cell check was seen to fail on the layout of release 1.2 under that release's constraints, on the
four delay cells that its ECO put on the catch's reset branch for shift's removal check alone
(``signoff/reports/hold_cells-022.txt``). Under 1.3's constraints the same layout needs none of them. The
spare reach check failed on each of its four spoiled layouts in this run (``make spare-reach-fails``), and the
release comparison on a moved pin and a wider die (``make compare-releases-fails``). With no patch in ``eco/``,
``make eco-diff`` on this layout finds 0 changed points (working build, after this run).

.. list-table::
   :header-rows: 1

   * - Figure
     - 022 (release 1.2)
     - 024 (release 1.3)
   * - Setup slack, slow / fast
     - +0.845 / +0.856 ns
     - +0.907 / +0.879 ns
   * - Hold slack, func fast / shift fast
     - +0.107 / +0.110 ns
     - +0.127 / +0.116 ns
   * - Workload power, as signed off
     - 21.21 mW
     - 22.28 mW, 0.29 mW of it the spare flops' clock pins
   * - clk_core insertion / skew (own check)
     - 1.721 / 0.416 ns
     - 1.651 / 0.390 ns
   * - AFE least setup / hold beyond 0.2 ns, slow
     - 0.845 / 0.665 ns
     - 0.907 / 0.583 ns
   * - AFE least setup / hold beyond 0.2 ns, fast
     - 0.856 / 0.766 ns
     - 0.879 / 0.727 ns
   * - Spread of the six lanes
     - within 5 ps
     - within 5 ps
   * - Placed instances
     - 32,921
     - 33,840, 990 of them spare and tie cells
   * - Spare cells, groups, worst logic reach / clock reach
     - none
     - 480 in 30 groups; 237.8 / 53.0 um (limits 250 / 150)
   * - Delay cells on a functional reset path that only shift asks for
     - 4
     - 0
   * - Shortest ``rx_rst_n`` pulse that acts, slow / fast
     - 0.53 / 0.20 ns
     - 0.31 / 0.13 ns
   * - IR drop
     - 0.07%
     - 0.08%
   * - Coverage, lines / branches; mutants
     - 99.6 / 98.2%; 93.3 / 95%
     - 99.6 / 98.2%; 93.3 / 95%

Layout against 1.2 (``make compare-releases``, 1.2 rebuilt from commit 732e048 and held to its hash): the
outline, the 154 pins in their order, the nine macros and the power grid are unchanged, and of 1.2's 32,930 cells
78 kept their place. By kind (previous, new, kept, moved, resized, added, removed; median, 90th percentile and
largest move in um):

::

   kind                   previous      new     kept    moved  resized    added  removed   median      90%      max
   registers and latches      4098     4158       21     4077       82       60        0   199.62   715.02  1204.02
   logic                     20064    20310        0    18568    16287     1742     1447   410.34  1386.30  2437.56
   buffers                    2521     2663        3     1530      638     1129     1043   407.88  1216.32  2514.90
   hold and delay cells        790      757        0       27       24      730      756   313.32  1125.78  1823.04
   clock tree and gates       1258     1252        1      958      470      293      299   191.52   692.52  1126.02
   diodes                     1660     1661       44     1616        0        1        0     8.10    20.58   166.56
   tie cells                  2530     3039        0       99       92     2940     2431   186.06   299.40   362.34
   macros                        9        9        9        0        0        0        0     0.00     0.00     0.00
   total                     32930    33849       78    26875    17593     6895     5976   338.10  1005.42  2514.90
   macros unchanged (9)

Logic cells are paired by their numbered names, which a new synthesis gives to unrelated cells, so only the
registers, macros, diodes and named repair cells are compared in a meaningful way.

Not run: the kit's extra DRC and density rules, an antenna deck stricter than the kit's, timing of a capture
cycle, the timing models in shift mode, and a metal-only change on the spare cells.
