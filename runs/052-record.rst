052: record of release 3.4's layout
===================================

Run 052 is the layout of commit 9f05ab8, ``make eco THREADS=6`` from synthesis in the working build
(``eco.def`` SHA-256 ``d943426d8da3...``, fill list ``1696b47b5e6d...``). Placement now takes out the buffers and
inverters behind the tie cells and gives every constant pin a tie cell of its own before timing-driven placement
(run 051), whose repair then lets neighbouring pins share one again. In the final layout 224 tie cells drive the
1,341 constant pins of registers and latches directly, at most eight pins each, with no buffer or inverter behind
any of them, and the placed cells went from 33,859 in 3.3 to 34,189. The ECO stage found nothing to repair in any scene.

Two attempts came first, each judged in minutes. A slew limit of 2.3 ns in the ECO stage found no violation,
because the timer reads no slew on a constant net at any limit. ``repair_tie_fanout`` moved ahead of
``repair_design`` left the tree in place, because timing-driven placement had already built it.

The sign-off command recorded its figures for both parts with ``--record`` and the checks that give them (bench,
size, placement, routing, slack, power, IR drop, the constraints' checks, clocks and electrical), each part with
its own ``--out``, and gate-level simulation, coverage and mutants ran apart for the 135 MHz part. Every check
passed:

::

   PASS  electrical   19 of 19 items passed, 474 s      (135 MHz part; run 051 failed 2 items)
   PASS  slack        42 of 42 items passed             setup +0.248 ns (slow, 135 MHz), hold +0.075 ns (fast)
   PASS  ir           2 of 2 items passed               VSS 0.0705%, VDD 0.067%
   PASS  gatesim      24 of 24 items passed, 299 s      (135 MHz part)
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed               (the same three survivors as in 3.3)

The own checks passed on the same build (``make check-routed`` for both parts and ``make path-classes``):

.. list-table:: Release 3.3 (run 050) against this layout; own checks with the fill counted as grounded metal
   :header-rows: 1

   * - Figure
     - 3.3, run 050
     - 052
   * - setup, 135 MHz part, slow (sign-off)
     - +0.279 ns
     - +0.248 ns
   * - setup, 115 MHz part, slow / fast (sign-off)
     - +0.980 / +0.909 ns
     - +0.924 / +0.872 ns
   * - hold, func / shift (sign-off, fast)
     - +0.076 / +0.120 ns
     - +0.075 / +0.125 ns
   * - ``clk_core`` insertion / skew (own check)
     - 1.632 / 0.435 ns
     - 1.850 / 0.527 ns
   * - read clock offsets
     - +0.073 to +0.188 ns
     - +0.127 to +0.242 ns
   * - AFE lanes' spread
     - within 5 ps
     - within 4 ps
   * - worst path class, 135 MHz part (``make path-classes``)
     - SRAM read +0.279 ns
     - SRAM read +0.253 ns
   * - power, 135 / 115 MHz part (sign-off)
     - 25.38 / 21.60 mW
     - 26.00 / 22.13 mW
   * - placed cells; wire
     - 33,859; 1.443 m
     - 34,189; 1.446 m

The clock tree came out 0.2 ns longer and with 0.09 ns more skew than 3.3's, both within their limits (2.7 and
0.6 ns), and the largest read clock offset is +0.242 ns of the 0.3 ns allowed. Power rose by 2.4%. The report was not split
by unit here, so the shares of the integrator's 16 new registers and of the new clock tree are not known. Not
run here: DRC, LVS, antennas, equivalence, crossings and the rules' run, which the release run makes.
