031: a release attempt that the record check stopped
=====================================================

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean clone at commit b6829f8 with an empty build
folder and an empty HOME, the first with each AFE lane's input buffer fixed above its pin (run 029). Its
layout equals the working build's (``eco.def`` SHA-256 ``465776a69259...``). Sign-off of the 135 MHz part
passed every check but the record:

::

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 25.927, recorded as 25.304 (within 0.506)
   SIGNOFF FAIL dalry_eca_135 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The figures had been recorded from run 029, before the input buffers were fixed. Fixing six cells before the
timing-driven placement placed the whole block again: the wire length grew by 1.8% (1,476,900 against
1,451,400 um), the cell area by 0.5%, and the workload power by 2.5%, over the 2% that the record allows. The
run was stopped during the 115 MHz part's sign-off. Run 032 records the figures of this layout, and run 034
is the release run.

.. list-table::
   :header-rows: 1

   * - 135 MHz part
     - run 029
     - this run
   * - setup slack, func slow
     - +0.243 ns
     - +0.190 ns
   * - hold slack
     - +0.110 ns
     - +0.098 ns
   * - workload power
     - 25.30 mW
     - 25.93 mW
   * - wire length
     - 1,451,400 um
     - 1,476,900 um
