044: release 3.1
================

The release run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone at commit aaa3874, with
an empty build folder and an empty ``HOME``, so that nothing came from an earlier build. It gave SIGNOFF PASS
for both parts under the release bars, the lock, record and goals checks included, and every own check passed:

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_input: 1 cells added, 0 resized, 0 removed, 0 moved, 2 nets to route again
   eco: before: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout violations
   PASS insertion_delay: 1.478 ns, limit 2.7 ns
   PASS skew: 0.515 ns, limit 0.6 ns
   afe rows: 36 of 36 pass (each part: three drivers, both corners)
   compare_views: every figure at slow, typical and fast in func within 25 ps of flat timing
   compare_views: every figure at slow and fast in shift within 25 ps of flat timing
   check_pin_capacitance: rx_fclk within 1 fF of every lane at every corner
   check-abstract: PASS, the LEF equals the abstract of release 3.0 in every line but its pin antenna figures
   spare_reach: PASS, 32 full groups, 512 spare cells, logic reach 234.2 um, clock reach 39.3 um
   previous-release: build/release-3.0/build/dalry_eca/eco.def is the layout of release 3.0
   compare-releases: place.def cts.def route.def in build/dalry_eca equal release 3.0's byte for byte
   compare_layouts: PASS
   equivalence: the final netlist is equivalent to the RTL
   reset_pulse: PASS at slow, worst 0.384 ns; PASS at fast, worst 0.160 ns (both parts)
   rx reset: PASS, seeds 1 to 4, 352 pulses each
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset (RTL and final netlist)

The layout is that of runs 042 and 043 byte for byte (``eco.def`` SHA-256 ``32f9eb9afb5e...``, which
``eco/base.sha256`` keeps), so the figures of run 043's record stand: setup +0.282 ns at 135 MHz and +0.882 ns
at 115 MHz, hold +0.072 ns in function and +0.105 ns in shift, the AFE lanes at least 0.935 ns and 0.511 ns
beyond the 0.2 ns and within 7.0 ps of that from ``sg13g2_buf_1`` to ``sg13g2_buf_16``, ``rx_fclk``'s pin at
4.2 fF, ``clk_core`` insertion 1.478 ns and skew 0.515 ns, power 25.69 and 21.87 mW.
``signoff/reports/signoff-135-044.txt`` and ``signoff-115-044.txt`` are the excerpts of this run's reports;
the AFE margins, the clock input report, the Liberty changes and the power tables of run 043 are those of this
layout, and the AFE margin tables that this run wrote equal the committed ones.

From the clean clone the whole make took 65 minutes on six threads, of which the rebuild of release 3.0 from
commit 3f518e8 for ``make compare-releases`` took about 8. ``make compare-releases`` found one cell added
(``clkbuf_rx_fclk_input``), none removed, moved or resized, and the outline, the 154 pins, the nine macros and
the grid unchanged. Not run, as at every release: the kit's extra DRC and density rules.
