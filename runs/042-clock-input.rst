042: the forwarded clock's input buffer
======================================

Release 3.0's ``rx_fclk`` port drove the seven buffers of its tree's first level, 126 fF at the pin against 4.1 to
4.6 fF on each AFE lane, so the lanes' margins held for the constraints' ``sg13g2_buf_4`` driver alone. Timed on
3.0's layout (run 041) with other drivers on the clock and the lanes together, the margins moved by up to 559 ps:

::

   driver          slow setup  slow hold  fast setup  fast hold   (least over the lanes, ns beyond the 0.2 ns)
   sg13g2_buf_4         0.838      0.641       0.840      0.770
   sg13g2_buf_1         1.258      0.082       1.002      0.549
   sg13g2_buf_16        0.708      0.824       0.788      0.834

The cause is the load: an ``sg13g2_buf_1`` takes about 0.64 ns into 126 fF at the slow corner and 0.11 ns into a
lane's 4 fF. The fix is the specification's section Forwarded clock input (release 3.1): a new stage after
routing, ``flow/clock_input.tcl``, puts a copy of the lanes' input buffer over the ``rx_fclk`` pin on the
capture fence's first row and joins it between the port and the first level. ``make eco THREADS=6`` rebuilt the
3.0 stages to their files and ran the two new ones:

::

   clock_input: clkbuf_rx_fclk_input sg13g2_buf_4 at (741.60, 979.02) um over the rx_fclk pin, as each lane's buffer over its pin
   clock_input: 1 cells added, 0 resized, 0 removed, 0 moved, 2 nets to route again, at 1 s
   clock_input: 0 antenna violations, 0 router markers, 0 of them not left by the routing stage, at 2 s
   eco: before: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout violations

The site over the pin held only fill, so no cell moved. The router rewired ``rx_fclk`` and the first level's net
and moved ``clknet_leaf_11_rx_fclk`` aside. The ECO stage timed the result on extracted wires in all four scenes
and changed nothing (``eco.def`` SHA-256 ``32f9eb9afb5e...``).

``make signoff THREADS=6`` then ran on this layout in the working build, in 57 minutes, with the scripts of
commit 89f09e0 and the driver-range check merged during the run:

::

   SIGNOFF PASS dalry_eca_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS insertion_delay: 1.478 ns, limit 2.7 ns
   PASS skew: 0.515 ns, limit 0.6 ns
   afe rows: 36 of 36 pass (three drivers, both corners, each part)
   check-abstract: PASS, the LEF equals the abstract of release 3.0 in every line but its pin antenna figures
   compare-releases: place.def cts.def route.def in build/dalry_eca equal release 3.0's byte for byte
   compare_layouts: PASS (1 cell added, none moved, resized or removed; outline, 154 pins, 9 macros, grid unchanged)
   reset_pulse: PASS at slow, worst 0.384 ns; PASS at fast, worst 0.160 ns
   equivalence: the final netlist is equivalent to the RTL
   scan shift: all 8 chains pass

.. list-table:: Before and after, 135 MHz part (the 115 MHz part's lanes are the same)
   :header-rows: 1

   * - Figure
     - 3.0 (run 041)
     - this run
   * - least AFE setup / hold beyond the 0.2 ns, slow
     - 0.838 / 0.641 ns
     - 0.935 / 0.511 ns
   * - the same under ``sg13g2_buf_1`` and ``sg13g2_buf_16``, largest move
     - 559 ps
     - 7.0 ps
   * - ``rx_fclk`` mean insertion, slow / fast
     - 0.478 / 0.204 ns
     - 0.601 / 0.256 ns
   * - worst setup, 135 MHz / 115 MHz part
     - +0.282 / +0.838 ns
     - +0.282 / +0.882 ns
   * - worst hold, func / shift
     - +0.072 / +0.105 ns
     - +0.072 / +0.105 ns
   * - workload power, 135 / 115 MHz
     - 25.66 / 21.84 mW
     - 25.69 / 21.87 mW
   * - placed instances
     - 33,653
     - 33,654

The capture clock comes 130 ps later on the rising-edge captures and 107 ps on the falling-edge ones at the slow
corner, since the buffer passes a rising edge more slowly into its 130 fF. The margin the lanes lose on the hold
side (130 ps) is more than they gain on the setup side (97 ps), which review case F1 found in the first text of
the specification.

The run's ``make check-views`` was still 3.0's: the shift-mode models, their comparison and the pin capacitance
check were merged after it and ran in run 043. Not run here: the kit's extra DRC and density rules.
