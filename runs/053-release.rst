053: release 3.4
================

The release run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release DENSITY_RUN=053 FILL_RUN=053`` in a fresh
clone at commit 8d15775, with an empty build folder and an empty ``HOME``. It rebuilt run 052's layout from
synthesis byte for byte (``eco.def`` ``d943426d8da3...``, fill list ``1696b47b5e6d...``) and ran sign-off of both
parts under the release bars, the kit's whole rule set on the filled GDS and every own check.

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 10 items passed, 749 s
   SIGNOFF PARTIAL dalry_eca_drc (not signed off): 0 passed; open: drc
   PASS insertion_delay: 1.850 ns, limit 2.7 ns
   PASS skew: 0.527 ns, limit 0.6 ns
   afe rows: 36 of 36 pass (each part: three drivers, both corners)
   compare_views: every figure at slow in shift within 25 ps of flat timing
   check_pin_capacitance: rx_fclk within 1 fF of every lane at every corner
   check-abstract: PASS, ... every line but its 1102 lines of pin antenna figures and its note on fill
   previous-release: build/release-3.3/build/dalry_eca/eco.def is the layout of release 3.3
   compare-releases: rtl/ and tb/ differ from release 3.3 (commit a10c6ed) in rtl/drift_tracker.sv
        tb/dalry_eca_tb.sv tb/dalry_eca_tb_tests.svh tb/eca_model_pkg.sv alone
   compare_layouts: PASS
   spare_reach: PASS, 35 full groups, 560 spare cells, logic reach 241.0 um, clock reach 41.9 um
   reset_pulse: PASS at slow, worst 0.376 ns; PASS at fast, worst 0.163 ns (both parts)
   rx reset: PASS, seeds 1 to 4, 352 pulses each
   equivalence: 1155 spare cells and ties set apart, driving 560 nets of their own   (make final-equivalence: proved equal)
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset (RTL and final netlist)

Both parts are signed off, the 135 MHz part for the first time since 3.2: the locked test ``defaults`` now finds
the reference on the echo's phase in all five reads at 7.407 ns and in four of five at 8.695 ns, one phase
(1/16 sample) below in the fifth, which the test allows, and gate-level simulation, coverage (99.6% of lines, 98.3% of
branches) and mutants (28 of 30, 19 of 20, the same three survivors as in 3.3) pass for both. The rules' run is
open on 21 density markers on the same seven rules as in 3.3, one more than there: Metal4's window at (400, 0)
holds 24.71%, where 3.3's held 25.17%. Each has its figures in ``signoff/pending``. The main and extra rules
find nothing and LVS passes for both parts. The whole make exited with status 0.

.. list-table:: Release 3.3 (run 050) against release 3.4 (run 053)
   :header-rows: 1

   * - Figure
     - 3.3, run 050
     - 3.4, run 053
   * - verdict, 135 / 115 MHz part
     - FAIL (the test ``defaults``, open items) / PASS
     - PASS / PASS
   * - setup, 135 MHz, slow (sign-off; with fill, worst of three sets)
     - +0.279 ns; +0.174 ns
     - +0.248 ns; +0.230 ns
   * - setup, 115 MHz, slow (sign-off; with fill)
     - +0.980 ns; +0.978 ns
     - +0.924 ns; +0.923 ns
   * - hold, func / shift, fast (sign-off); least with fill
     - +0.076 / +0.120 ns; +0.062 ns
     - +0.075 / +0.125 ns; +0.074 ns
   * - ``clk_core`` insertion / skew with fill (own check)
     - 1.632 / 0.435 ns
     - 1.850 / 0.527 ns
   * - read clock offsets
     - +0.073 to +0.188 ns
     - +0.127 to +0.242 ns
   * - AFE lanes, least setup / hold beyond the 0.2 ns, with fill and mixes
     - 0.907 / 0.422 ns
     - 0.870 / 0.531 ns
   * - power, 135 / 115 MHz (sign-off; with fill)
     - 25.38 / 21.60 mW; 25.88 / 22.02 mW
     - 26.00 / 22.13 mW; 26.52 / 22.57 mW
   * - IR drop, 135 / 115 MHz
     - 0.19 / 0.16%
     - 0.07 / 0.06%
   * - density, the kit's deck (Activ, Metal1 to Metal5, TopMetal1)
     - 35.26%, 39.0 to 51.5%, 35.37%
     - 35.29%, 38.8 to 50.7%, 35.37%
   * - placed instances; spare groups
     - 33,859; 33
     - 34,189; 35

Power with the fill rose by 0.64 mW at 135 MHz (``power-135-053.txt`` against ``power-135-050.txt``): the clock
trees and gates by 0.36 mW, the registers by 0.19 mW and other logic by 0.10 mW. The drift tracker, its wider integrator
included, draws 1.79 mW against 1.73 mW, so most of the rise is in the clock trees, whose tree is 0.2 ns longer.

Report excerpts: ``signoff/reports/signoff-135-053.txt`` and ``signoff-115-053.txt``, ``drc-rules-053.txt``,
``density-053.txt``, ``timing_with_fill-053.txt``, ``power-135-053.txt`` and ``power-115-053.txt`` (with the
fill), ``path_classes-053.txt``, ``model_changes-053-{slow,typ,fast}.txt`` against 3.3's models, and the AFE
margin tables ``afe_margins_135.txt`` and ``afe_margins_115.txt``.

From the clean clone the whole make took 93 minutes on six threads. Not run, as at 3.3: a mix of filled and bare
nets within one clock tree, and the load of the Activ and GatPoly fill and of the chip's TopMetal2.
