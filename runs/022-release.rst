022: release 1.2
================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit 57a660e, with an empty build
folder and an empty HOME. The 1.1 flow rebuilt the base from synthesis and its DEF had run 019's SHA-256
(``base-check``). The functional ECO then gave the layout of run 020 again (``final.def`` SHA-256
``5d79cf5ab76a...``). Sign-off passed under the release bars in both modes, the lock, record, frozen and goal
checks included, and every own check passed in the same run.

::

   base-check: build/dalry_eca/eco.def is the release layout of run 019
   SIGNOFF PASS dalry_eca-eco: 31 passed; not applicable: rebuilt, levels, faults
   power_mw = 21.208   (goal: at most 38.2)      cells_moved = 0   (goal: at most 0)
   cells_added 22, cells_removed 1, cells_resized 0, nets_rerouted 46
   PASS insertion_delay: 1.721 ns, limit 2.7 ns
   PASS skew: 0.416 ns, limit 0.6 ns
   check_floorplan: all passed
   compare_views: every figure at slow, typical and fast within 25 ps of flat timing
   check-abstract: PASS, build/dalry_eca/views/dalry_eca.lef is byte-equal to the abstract of release 1.1
   compare_layouts: PASS
   equivalence: the final netlist is equivalent to the RTL  (final netlist against the patched RTL, scan_en held at 0)
   reset_pulse: PASS at slow, worst 0.534 ns at u_rx_reset_catch.release_n$_DFF_PN0_/RESET_B, within the 1.000 ns guaranteed
   reset_pulse: PASS at fast, worst 0.201 ns at u_rx_reset_catch.release_n$_DFF_PN0_/RESET_B, within the 1.000 ns guaranteed
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset   (patched RTL, and the final netlist)

Report excerpts: ``signoff/reports/signoff-022.txt``, ``power-022.txt``, ``afe_margins.txt`` and
``timing_views.txt``. Run 021, a first release attempt at dfeedba, was stopped during sign-off when the
crossing configuration gained an entry of its own for the catch. Its base and ECO layouts had the same hashes. An attempt before that, at 7397592, stopped within seconds: ``base-check`` only looked for the base layout instead of building it, and in an empty build folder there was none. Since dfeedba it depends on the base layout, so make builds it first.

The new ``rx_rst_n`` test was seen to fail on the RTL of 1.1 (``make rx-reset-pulses-fails``, in the CI run
from a clean clone at 57a660e). Each seed ran 352 pulses of 1 to 100 ns, 115 to 118 of them between two core
edges:

::

   rx reset: unreported jump: edge 5317 (pulse 1, 1000 ps): sample 4c1 after 4bb with no slip
   seed 1: misses: clear 118, clear window 234, event 14, restart 118, slip 99, unreported jump 262
   seed 4: misses: clear 115, clear window 237, event 10, restart 115, slip 95, unreported jump 251

On the patched RTL of 1.2 all four seeds pass with no miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - 019 (release 1.1)
     - 022 (release 1.2)
   * - Workload power, as signed off
     - 18.45 mW (20.87 mW at the SRAMs' real rates)
     - 21.21 mW (21.32 mW with the single-port SRAM at its real rate)
   * - Worst setup, func slow / fast
     - +0.845 / +0.855 ns
     - +0.845 / +0.856 ns
   * - Worst hold, func fast / shift fast
     - +0.107 / +0.110 ns
     - +0.107 / +0.110 ns
   * - clk_core insertion / skew, slow (own check)
     - 1.721 / 0.415 ns
     - 1.721 / 0.416 ns
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow; fast
     - 0.845 / 0.666; 0.855 / 0.766 ns
     - 0.845 / 0.665; 0.856 / 0.766 ns
   * - Static IR drop
     - 0.07%
     - 0.07%
   * - Placed instances
     - 32,900
     - 32,921
   * - Coverage, mutants
     - 99.6% / 98.2%; 93.3% / 95%
     - 99.6% / 98.2%; 93.3% / 95%

Not run: the kit's extra DRC and density rules, a stricter antenna deck, capture-cycle timing and the timing
models in shift mode, as at every release; metastability in any simulation.
