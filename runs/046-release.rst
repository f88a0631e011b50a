046: release 3.2
================

The release run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone at commit 7e4cb6a, with an
empty build folder and an empty ``HOME``. It rebuilt the layout from synthesis to 3.1's ``eco.def`` byte for byte
(``32f9eb9afb5e...``), filled it, and gave SIGNOFF PASS for both parts on the filled GDS under the release bars,
the lock, record and goals included. The kit's main, extra and density rules ran on the same GDS in the rules'
run, which ended SIGNOFF PARTIAL with the items of ``signoff/pending`` open and nothing else. Every own check
passed.

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 10 items passed, 732 s
   SIGNOFF PARTIAL dalry_eca_drc (not signed off): 0 passed; open: drc
   fill: Activ         5341 shapes, density  34.2% ->  35.25% of the outline
   fill: Metal5      373545 shapes, density  11.4% ->  50.60% of the outline
   PASS insertion_delay: 1.587 ns, limit 2.7 ns
   PASS skew: 0.524 ns, limit 0.6 ns
   afe rows: 36 of 36 pass (each part: three drivers, both corners)
   clock_fill fast   18 rows, setup 0.887, hold 0.704  PASS
   data_fill slow    18 rows, setup 0.928, hold 0.508  PASS
   compare_views: every figure at slow and fast in shift within 25 ps of flat timing
   check_pin_capacitance: rx_fclk within 1 fF of every lane at every corner
   check-abstract: PASS, ... every line but its 1160 lines of pin antenna figures and its note on fill
   previous-release: build/release-3.1/build/dalry_eca/eco.def is the layout of release 3.1
   compare-releases: place.def cts.def route.def clock_input.def eco.def in build/dalry_eca equal release 3.1's byte for byte
   Nets with changed wiring: 0; new nets: 0; nets gone: 0; unchanged: 31814
   spare_reach: PASS, 32 full groups, 512 spare cells, logic reach 234.2 um, clock reach 39.3 um
   reset_pulse: PASS at slow, worst 0.387 ns; PASS at fast, worst 0.161 ns (both parts)
   rx reset: PASS, seeds 1 to 4, 352 pulses each
   equivalence: the final netlist is equivalent to the RTL
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset (RTL and final netlist)

The filled GDS is 3.1's layout with the fill of run 045's third attempt: the list of fill shapes
(``build/dalry_eca/fill.tsv``) has the same SHA-256 in both runs, which ``eco/fill.sha256`` keeps beside
``eco/base.sha256``. The GDS files carry the time they were written, so their bytes differ from run to run; the
layout and the list of fill shapes identify the filled GDS. Sign-off's own figures equal 3.1's, since it extracts from the database, and the excerpts
``signoff/reports/signoff-135-046.txt`` and ``signoff-115-046.txt`` hold the same figures as run 044's. With the
fill counted as grounded metal, and on its two mixes with bare parasitics:

.. list-table:: Release 3.1 (run 044) against release 3.2 (run 046)
   :header-rows: 1

   * - Figure
     - 3.1, run 044
     - 3.2 with fill, run 046
   * - setup, 135 MHz part, slow / fast
     - +0.282 / +0.882 ns
     - +0.279 / +0.881 ns (worst of the three sets)
   * - setup, 115 MHz part, slow / fast
     - +0.935 / +0.882 ns
     - +0.934 / +0.881 ns
   * - hold, func / shift, fast corner
     - +0.072 / +0.105 ns
     - +0.071 / +0.105 ns
   * - ``clk_core`` insertion / skew
     - 1.478 / 0.515 ns
     - 1.587 / 0.524 ns
   * - read clock offset (0 to 0.3 ns)
     - +0.144 to +0.269 ns
     - +0.137 to +0.256 ns
   * - AFE lanes, least setup / hold beyond 0.2 ns, slow
     - 0.935 / 0.511 ns
     - 0.950 / 0.480 ns; 0.928 / 0.478 ns on the mixes
   * - AFE lanes, fast
     - 0.882 / 0.715 ns
     - 0.887 / 0.705 ns; 0.879 / 0.704 ns on the mixes
   * - largest move across the AFE drivers; lanes' spread
     - 7.0 ps; 3 ps
     - 7.1 ps; 3 ps
   * - ``rx_fclk`` pin, rising, slow / typical / fast; lanes
     - 4.2 / 4.3 / 4.5 fF
     - 4.35 / 4.50 / 4.68 fF, within 0.10 fF of the lanes
   * - model against flat timing, func and shift
     - within 9 ps
     - within 11 ps
   * - workload power, 135 / 115 MHz
     - 25.69 / 21.87 mW
     - 26.20 / 22.30 mW
   * - IR drop, 135 / 115 MHz
     - 0.12% / 0.10%
     - 0.12% / 0.10% by sign-off; the fill is not on the grid
   * - shortest acting ``rx_rst_n`` pulse, slow / fast
     - 0.384 / 0.160 ns
     - 0.387 / 0.161 ns

The Liberty models moved on 256 arcs at the slow corner against 3.1's (``signoff/reports/model_changes-046-*.txt``):
the outputs with long wires by up to 464 ps at the table's largest load, ``ec_ref`` by about 200 ps, of which
109 ps is ``clk_core``'s later insertion, and every pin's capacitance by up to 1 fF, ``clk_apb``'s by 20.4 fF.
They are the grounded fill's bound; sign-off's timing of the same layout moves by nothing.

From the clean clone the whole make took 88 minutes on six threads. Not run, as the specification says:
a mix of filled and bare nets within one clock tree, and the load of the Activ and GatPoly fill and of the
chip's TopMetal2.
