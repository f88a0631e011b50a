035: the first layout on the narrow floorplan
=============================================

``make signoff FLOORPLAN=narrow THREADS=6`` in a working build, with the floorplan of the specification's
section Narrow floorplan (release 3.0) as first written: the box of 1,599.36 x 1,950.48 um, rows A and B of three
two-port macros facing channel A, row C of two back to back under row B, and the corridor between the second and
third columns. Everything after the floorplan is the 2.0 flow. A trial placement without the corridor, run just
before, put the rotation register and the interpolator in the lower strip, where their inputs from channel A
would have had to go round through the right column; the corridor went in before this run.

The flow met 7.407 ns by its own timing, and routing left no violation:

::

   floorplan: narrow arrangement, channel 101.5 um, lower strip 192.8 um, right column 295.8 um
   route: after global route   Tightest area (849.6, 1396.8) (878.4, 1425.6) um: 97% of what detailed routing can fill
   route                       worst slack max 0.235   min 0.101   0 antenna violations, 0 router violations
   eco: before: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout violations

Sign-off of the 135 MHz part failed on one check:

::

   SIGNOFF FAIL dalry_eca_135 (not signed off): 29 passed; failed: electrical
   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_tx_history.g_bank[0].dout_word[0]$_DFF_P_/RESET_B 2.776 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - Figure, 135 MHz part
     - 2.0 (run 034)
     - run 035
   * - setup slack, func slow
     - +0.190 ns (SRAM read, bank 6)
     - +0.235 ns (SRAM read, bank 6)
   * - setup slack, func fast
     - +0.866 ns
     - +0.820 ns
   * - hold slack, func fast / shift fast
     - +0.098 / +0.128 ns
     - +0.083 / +0.098 ns
   * - workload power
     - 25.93 mW
     - 25.65 mW
   * - IR drop
     - 0.09%
     - 0.09%
   * - wire length
     - 1.477 m
     - 1.464 m
   * - placed instances
     - 33,698
     - 33,427

The six pins are the reset pins of bank 0's DOUT registers in channel A. Their net is driven by a repair buffer
(``sg13g2_buf_1``) that placement had put in the lower strip, 550 um straight below them, where the straight line
crosses banks 6 and 3. The router took the only way round, east along the strip to the bay, up the right column
and west along channel A, about 2,900 um of wire. The flow's repairs did not see it: with both corners loaded
the timer holds input pins to no default slew limit of the library (the ECO stage's violation report lists no
slew entry), while a session with the slow corner alone finds the six pins at 2.763 ns on the flow's own
extraction. The flow now states the library's limit for the design on the narrow floorplan
(``set_max_transition 2.5``), so that placement, the clock tree and global routing repair such nets.

The review of the narrow floorplan (cases N1 to N5) was read against this layout:

- The tracker stood up the right column as N1 asks: the error register at (1,578, 1,203), the product at
  (1,520, 1,306), the integrator and the delay register at about (1,500, 1,497) and (1,411, 1,495).
- The read clock offsets were +0.071 to +0.247 ns with sign-off's parasitics, so positive, but by no rule (N3).
- The corridor measured 79.79 um, and the floorplan check's new rule failed on it (N4).
- The spare groups of banks 6 and 7 found no room: their read address registers sat in channel A and their
  DOUT registers in the lower strip, so the centre of both lay inside the wall of macros. The gap step then
  chose a repair buffer that still stood over bank 7 ten times, and 111 logic cells were left beyond 250 um.

The make was stopped during the 115 MHz part's sign-off, since the next layouts carried these fixes (runs 036
to 039), and the own checks of this layout were not run.
