020: release 1.2 as a functional ECO on the 1.1 layout
======================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` at commit be6a5fa, with the 1.1 layout of run 019 as the
base (``base-check`` passed: the base DEF has run 019's SHA-256) and the two patches of ``eco/`` applied to a
copy of the RTL. The ECO's databases were those of an earlier ``make functional-eco`` of the same scripts at
``THREADS=4``, whose stamps matched, so make did not rebuild them at 6. Sign-off failed only its frozen check, on three changes that the ECO makes by design. Every
own check passed.

::

   SIGNOFF FAIL dalry_eca-eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record
   fail placement: 1 changes: rebuffer1919 (removed)
   fail clock_tree: 2 changes: u_rx_reset_catch.release_n$_DFF_PN0_ (added), u_rx_reset_catch.stage$_DFF_PN0_ (added)
   power_mw = 21.208   setup_slack_ns = 0.845   hold_slack_ns = 0.107
   cells_added 22, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 46
   check-abstract: PASS, build/dalry_eca/views/dalry_eca.lef is byte-equal to the abstract of release 1.1
   compare_layouts: PASS
   reset_pulse: PASS at slow, worst 0.534 ns at u_rx_reset_catch.release_n$_DFF_PN0_/RESET_B, within the 1.000 ns guaranteed
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset

The buffer ``rebuffer1919`` drove only the write enables' branch toward the eight ``A_WEN`` pins; once those
pins joined the ``B_REN`` net, it drove nothing and was swept. The two catch registers are new sinks on an
existing ``clk_core`` leaf net. ``signoff/dalry_eca_eco.toml`` now lists the three under ``[frozen] except``
with that reason, and ``--only frozen`` then passed (7 of 7). The layout did not change, so the release run
repeats it.

How the ECO stage got there, in the order tried:

- The detailed placer refused the new registers on the fill cells' sites next to their connections
  (DPL-0036), though a placement of our own there passed ``check_placement``. The stage now takes the fill out
  of a window of 30 um and four rows around each new cell, locks every other cell, legalizes, and widens the
  window if that fails; the registers landed about 20 um from their targets.
- ``repair_design`` tried to place its buffers itself and moved fill and the new registers. Every cell but the
  new ones is now locked during repair, and the stage checks that nothing else moved (none did).
- In shift mode, the new registers' reset pins missed hold (removal) by 0.84 ns at the slow corner: shift
  times ``rx_rst_n`` against the small ``rx_fclk`` tree, and the catch sits on the ``clk_core`` tree, 1.0 ns
  later. ``repair_timing -hold`` found no place for delay cells, so the stage inserts them by hand on that
  branch until it has 0.11 ns. They delay the catch's assertion by 1.6 ns at the slow corner against the
  write side's; the plan (section Changes of release 1.2) works through why that leaves the read side's
  clear within its zero-cycle margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - 019 (release 1.1)
     - 020 (1.2)
   * - Workload power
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
   * - Placed instances
     - 32,900
     - 32,921
   * - Scan chains
     - 4,094 registers, chain 4 of 511
     - 4,096 registers, chain 4 of 513

Not run here: nothing beyond what every release leaves out (README, Release 1.2).
