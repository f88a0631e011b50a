032: the release layout's figures recorded
===========================================

The sign-off command alone, ``signoff run signoff/dalry_eca_135.toml -j 12 --record`` and then the same with
``signoff/dalry_eca.toml``, in the working build at commit d6ccf45, on the layout of run 031 (``eco.def``
SHA-256 ``465776a69259...``, each AFE lane's input buffer fixed above its pin). Both parts passed and their
figures were recorded in ``runs/signoff.csv`` (commit b6991c9), so that the release run is held to this
layout's figures. The two runs took 17 minutes. The own checks were then run by hand on the same layout and
all passed (``make check-routed`` for both parts, ``path-classes``, ``reset-pulse``, ``spare-reach``,
``hold-cells``, ``compare-releases``, ``check-abstract``); the release run 034 runs them all again.

::

   SIGNOFF PASS dalry_eca_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dalry_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   afe lanes: slow setup spread 1 ps
   afe lanes: slow hold spread 1 ps
   PASS insertion_delay: 1.631 ns, limit 2.7 ns
   PASS skew: 0.423 ns, limit 0.6 ns
   spare_reach: PASS, 31 full groups, 496 spare cells, logic reach 237.7 um, clock reach 89.6 um

.. list-table::
   :header-rows: 1

   * - Figure, 135 MHz / 115 MHz part
     - run 029
     - this run
   * - setup slack, func slow
     - +0.243 / +0.758 ns
     - +0.190 / +0.887 ns
   * - hold slack, func fast
     - +0.110 / +0.110 ns
     - +0.098 / +0.098 ns
   * - workload power
     - 25.30 / 21.54 mW
     - 25.93 / 22.07 mW
   * - AFE lanes, least setup / hold beyond the 0.2 ns, slow
     - 0.758 / 0.752 ns, spread 10 / 9 ps
     - 0.887 / 0.617 ns, spread 1 / 1 ps
   * - SRAM read, slack
     - +0.243 ns
     - +0.190 ns

With the buffers fixed, the AFE lanes' margins came back to 1.4's (0.907 / 0.583 ns), and the 115 MHz part's
worst setup path is again an AFE lane, at 0.887 ns. The SRAM read lost 0.05 ns, from a later macro clock
(1.316 against 1.289 ns at ``B_CLK``) and less reconvergence credit, and the sequencer's multiply 0.29 ns, whose
worst path now has 34 stages and 0.33 ns more cell delay; both are within their budgets (specification, section
Timing budgets at 135 MHz).
