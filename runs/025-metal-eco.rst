025: the metal-only ECO of release 1.4
======================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in the working build at commit ac9339c: the 1.3 layout
rebuilt and held to run 024's hash, the map ``eco/restart_map.tcl`` carried out on it by ``flow/metal_eco.tcl``,
and sign-off of the result with ``signoff/dalry_eca_eco.toml``. Sign-off passed and recorded the figures of the
new configuration (they had been 1.2's). Every own check passed but one: ``make final-equivalence`` ended
INCONCLUSIVE, with two compare points undecided when the checker's 30 minutes ran out on six threads.

::

   base-check: build/dalry_eca/eco.def is the release layout, eco.def of the release run 024, release 1.3 at commit 295ceaf
   netlist compare: 6 points differ (2 added registers)
   metal eco: the map covers the 6 changed points of the comparison
   metal eco: 13 spares used, 26 cells renamed, 45 pins rewired, 42 nets touched
   metal eco: 0 antenna violations
   SIGNOFF PASS dalry_eca-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed        note: clock_tree: frozen.except allows 4 changes
   compare_layouts: PASS   (cells added 0, removed 0, moved, turned or resized 0; fill 0)
   gds_xor: PASS changed masks: Via1 (39), Metal2 (124), Via2 (136), Metal3 (105), Via3 (82), Metal4 (66), Via4 (59), Metal5 (30)
   spare_reach: PASS, 30 full groups, 467 spare cells and 13 used, logic reach 237.8 um, clock reach 53.0 um
   eco_paths: every path of the change holds at slow   (worst setup 2.679 ns)
   eco_paths: every path of the change holds at fast   (worst hold 0.381 ns)

Three attempts decided the map before this run, each on the same rebuilt base:

- The first map took the O21AI and an OR2 from ``gap01``, the group nearest the register logic, and the
  RESET_B of the new restart flop from the net of its RTL neighbour ``u_rx_fifo.slip``. Sign-off's electrical
  check failed on fanout (``rebuffer4240/X 9 (at most 8)``), since that net already had eight pins, and the
  reach check with the per-kind rule failed on eight cells of the right column, 250.1 to 274.4 um from an
  O21AI and an OR2. The map now takes a reset leaf with room under the fanout limit (``reset_leaf``), the
  O21AI from ``portin``, whose logic has another O21AI in reach, and builds ID bit 1 from two inverters and a
  NAND2 instead of the OR2. Reach is back at 237.8 um for every kind.
- The frozen check first had ``layers`` set to the masks that may change. Sign-off reads it as the layers that
  are held, and failed on every metal layer; it now lists TopVia1, TopMetal1, TopVia2 and TopMetal2. The
  clock-tree item failed on the two renamed flops (one sink leaves and one arrives under each name), which
  ``except`` now lists with its reason.
- Sign-off's ``cells_added`` and ``cells_removed`` were 26 each: it pairs cells by name, and the 13 used
  spares and their ties are renamed ``eco_*``. The goals on those two figures were taken out of the ECO's
  configuration; ``make compare-eco`` pairs the renamed cells with their old names and fails on any cell added,
  removed, moved or resized, and was seen to fail on a moved and on a resized cell (``make compare-eco-fails``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, run 024
     - 1.4, run 025
   * - setup slack, slow / fast
     - +0.907 / +0.879 ns
     - +0.907 / +0.879 ns
   * - hold slack, func fast / shift fast
     - +0.127 / +0.116 ns
     - +0.127 / +0.116 ns
   * - workload power
     - 22.28 mW
     - 22.28 mW
   * - clk_core insertion / skew
     - 1.651 / 0.390 ns
     - 1.651 / 0.390 ns
   * - AFE least setup / hold beyond 0.2 ns
     - 0.879 / 0.583 ns
     - 0.879 / 0.583 ns
   * - IR drop
     - 0.08%
     - 0.08%
   * - cell area
     - 5.398e+05 um2
     - 5.398e+05 um2
   * - wire length
     - 1.469e+06 um
     - 1.475e+06 um
   * - nets routed again
     -
     - 43 (sign-off; ``make compare-eco``: 30 nets of 1.3 with changed wiring and 13 new ones)
   * - spare cells left
     - 480
     - 467

The undecided points come from the events clock gate. This run's map left the gate's enable as in 1.3, since
RESTART never sets without SLIP, which already opens the gate, and put ``events[6]`` on a free-running leaf with
a next value that holds while the gate is shut. Both are right, but from reset the checker must find the
invariant that the restart register is never 1 while the slip register is 0, or the RTL's gate, which also
opens for RESTART, and the netlist's differ. Sign-off's equiv check, which compares with the patched RTL's
synthesis, passed. The same proof had passed in about five minutes in an earlier run on four threads, and did
not finish in 12 minutes in a later one on four, so the search depends on its threads and its luck. The map now
adds the restart to the gate's enable, as the RTL has it, with two more spares (an inverter from ``grid13`` and a
NAND2 from ``portin``), and the proof of that netlist finished in three minutes; ``make final-equivalence`` also
runs the checker on a fixed four threads. The release run 026 signs off that map.

::

   equivalence: undecided, 2 compare points left when the search budget ran out   (run 025)
   equivalence: the final netlist is equivalent to the RTL                                                          (map with the gate term)

The run took about 60 minutes on six threads with the own checks, beside other jobs. Report
excerpts: ``signoff/reports/signoff-025.txt`` and ``power-025.txt``.
