015: reads only where a bank's word changes
=============================================

Run 014's power table (``signoff/reports/power-014.txt``, ``make power-table``) puts 18.01 of the block's 47.72 mW
in the eight history banks' read ports. Every bank read in every cycle, although while the delay holds only one
word of the window changes per cycle. Each bank's read-address register now compares the next address with the
one it holds, the bank is read only when they differ, and the read-address and DOUT registers load behind their
own clock gates at those edges alone. The write-address and write-data registers of each bank moved behind a
gate too, since they load in one cycle of eight. ``B_REN`` is now held high and ``B_MEN`` selects a read, so
sign-off's power analysis, which weighs the enables as independent, counts the reads at their real rate.

The run is ``make gds THREADS=4`` at commit 35f680c (the RTL change alone, with the unit test of the next commits),
followed by ``signoff run --only power`` on its layout. The other checks were not run on this layout. The
locked bench, coverage and mutants passed on the same RTL (12 runs, mutants with the three survivors of 1.0),
and the transmit history unit test (``make history-reads``) passed and failed on each spoiled copy.

.. list-table::
   :header-rows: 1

   * - Line of the power table
     - 014
     - 015
   * - SRAM reads, eight banks
     - 18.01 mW (1.000 reads per bank and cycle)
     - 2.51 mW (0.125)
   * - SRAM writes, eight banks, as the analysis counts them
     - 0.43 mW
     - 0.43 mW
   * - Registers
     - 18.12 mW
     - 17.34 mW
   * - Clock trees and gates
     - 6.00 mW
     - 5.74 mW
   * - Other logic
     - 5.15 mW
     - 5.18 mW
   * - Block
     - 47.72 mW
     - 31.20 mW

The change alone takes the block below the 38.2 mW goal. Timing after the ECO stage, which changed nothing:
setup +0.927 ns slow and +0.894 ns fast, hold +0.084 ns fast in func and +0.107 ns in shift. The router
reported no violation and no antenna. The read port of each bank now costs 0.31 mW: 19.6 pJ per read at one read in eight cycles is 0.28 mW, and the
idle cycles' clock and the address and data pins draw the rest.

At the real write rate (a write in one cycle of eight per bank), the Liberty's 23.5 pJ per write gives 2.82 mW
for the eight banks, where the analysis counts 0.43 mW; the block would then be 33.62 mW. Run 014 has the same
undercount, so the comparison between the two holds.
