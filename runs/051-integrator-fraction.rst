051: the integrator's fraction, first layout
============================================

Release 3.3 rounded both terms of the drift loop's update to nearest, which left the integrator a dead band: an
update with ``|phi| < 2^(KI-1)`` (2^21 at the reset KI of 22) was lost whole. After pull-in nearly every update
is that small, so the integrator stopped at +23 to +40 and the proportional term balanced it with a standing error
of 0.12 to 0.19 sample. The locked test ``defaults`` found the reference two or three phases above the echo in 11
of 16 seeds, and the 135 MHz part was not signed off. Commit 95e42c5 keeps 16 fraction bits below the
integrator's last bit: ``I <- sat48(I + rnd(phi * 2^16, KI))`` and ``D <- clamp(D + rnd(phi, KP) + rnd(I_old,
16))``, with bit 15 of ``I_old`` as the delay adder's carry in, so the loop keeps its 10 cycles. The bench is the
locked one, whose model keeps the same fraction, with the twelve runs that bring the lag test at the bench's default receive phase and the
drift test at +150 ppm back into the release.

Bench before and after
----------------------

The new bench on 3.3's RTL (commit cc23f91 with the new ``tb/``, ``design.json`` and common configuration,
``signoff run signoff/dalry_eca.toml --only lock,design,bench``) failed every run that tracks, each on ``ec_ref``
against the model:

::

   FAIL  bench        9 of 17 items passed, 244 s
           fail run/test=workload: BENCH FAIL (24 failures), after: ... ec_ref at edge 28434: value, seen 8778 expected 8632
           fail run/test=registers,then=defaults: BENCH FAIL (16 failures), after: ... ec_ref at edge 14318: value, seen -10075 expected -10084
           fail run/test=drift,rx_ppm=150: BENCH FAIL (8 failures), after: ... ec_ref at edge 19923: value, seen -2304 expected -2273

On the new RTL every run passes at both periods, and the 135 MHz part's five pending rows on ``defaults`` had
nothing left under them (sign-off asked for their removal):

::

   PASS  bench        17 of 17 items passed, 198 s      (8.695 ns)
   FAIL  bench        17 of 18 items passed, 216 s      (7.407 ns)
           fail pending/run/test=defaults,period_ns=7.407: nothing fails under the pending row ...: remove the row

``make tracker-unit`` compares the full 48-bit integrator at every edge and passes, with 66,461 integral terms at
KI above 16, 4,788 at 16 and 52,636 below, and 957 and 1,735 delay sums with the integrator's fraction at exactly
one half. Its spoiled copies fail, the two new ones among them: ``fraction_unrounded`` (bit 15 left out of the
delay sum, 42,084 delay misses) and ``fraction_dropped`` (no fraction, 91,190 integrator misses).

First layout
------------

``make eco THREADS=6`` laid the new RTL out from synthesis with 3.3's scripts in 13 minutes. Synthesis gave 4,114
registers, the integrator's 16 more than 3.3; the ECO stage found nothing to repair. On the views' parasitics
with the fill, at the 135 MHz part, every own check passed:

::

   sram_read               0.218    0.282  (slack and 3.0's baseline, ns, slow corner)
   tracker_product         0.474    0.487
   tracker_delay           0.590    1.120
   PASS insertion_delay: 1.678 ns, limit 2.7 ns
   PASS skew: 0.383 ns, limit 0.6 ns
   PASS read_clock_offset +0.048 to +0.143 ns
   afe lanes: slow sg13g2_buf_4* setup    spread 4 ps
   afe rows: 36 of 36 pass

Sign-off of the 135 MHz part with ``--record`` passed bench, size, grid, placement, routing, macros, power, IR
drop, parasitics, slack (setup +0.202 ns, hold +0.085 ns), corners, clocks and the constraints' checks, and failed
electrical:

::

   FAIL  electrical   17 of 19 items passed, 489 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst u_tx_history.g_bank[0].dout_word[8]$_DFF_P_/RESET_B
           2.558 ns (at most 2.507), u_tx_history.g_bank[6].dout_word[9]$_DFF_P_/RESET_B 2.525 ns (at most 2.507)

Cause
-----

Every register without a reset ties its ``RESET_B`` high. Synthesis drives those pins, 2,604 with the other
constant pins, from two tie cells. Timing-driven placement repairs fanout while it spreads the cells and keeps the
buffers that it adds, so it built one of those nets a tree of 268 buffers and inverters under a single tie cell,
with 1,339 pins. The flow's timer propagates no slew on a constant net (it read 0 ns at every driver of that
tree), so no later stage repaired it. Sign-off's timer does: one ``sg13g2_buf_1`` of the tree drove 0.40 pF over
550 um, from bank 6's DOUT registers to bank 0's. 3.3's layout had trees of the same kind (270 buffers and
inverters under five tie cells) and passed by its wire lengths.

Fix
---

Placement takes the buffers and inverters behind tie cells out and gives every constant pin a tie cell of its own
before timing-driven placement (run 052).
