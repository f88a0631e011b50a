036 to 039: closing the narrow floorplan
========================================

Four layouts from synthesis with ``make eco FLOORPLAN=narrow THREADS=6``, each carrying the fixes that the one
before and the review of the narrow floorplan (cases N1 to N5) called for. Figures marked "flow" come from the
ECO stage's own extraction; run 039's sign-off figures come from the sign-off command.

Run 036 took the corridor to 80.27 um (N4), a placement blockage of 20% density over the corridor, and the first
fix of N3: after the trees were built, the clock gate in front of each macro's read registers moved onto the
leaf net of the macro's read clock pin, as the review proposed. The transmit decimator left the corridor, and
the tightest place of global routing moved from the corridor's foot to the right column (95% against 97%). But
the read registers then came 0.33 to 0.43 ns after their macros, over the 0.3 ns of the budget, and the skew
of ``clk_core`` rose to 0.754 ns (flow), over the specification's 0.6 ns: the gated branch below a moved gate
had been built for the gate's old place.

::

   run 036  latest   1.979 ns at u_tx_history.g_bank[1].dout_word[0]$_DFF_P_/CLK
            earliest 1.226 ns at u_coarse_correlator.history.buffer.macro/A_CLK
            FAIL skew: 0.754 ns, limit 0.6 ns
            FAIL read_clock_offset +0.330 ... +0.428 ns, limits 0.0 to 0.3 ns

Run 037 added the spare-cell fixes (N2 and run 035's gaps): the bank groups keep the registers in front of
their macros' pins, the gap step measures round the macros and passes over cells that still stand on a macro,
and the reach check routes round the macros too. It also stated the library's slew limit for the design. Every
logic cell then had a group within 237.4 um, with 32 groups. The gate move was still in, and the skew read
0.754 ns again.

Run 038 replaced the gate move with a delay where a read path needs it: once the trees stand, a macro whose read
path has under 0.15 ns of setup slack gets an ``sg13g2_buf_2`` in front of its read registers' clock gate. One
macro needed it (bank 2, from 0.139 to 0.240 ns). The buffer's net took its name from the gate, with the
bank's brackets in it, and the extraction's SPEF could not be read back (``STA-1670 ... syntax error``); the
buffers are now named ``clkbuf_read_delay_N``.

Run 039 is run 038 with that name. Its 135 MHz sign-off passed every check but the record:

::

   FAIL  record       17 of 18 items passed
           fail excepted_endpoints: 20758, recorded as 20756 (within 0.02)
   SIGNOFF FAIL dalry_eca_135 (not signed off): 29 passed; failed: record

The record held 2.0's figures, and the narrow layout has one more spare group (two more spare flops), so the
figures are recorded again for 3.0 (run 040). The run was stopped there, since run 040 repeats it on the same
layout with the own checks.

.. list-table::
   :header-rows: 1

   * - Figure, 135 MHz part
     - 2.0 (run 034)
     - run 035
     - run 039
   * - setup slack, func slow / fast
     - +0.190 / +0.866 ns
     - +0.235 / +0.820 ns
     - +0.282 / +0.840 ns
   * - hold slack, func fast / shift fast
     - +0.098 / +0.128 ns
     - +0.083 / +0.098 ns
     - +0.072 / +0.105 ns
   * - slew, capacitance, fanout
     - met
     - 6 pins over on one reset net
     - met
   * - clk_core insertion / skew, SRAM pins counted (flow)
     - 1.631 / 0.423 ns (sign-off parasitics)
     - 1.413 / 0.387 ns
     - 1.486 / 0.519 ns
   * - read clock offset, least to most (flow)
     - +0.058 to +0.150 ns
     - +0.071 to +0.247 ns
     - +0.145 to +0.274 ns
   * - spare reach, logic
     - 237.7 um
     - 321.0 um (111 cells over)
     - 237.4 um
   * - workload power
     - 25.93 mW
     - 25.65 mW
     - 25.66 mW
   * - IR drop
     - 0.09%
     - 0.09%
     - 0.12%
   * - placed instances
     - 33,698
     - 33,427
     - 33,653

Runs 036 to 039 are in ``runs/table.csv``. The layout of run 039 (``eco.def`` SHA-256 ``143cc72ec817...``) is the
one that the release scripts, with the wide floorplan taken out, build again byte for byte.
