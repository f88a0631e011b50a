019: release 1.1
================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit 0950f37, with an empty build
folder and an empty HOME. Sign-off passed under the release bars in both modes, the lock, record and goal
checks included, and every own check passed in the same run. The layout is that of runs 017 and 018
(``eco.def`` SHA-256 ``1ffd051efdc8...``); this run differs from 018 only in the corrected view comparison.

::

   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power_mw = 18.45   (goal: at most 38.2)
   PASS insertion_delay: 1.721 ns, limit 2.7 ns
   PASS skew: 0.415 ns, limit 0.6 ns
   check_floorplan: all passed
   compare_views: every figure at slow, typical and fast within 25 ps of flat timing
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset

.. list-table::
   :header-rows: 1

   * - Figure
     - 014 (release 1.0)
     - 019 (release 1.1)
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
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow; fast
     - 0.922 / 0.565; 0.888 / 0.730 ns
     - 0.845 / 0.666; 0.855 / 0.766 ns
   * - clk_core port load, slow / typical / fast
     - 21 to 22 fF (first buffer about 40 um from the pin)
     - 17 / 18 / 19 fF (fixed root beside the pin)
   * - Clock gates / registers behind them
     - 56 / 1,230
     - 152 / 3,498
   * - Placed instances (sign-off)
     - 33,776
     - 32,900
   * - Static IR drop
     - 0.10%
     - 0.07%
   * - Coverage, lines / branches; mutants, all / control
     - 99.7% / 98.5%; 93.3% / 95%
     - 99.6% / 98.2%; 93.3% / 95%

The report excerpts are ``signoff/reports/signoff-019.txt``, ``power-019.txt``, ``afe_margins.txt`` and
``hold_cells-019.txt`` (named ``hold_cells.txt`` until release 1.3). Not run: the kit's extra DRC and density rules, an antenna deck stricter than the kit's,
timing of a capture cycle, and the timing models in shift mode.
