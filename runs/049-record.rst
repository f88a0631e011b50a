049: record of release 3.3's layout
===================================

Run 049 is the layout of commit bb3dae4, ``make eco THREADS=6`` from synthesis in the working build
(``eco.def`` SHA-256 ``2bd2d92f20d0...``, fill list ``fdea8e96be26...``), with the capture and read registers
fixed by placement (run 048). Placement put the 96 read registers within 25.3 um of their pins, and the ECO
stage found nothing to repair in any scene.

The sign-off command recorded its figures for both parts with ``--record`` and the checks that give them
(bench, size, placement, routing, slack, power, IR drop, the constraints' checks, clocks and electrical), each
part with its own ``--out``, and gate-level simulation, coverage and mutants ran apart. Every check passed but
one test at the 135 MHz part's period:

::

   FAIL  bench        16 of 17 items passed, 323 s
           fail run/test=defaults,period_ns=7.407: BENCH FAIL (5 failures), after: ... reset gains:
           reference at 848.7500 samples, echo at 848.6250
   PASS  slack        42 of 42 items passed        setup +0.279 ns (slow), hold +0.076 ns (fast)
   PASS  ir           2 of 2 items passed          VSS 0.185%, VDD 0.078%
   PASS  gatesim      24 of 24 items passed (115 MHz part)

The bench's model and the RTL agree in every reference of that run (78,331 compared). The miss is the specified
loop's. Read at full precision in a copy of the bench outside the repository, D settles at 848.7538 with the
integrator at +36: rounding to nearest leaves the integrator unchanged for ``|phi| < 2^21`` at the reset KI of
22, so after a pull-in from ALIGN's whole-sample start below the echo it keeps a positive residual, which the
proportional term balances with a standing error. Over seeds 1 to 8 the test misses in 6 of 8 cases at
7.407 ns and 5 of 8 at 8.695 ns, with the integrator at +23 to +40, and passes where it ends near 0, as in the
115 MHz part's run (integrator 0, reference 0.0001 sample from the echo). The same run fails in the 135 MHz
part's gate-level simulation from every start, and so coverage and mutants take no figure for that part. The
five items stand in ``signoff/pending`` with their figures. The 115 MHz part passes bench, gate-level
simulation, coverage (99.6% of lines, 98.3% of branches) and mutants (28 of 30, 19 of 20).

The own checks passed on the same build (``make check-routed`` for both parts, ``path-classes``,
``fill-timing`` and its spoiled input, ``fill-fails``, ``density-report`` and its spoiled input,
``check-views``, ``check-abstract``, ``spare-reach`` and its spoiled inputs, ``hold-cells``):

.. list-table:: Release 3.2 (run 046) against this layout, with the fill counted as grounded metal
   :header-rows: 1

   * - Figure
     - 3.2, run 046
     - 049
   * - setup, 135 MHz part, slow (sign-off; worst of the three fill sets)
     - +0.282 ns; +0.279 ns
     - +0.279 ns; +0.174 ns
   * - setup, 115 MHz part (sign-off; with fill)
     - +0.882 ns; +0.881 ns
     - +0.909 ns; +0.909 ns
   * - hold, func / shift (sign-off); least with fill
     - +0.072 / +0.105 ns; +0.071 ns
     - +0.076 / +0.120 ns; +0.062 ns
   * - ``clk_core`` insertion / skew
     - 1.587 / 0.524 ns
     - 1.632 / 0.435 ns
   * - read clock offsets
     - +0.137 to +0.256 ns
     - +0.073 to +0.188 ns
   * - AFE lanes, least setup / hold beyond the 0.2 ns, slow
     - 0.950 / 0.480 ns
     - 0.973 / 0.422 ns (mixes included)
   * - lanes' spread; driver move
     - 3 ps; 7.1 ps
     - 5 ps; 7.6 ps
   * - power, 135 / 115 MHz (sign-off)
     - 25.69 / 21.87 mW
     - 25.38 / 21.60 mW
   * - IR drop, 135 / 115 MHz
     - 0.12 / 0.10%
     - 0.19 / 0.16%
   * - placed instances; spare groups
     - 33,654; 32
     - 33,859; 33

The worst setup path with the fill on every net, at 135 MHz and the slow corner, runs from the interpolator's
slope register straight into the tracker's product with ``LAT`` at 0 (``make fill-timing``: +0.174 ns); the
rounding's carry logic lies after that register, on the update path, which keeps +0.656 ns (``make
path-classes``, class tracker_delay; 3.0's +1.120 ns). The remaining own checks run in the release run.
