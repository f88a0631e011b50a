043: the record of 3.1's figures
================================

Run 042's layout, which the scripts of this commit rebuild byte for byte (``eco.def`` SHA-256
``32f9eb9afb5e...``, after the clock input and ECO stages were given shared procedures), was signed off again
with ``--record`` for both parts, after the view checks that came in during run 042 had run on it:

::

   SIGNOFF PASS dalry_eca_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dalry_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   compare_views: every figure at slow, typical and fast in func within 25 ps of flat timing
   compare_views: every figure at slow and fast in shift within 25 ps of flat timing
   check_pin_capacitance: rx_fclk within 1 fF of every lane at every corner
   power_table: PASS, signoff/reports/power-135-043.txt: 25.69 mW against sign-off's 25.69 mW (0.000%)
   power_table: PASS, signoff/reports/power-115-043.txt: 21.87 mW against sign-off's 21.87 mW (0.000%)

The figures are in ``runs/signoff.csv``: setup +0.282 ns for the 135 MHz part and +0.882 ns for the 115 MHz
part, hold +0.072 ns, power 25.69 and 21.87 mW, 33,654 placed instances, 540,778 um2 of cells.

The first shift comparison failed. ``scan_in[0]`` is timed in shift against the ``test_rx_fclk`` tree's
falling edge, from a FIFO register's clock pin, and the wrapper of ``scripts/compare_views.tcl`` moved that
budget by the pin's rising-edge arrival. The new buffer passes a rise in 0.276 ns and a fall in 0.238 ns, so
the two arrivals differ by about 40 ps at the slow corner, and the model missed flat timing by 52 ps on
setup and 47 ps on hold. The wrapper now takes the arrival of the budget's own edge. The earliest ``rx_fclk``
insertion then differed by 2, 7 and 10 ps at the slow, typical and fast corners: the earliest sinks are now
the falling-edge capture registers, which the model gives in its clock tree paths from the pin's fall, and the
comparison read only those from the pin's rise. With both, every insertion agrees within 7 ps and
``rx_fclk``'s within 1 ps:

.. list-table:: Model minus flat timing, ps
   :header-rows: 1

   * - Figure
     - 3.0 (run 040)
     - 3.1, first comparison
     - 3.1, this run
   * - AFE lanes, setup / hold, slow
     - +14 / -16
     - 0 / 0
     - 0 / 0
   * - ``rx_fclk`` insertion earliest / latest, slow / typical / fast
     - +17 / +15, +15 / +15, +16 / +15
     - +2 / 0, +7 / 0, +10 / 0
     - 0 / 0 at each
   * - ``scan_in[0]`` in shift, setup / hold, slow
     - not compared (no model)
     - -52 / +47
     - +3 / -3

``make check-views-fails``, ``make check-routed-fails``, ``make compare-releases`` and ``make
clock-input-report`` ran on the same layout: the slow model timed at the fast corner missed all 58 figures, the
model with ``rx_fclk`` 1.2 fF over a lane and the one without the pin failed the pin check, the 126 fF spoil
at the port failed the driver-range check on every lane under ``sg13g2_buf_1`` (hold -0.372 ns) and under
``sg13g2_buf_16``, and the stage files up to routing with one byte changed failed the byte comparison.
``signoff/reports/clock_input_report-043.txt`` is the before-and-after table of the clock input, and
``model_changes-043-*.txt`` the Liberty changes against 3.0 (32 arcs at each corner, all on ``rx_fclk``).
Not run: the kit's extra DRC and density rules.
