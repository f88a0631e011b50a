034: release 2.0
================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit edaf0e4, with an empty build
folder and an empty HOME: the layout from synthesis at 7.407 ns, GDS and views, sign-off of that one layout for
both parts, and every own check, those that follow the period once for each part. The layout came out byte for
byte as run 032's (``eco.def`` SHA-256 ``465776a69259...``, now in ``eco/base.sha256``), and both parts gave
SIGNOFF PASS with the release bars, the record check against run 032's figures included. Every own check
passed. The run took 60 minutes, 8 of them building release 1.4 from its commit for ``make compare-releases``.

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_floorplan: all passed            (PASS read_registers, utilization 55.3%)
   PASS insertion_delay: 1.631 ns, limit 2.7 ns
   PASS skew: 0.423 ns, limit 0.6 ns
   afe lanes: slow setup spread 1 ps       (both parts; every lane PASS at both corners)
   compare_views: every figure at slow within 25 ps of flat timing   (typical and fast alike)
   check-abstract: PASS, ... equals the abstract of releases 1.1 to 1.4 in every line but its 1172 lines of pin antenna figures
   spare_reach: PASS, 31 full groups, 496 spare cells, logic reach 237.7 um, clock reach 89.6 um
   previous-release: build/release-1.4/build/dalry_eca/metal_eco/final.def is the layout of release 1.4
   compare_layouts: PASS
   equivalence: the final netlist is equivalent to the RTL
   reset_pulse: PASS at slow, worst 0.469 ns at u_rx_reset_catch.release_n$_DFF_PN0_/RESET_B (fast 0.188 ns; both parts)
   rx reset: PASS, seed 1 to 4, 352 pulses each
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset

Before it, run 033 at commit b6991c9 was stopped by hand: ``make check-views`` had failed on this layout when
run by hand, because its flat side took the latest ``rx_fclk`` insertion at the falling-edge capture registers
on the port's rising edge, which those flip-flops do not act on (0.569 ns against the model's 0.539 ns, over
the 25 ps bound). Counted on the acting edge it is 0.535 ns (commit edaf0e4).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 at 115 MHz (run 026)
     - 2.0 at 135 MHz
     - 2.0 at 115 MHz
   * - setup slack, func slow / fast
     - +0.907 / +0.879 ns
     - +0.190 / +0.866 ns
     - +0.887 / +0.866 ns
   * - hold slack, func fast / shift fast
     - +0.127 / +0.116 ns
     - +0.098 / +0.128 ns
     - +0.098 / +0.128 ns
   * - workload power
     - 22.28 mW
     - 25.93 mW
     - 22.07 mW
   * - static IR drop
     - 0.08%
     - 0.09%
     - 0.07%

Report excerpts: ``signoff/reports/signoff-135-034.txt``, ``signoff-115-034.txt``, ``power-135-034.txt``,
``power-115-034.txt``, ``path_classes-034.txt``, ``afe_margins_135.txt``, ``afe_margins_115.txt``,
``model_changes-034-slow.txt`` (and ``-typ``, ``-fast``), ``timing_views.txt``. Not run: the kit's extra DRC
rules and its density rules (``extra_rules = false``), as at every release.
