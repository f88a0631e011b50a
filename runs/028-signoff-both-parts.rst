028: the first whole sign-off of both parts
============================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in the working build at commit 112ec04: the layout of
run 027 from synthesis at 7.407 ns, then sign-off of that one layout under ``signoff/dalry_eca_135.toml``
and ``signoff/dalry_eca.toml``, and every own check, those that follow the period once for each part.
Both parts passed, and so did every own check; ``make compare-releases`` built release 1.4 from ee9616c,
found its final DEF at the recorded hash and held the outline, pins, macros and power grid to it. The run
took 46 minutes.

::

   SIGNOFF PASS dalry_eca_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dalry_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   previous-release: build/release-1.4/build/dalry_eca/metal_eco/final.def is the layout of release 1.4
   compare_layouts: PASS
   spare_reach: PASS, 31 full groups, 496 spare cells, logic reach 237.6 um, clock reach 34.3 um
   reset_pulse: PASS at slow, worst 0.412 ns at u_rx_reset.release_n$_DFF_PN0_/RESET_B, within the 1.000 ns guaranteed

.. list-table::
   :header-rows: 1

   * - Figure
     - 135 MHz part
     - 115 MHz part
   * - setup slack, func slow / fast
     - +0.237 / +0.831 ns
     - +0.757 / +0.831 ns
   * - hold slack, func fast / shift fast
     - +0.087 / +0.129 ns
     - +0.071 / +0.129 ns
   * - workload power
     - 25.29 mW
     - 21.53 mW
   * - static IR drop
     - 0.10%
     - 0.09%
   * - AFE lanes, least setup / hold beyond the 0.2 ns, slow
     - 0.756 / 0.752 ns
     - 0.756 / 0.752 ns
   * - clk_core insertion / skew (own check, slow)
     - 1.563 / 0.437 ns
     - the same layout

The sign-off excerpts are ``signoff/reports/signoff-135-028.txt`` and ``signoff-115-028.txt``.

The same layout held hold 16 ps better at 135 MHz than at 115 MHz (fast corner, func), where the plan had
said that closing at 135 MHz closes every check of the 115 MHz part. The review of the two-part constraints
(review case T1) found why: the duty-cycle term, 5% of the period, was also on the hold uncertainty of the
half-cycle capture pins, and a pin's uncertainty reaches every hold and removal check at that pin, the
same-edge removal check of the sample register's reset among them. It was 0.420 ns at 135 MHz, where hold
repair works, and 0.485 ns at 115 MHz. The hold check of a half-cycle transfer lies at least 45% of a period
from its launch, so the duty cycle cannot bind it, and the term is now on setup alone (commit c4d7469).
That changes the layout, so these figures are superseded by run 029, and ``runs/signoff.csv`` was not
committed from this run.

The spare cell step placed 31 groups where 1.3 had 30: the grid and the register groups came out as before,
and the gap step, which adds a group wherever logic is still more than 240 um from every group, added four
instead of three on this placement, the fourth at (2,029, 1,359) um near the top right.
