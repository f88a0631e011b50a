050: release 3.3
================

The release run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release DENSITY_RUN=050 FILL_RUN=050`` in a fresh
clone at commit a10c6ed, with an empty build folder and an empty ``HOME``. It rebuilt run 049's layout from
synthesis byte for byte (``eco.def`` ``2bd2d92f20d0...``, fill list ``fdea8e96be26...``) and ran sign-off of both
parts under the release bars, the kit's whole rule set on the filled GDS and every own check.

::

   SIGNOFF FAIL dalry_eca_135 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 10 items passed, 749 s
   SIGNOFF PARTIAL dalry_eca_drc (not signed off): 0 passed; open: drc
   PASS insertion_delay: 1.632 ns, limit 2.7 ns
   PASS skew: 0.435 ns, limit 0.6 ns
   afe rows: 36 of 36 pass (each part: three drivers, both corners)
   compare_views: every figure at slow in shift within 25 ps of flat timing
   check_pin_capacitance: rx_fclk within 1 fF of every lane at every corner
   check-abstract: PASS, ... every line but its 1099 lines of pin antenna figures and its note on fill
   previous-release: build/release-3.2/build/dalry_eca/eco.def is the layout of release 3.2
   compare-releases: rtl/ and tb/ differ from release 3.2 (commit 7e4cb6a) in rtl/csr.sv rtl/drift_tracker.sv
        tb/dalry_eca_tb.sv tb/dalry_eca_tb_tests.svh tb/eca_model_pkg.sv alone
   compare_layouts: PASS
   spare_reach: PASS, 33 full groups, 528 spare cells, logic reach 230.5 um, clock reach 36.9 um
   reset_pulse: PASS at slow, worst 0.413 ns; PASS at fast, worst 0.162 ns (both parts)
   rx reset: PASS, seeds 1 to 4, 352 pulses each
   equivalence: 1089 spare cells and ties set apart, driving 528 nets of their own   (make final-equivalence: proved equal)
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset (RTL and final netlist)

The 115 MHz part is signed off. The 135 MHz part passed every check of its layout, timing, power, DRC and LVS,
and its lock, record and goals, and failed only on the locked test ``defaults`` at 7.407 ns and the three
checks that take that run (gate-level simulation of both netlists, coverage and mutants). Those five items stand
in ``signoff/pending`` with their figures, so without the release bars the part's verdict is OPEN; the release
bars admit no open item. The run repeats run 049's: the reference settles two phases above the echo (848.7500
against 848.6250 samples) with the RTL matching the bench's model in every reference, because the rounded
integrator keeps a residual after pull-in (runs/049-record.rst, specification, section Drift tracker). The
rules' run is open on the same 20 density markers as in 3.2, on the same seven rules, each with its figures in
``signoff/pending``; the main and extra rules find nothing and LVS passes for both parts.

.. list-table:: Release 3.2 (run 046) against release 3.3 (run 050)
   :header-rows: 1

   * - Figure
     - 3.2, run 046
     - 3.3, run 050
   * - verdict, 135 / 115 MHz part
     - PASS / PASS
     - FAIL (the test ``defaults``, open items) / PASS
   * - setup, 135 MHz, slow (sign-off; with fill, worst of three sets)
     - +0.282 ns; +0.279 ns
     - +0.279 ns; +0.174 ns
   * - setup, 115 MHz, slow (sign-off; with fill)
     - +0.935 ns; +0.934 ns
     - +0.980 ns; +0.978 ns
   * - hold, func / shift, fast (sign-off); least with fill
     - +0.072 / +0.105 ns; +0.071 ns
     - +0.076 / +0.120 ns; +0.062 ns
   * - power, 135 / 115 MHz (sign-off; with fill)
     - 25.69 / 21.87 mW; 26.20 / 22.30 mW
     - 25.38 / 21.60 mW; 25.88 / 22.02 mW
   * - IR drop, 135 / 115 MHz
     - 0.12 / 0.10%
     - 0.19 / 0.16%
   * - density, the kit's deck (Activ, Metal1 to Metal5, TopMetal1)
     - 35.28%, 39.2 to 50.6%, 35.37%
     - 35.26%, 39.0 to 51.5%, 35.37%
   * - placed instances
     - 33,654
     - 33,859

Report excerpts: ``signoff/reports/signoff-135-050.txt`` and ``signoff-115-050.txt`` (whose figures for the
135 MHz part's coverage and mutants read "none", their checks having failed), ``drc-rules-050.txt``,
``density-050.txt``, ``timing_with_fill-050.txt``, ``power-135-050.txt`` and ``power-115-050.txt`` (with the
fill), ``path_classes-050.txt``, ``model_changes-050-{slow,typ,fast}.txt`` against 3.2's models, and the AFE
margin tables ``afe_margins_135.txt`` and ``afe_margins_115.txt``.

From the clean clone the whole make took 88 minutes on six threads, and exited non-zero for the 135 MHz part's verdict alone: no own check failed. Not run, as at 3.2: a mix of filled and bare nets within one clock tree, and the load of the
Activ and GatPoly fill and of the chip's TopMetal2.
