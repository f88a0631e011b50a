041: release 3.0
================

The release run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` in a fresh clone at commit 3f518e8, with
an empty build folder and an empty ``HOME``, so that nothing came from an earlier build. It gave SIGNOFF PASS
for both parts under the release bars, the lock, record and goals checks included, and every own check passed:

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS insertion_delay: 1.478 ns, limit 2.7 ns
   PASS skew: 0.515 ns, limit 0.6 ns
   PASS read_clock_offset +0.144 ns ... +0.269 ns, limits 0.0 to 0.3 ns (nine macros)
   check_floorplan: all passed
   afe lanes: spread 1 to 3 ps, every lane PASS at both corners, both parts
   abstract_trial: every pin reached with no violation, the block 0 0 um off the track grid
   abstract_trial: every pin reached with no violation, the block 0.1 0.05 um off the track grid
   compare_views: every figure at slow, typical and fast within 25 ps of flat timing
   check-abstract: PASS, build/dalry_eca/views/dalry_eca.lef is byte-equal to the abstract of release 3.0
   spare_reach: PASS, 32 full groups, 512 spare cells, logic reach 234.2 um, clock reach 39.3 um
   spare reach: the seven spoiled layouts failed, each for its own reason, and the lent inverter passed
   previous-release: build/release-2.0/build/dalry_eca/eco.def is the layout of release 2.0
   compare_layouts: PASS
   equivalence: the final netlist is equivalent to the RTL
   reset_pulse: PASS at slow, worst 0.384 ns; PASS at fast, worst 0.160 ns (both parts)
   rx reset: PASS, seeds 1 to 4, 352 pulses each
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset (RTL and final netlist)

The layout is that of runs 039 and 040 byte for byte (``eco.def`` SHA-256 ``143cc72ec817...``, which
``eco/base.sha256`` keeps), so the figures of run 040's record stand: setup +0.282 ns at 135 MHz and +0.838 ns
at 115 MHz at the slow corner, hold +0.072 ns in function and +0.105 ns in shift at the fast corner, the AFE lanes
0.838 ns and 0.641 ns beyond the 0.2 ns, ``clk_core`` insertion 1.478 ns and skew 0.515 ns, power 25.66 and 21.84
mW. ``signoff/reports/signoff-135-041.txt`` and ``signoff-115-041.txt`` are the excerpts of this run's reports;
the power tables, path classes, placement report, AFE margins and Liberty changes of run 040 are those of this
layout.

From the clean clone the whole make took 56 minutes on six threads, of which the rebuild of release 2.0 from
commit edaf0e4 for ``make compare-releases`` took about 8. ``make compare-releases`` found the 152 signal pins
with the same names, order, layers and shapes on each edge as 2.0's, rebuilt 2.0's layout to its SHA-256
(``465776a69259...``), and listed the outline, every pin's place, the nine macros' places and the grid (21
TopMetal1 straps for each supply against 30) as changed by design; 4,154 of 4,164 registers and latches moved,
by 745 um at the median. Nothing was run apart: the kit's extra DRC and density rules were not run, as at every
release.
