054: release 3.5
================

The release run is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release DENSITY_RUN=054 FILL_RUN=054`` in a fresh
clone at commit dc8c5e3, with an empty build folder and an empty ``HOME``. The only change from release 3.4 is
in the functional constraints: the six ``rx_fclk`` capture pins that carry the duty cycle's extra setup
uncertainty now carry 50 ps of hold uncertainty as well.

Cause. ``set_clock_uncertainty -setup`` on a pin replaces the clock's uncertainty at that pin for hold too, so
with no ``-hold`` figure beside it the hold and removal checks at those pins ran with none, against the
specification's 50 ps. A timing session on the final layout with the views' parasitics (fill as grounded metal,
135 MHz constraints, a scratch script outside the checkout) shows the change at each pin:

.. list-table:: Least hold or removal slack at the half-cycle capture pins, 3.4's constraints against 3.5's
   :header-rows: 1

   * - Check, corner
     - 3.4 (no hold uncertainty)
     - 3.5 (50 ps)
   * - removal of ``u_afe_capture.sample[2]``'s reset, fast
     - 0.423 ns
     - 0.373 ns
   * - removal at the other five, fast
     - 0.544 to 0.547 ns
     - 0.494 to 0.497 ns
   * - hold of the half-cycle transfer into ``D``, fast
     - 3.926 to 3.961 ns
     - 3.876 to 3.911 ns
   * - removal of ``u_afe_capture.sample[2]``'s reset, slow
     - 1.109 ns
     - 1.059 ns

The timing report of 3.4's constraints shows no uncertainty line on those paths, and 3.5's shows 0.05 ns. Every
figure moves by exactly 50 ps and stays far from the worst hold path of the block, so hold repair had nothing new
to do.

Result. The layout rebuilt from synthesis with the new constraints is release 3.4's byte for byte (``eco.def``
``d943426d8da3...``, fill list ``1696b47b5e6d...``), and ``make compare-releases`` built 3.4 from commit
8d15775 and found ``place.def``, ``cts.def``, ``route.def``, ``clock_input.def`` and ``eco.def`` equal.
Against views built from 3.4's commit, the LEF, the netlist, the shift SDC and the five Liberty models are
equal, the two functional SDCs differ in the six ``set_clock_uncertainty -hold 0.0500`` lines alone, and the GDS
and the three SPEF files differ in their time stamps alone (387 date records of the GDS, the ``*DATE`` line).

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  drc          3 of 10 items passed, 1914 s
   SIGNOFF PARTIAL dalry_eca_drc (not signed off): 0 passed; open: drc
   PASS insertion_delay: 1.850 ns, limit 2.7 ns
   PASS skew: 0.527 ns, limit 0.6 ns
   afe rows: 36 of 36 pass (each part: three drivers, both corners)
   compare_views: every figure at slow in shift within 25 ps of flat timing
   check_pin_capacitance: rx_fclk within 1 fF of every lane at every corner
   previous-release: build/release-3.4/build/dalry_eca/eco.def is the layout of release 3.4
   compare-releases: rtl/ and tb/ differ from release 3.4 (commit 8d15775) in no file alone
   compare-releases: place.def cts.def route.def clock_input.def eco.def in build/dalry_eca held equal to release 3.4's
   compare_layouts: PASS
   spare_reach: PASS, 35 full groups, 560 spare cells, logic reach 241.0 um, clock reach 41.9 um
   reset_pulse: PASS at slow, worst 0.376 ns; PASS at fast, worst 0.163 ns (both parts)
   rx reset: PASS, seeds 1 to 4, 352 pulses each
   equivalence: 1155 spare cells and ties set apart, driving 560 nets of their own   (make final-equivalence: proved equal)
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset (RTL and final netlist)

Every figure of sign-off's reports equals run 053's: the excerpts ``signoff/reports/signoff-135-054.txt`` and
``signoff-115-054.txt`` differ from 053's in their title line alone, and so do the power tables
``power-135-054.txt`` and ``power-115-054.txt`` (26.52 and 22.57 mW with the fill) but for the folders they name.
Sign-off's item ``uncertainty/func`` passed for both parts in run 053 and in this run.

Report excerpts: ``signoff/reports/signoff-135-054.txt`` and ``signoff-115-054.txt``, ``drc-rules-054.txt``,
``density-054.txt``, ``timing_with_fill-054.txt``, ``power-135-054.txt`` and ``power-115-054.txt``. The AFE
margin tables ``afe_margins_135.txt`` and ``afe_margins_115.txt`` that this run wrote equal run 053's, and the
timing models are 3.4's, so no list of model changes is kept.

From the clean clone the whole make took 207 minutes on six threads (93 for run 053), with views of 3.4 and
scratch timing sessions running beside it for the comparison. The rules' run alone took 1,914 s against 749 s.
Not run, as at 3.4: a mix of filled and bare nets within one clock tree, and the load of the Activ and GatPoly
fill and of the chip's TopMetal2.
