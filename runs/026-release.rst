026: release 1.4
================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit ee9616c, with an empty build
folder and an empty HOME. The flow built the 1.3 layout from synthesis on ``rtl/``, and its DEF has run 024's
SHA-256 (``69efbc4f2a9b...``, ``make base-check``). The metal-only ECO then wired 15 spares in by
``eco/restart_map.tcl``, the map of run 025 with the events gate's enable term added, and sign-off passed under
the release bars in both modes, the lock, record, frozen and goal checks included. Every own check passed in
the same run, which took 50 minutes on six threads.

::

   base-check: build/dalry_eca/eco.def is the release layout, eco.def of the release run 024, release 1.3 at commit 295ceaf
   netlist compare: 6 points differ (2 added registers)
   metal eco: the map covers the 6 changed points of the comparison
   metal eco: 15 spares used, 30 cells renamed, 51 pins rewired, 47 nets touched
   metal eco: eco_grid12_flop_0 is on chain 5 / eco_grid15_flop_0 is on chain 6
   SIGNOFF PASS dalry_eca-eco: 31 passed; not applicable: rebuilt, levels, faults
   power_mw = 22.28   (goal: at most 38.2)     setup_slack_ns = 0.879   hold_slack_ns = 0.116
   PASS  frozen       11 of 11 items passed        note: clock_tree: frozen.except allows 4 changes
   PASS insertion_delay: 1.651 ns, limit 2.7 ns / PASS skew: 0.390 ns, limit 0.6 ns
   check_floorplan: all passed
   compare_views: every figure at slow, typical and fast within 25 ps of flat timing
   check-abstract: PASS, ... equals the abstract of releases 1.1 and 1.2 in every line but its 1139 lines of
      pin antenna figures, which are not compared
   spare_reach: PASS, 30 full groups, 465 spare cells and 15 used, logic reach 237.8 um, clock reach 53.0 um
   spare reach: the six spoiled layouts failed, each for its own reason, and the lent inverter passed
   Cells that only shift mode's removal check needs, on a functional reset path: 0 / 0
   compare_layouts: PASS   (cells added 0, removed 0, moved, turned or resized 0; spares used 15)
   FAIL moved _20477_ ... / FAIL resized _20474_ ...   (the two spoiled copies)
   eco_paths: every path of the change holds at slow / at fast   (worst setup 2.591 ns, worst hold 0.381 ns)
   gds_xor: PASS changed masks: Via1 (49), Metal2 (138), Via2 (149), Metal3 (119), Via3 (97), Metal4 (78),
      Via4 (70), Metal5 (35)
   gds xor: Activ, TopMetal1, 255/0 and the cut-off file failed, each for its own reason
   equivalence: 960 spare cells and ties set apart, driving 465 nets of their own
   equivalence: the final netlist is equivalent to the RTL   (final netlist against the patched RTL, scan_en held at 0)
   reset_pulse: PASS at slow, worst 0.314 ns / at fast, worst 0.134 ns, within the 1.000 ns guaranteed
   rx reset: PASS, seeds 1 to 4, 352 pulses each, misses: none   (patched RTL and pulse bench)
   restart bench: release 1.3 failed every run on its ID and the slips, resets and restart runs on RESTART
   scan shift: all 8 chains pass   (chains 5 and 6 with 513 flops)
   xcheck: no control output unknown after reset   (patched RTL, and the final netlist)

Sign-off's frozen figures count 30 cells added and 30 removed: it pairs cells by name, and the 15 used spares
and their ties are renamed. ``make compare-eco`` pairs them with their old names and counts none added, removed,
moved or resized; the ECO configuration sets goals only on ``cells_moved`` and ``cells_resized``. Sign-off counts
48 nets routed again (``make compare-eco``: 33 of 1.3's nets with changed wiring and 15 new ones).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, run 024
     - 1.4, run 026
   * - setup slack, slow / fast
     - +0.907 / +0.879 ns
     - +0.907 / +0.879 ns
   * - hold slack, func fast / shift fast
     - +0.127 / +0.116 ns
     - +0.127 / +0.116 ns
   * - workload power
     - 22.28 mW
     - 22.28 mW
   * - clk_core insertion / skew
     - 1.651 / 0.390 ns
     - 1.651 / 0.390 ns
   * - AFE least setup / hold beyond 0.2 ns, slow
     - 0.907 / 0.583 ns
     - 0.907 / 0.583 ns
   * - AFE least setup / hold beyond 0.2 ns, fast
     - 0.879 / 0.727 ns
     - 0.879 / 0.727 ns
   * - IR drop
     - 0.08%
     - 0.08%
   * - shortest rx_rst_n pulse that acts, slow / fast
     - 0.31 / 0.13 ns
     - 0.31 / 0.13 ns
   * - wire length
     - 1.469e+06 um
     - 1.477e+06 um
   * - spare cells left
     - 480
     - 465
   * - masks changed
     -
     - 8: Via1 to Via4, Metal2 to Metal5

Report excerpts: ``signoff/reports/signoff-026.txt``, ``power-026.txt``, ``spare_reach-026.txt``,
``compare_eco-026.txt``, ``gds_xor-026.txt``, ``eco_paths-026.txt``, ``hold_cells-026.txt``,
``metal_eco_map-026.txt`` (the stage's record of every spare, its joins and its tie), ``afe_margins.txt`` and
``timing_views.txt``. The layout picture of the README is this run's.

Not run: the kit's extra DRC rules (``extra_rules = false``, as at every release), the functional ECO stages of
release 1.2 and ``make compare-releases``, which compare 1.2 with 1.3 and have nothing to say about 1.4.
