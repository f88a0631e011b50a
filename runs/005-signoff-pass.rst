005: the first whole sign-off that passes
=========================================

Run 004 ended OPEN on one item, and the rerun after the RTL fix that closed it failed in two new places. This
run takes the frozen RTL from a fresh synthesis to GDS with ``make signoff SIGNOFF_FLAGS=--record`` and
ends with SIGNOFF PASS in both modes; the project's own checks pass too.

Causes and fixes
----------------

- ``rtl``: 31 of 4,057 registers were paired with the wrong RTL registers. The tracker's delay-line valid bits
  were an ascending unpacked array, which the check's RTL reader stores in reverse bit order while synthesis
  names each register by its element. Declaring them as a packed vector ``[31:1]`` keeps the names aligned;
  the function is unchanged.
- Routing stopped on ``DRT-0073``: a capture flop in the row right above the notch had no access point for its
  SCE pin, shut in by the notch's obstructions on every layer. That row now carries a placement blockage and
  the capture fence starts one row higher.
- ``electrical``: the tree builder gave the clk_apb port ten buffers against the kit's fanout limit of 8
  (``fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_apb 10``). The clock-tree stage now splits any
  tree net with more than eight loads into groups of eight by position (``cts: clk_apb had 10 loads, split
  into 2``).
- ``record``: the excepted endpoints moved from 774 to 772 with the new layout, so this run rewrote
  ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Verdict
     - OPEN (rtl)
     - PASS
   * - Setup slack, func, slow / fast
     - +0.213 / +0.328 ns
     - +0.220 / +0.329 ns
   * - Hold slack, func fast / shift fast
     - +0.058 / +0.131 ns
     - +0.120 / +0.120 ns
   * - clk_core insertion / skew (own check, slow, SRAM clock pins included)
     - 1.42 / 0.41 ns
     - 1.59 / 0.36 ns
   * - Worst AFE lane margin beyond 0.2 ns, setup / hold, slow
     - 0.213 / 0.370 ns (lane 2)
     - 0.220 / 0.367 ns (lane 0)
   * - Placed instances (no fill)
     - 34,107
     - 34,189
   * - Utilization of the L
     - 54.9%
     - 54.9%
   * - Static IR drop
     - 0.27%
     - 0.10%
   * - Power on the workload
     - 48.5 mW
     - 48.7 mW

Lines from the sign-off::

   PASS  rtl          7 of 7 items passed, 460 s
   PASS  electrical   19 of 19 items passed, 244 s
   PASS  slack        42 of 42 items passed, 244 s
   SIGNOFF PASS dalry_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS insertion_delay: 1.593 ns, limit 2.7 ns
   PASS skew: 0.363 ns, limit 0.6 ns

The IR drop fell because the feed points are regenerated from each routed layout's straps; both figures are
far inside the 3% limit.

Not checked
-----------

The kit's extra DRC rules and its density rules were not run (``extra_rules = false``, for the run time on
this die). No stricter antenna deck was run on the SRAM pins, where diodes stand at every input. The hand-off
Liberty and SPEF come from the router's nominal extraction, not sign-off's corner RC.

Placement guard
---------------

The placement stage now stops when ``check_setup`` is not clean, so CI's flow fails on an unconstrained endpoint
before the early sign-off runs. It was shown failing once on a copy of the constraints without the transmit
input delays::

   Warning: There are 11 input ports missing set_input_delay.
   Error: place.tcl, 54 place: check_setup is not clean, see .../place_check_setup.rpt

With the capture fence one row higher, the AFE lanes' placement slack on ideal clocks is -0.077 ns (it was
+0.353 ns in run 002); after the rx_fclk tree, whose insertion is matched to the lanes, sign-off gives every
lane at least 0.22 ns beyond its 0.2 ns margin.

Clean rebuild
-------------

``make signoff`` from a fresh clone at commit d0ceefa (outline frozen, RTL frozen), with an empty build folder,
rebuilt every stage and ended the same way, now with the record check against this run's figures::

   SIGNOFF PASS dalry_eca: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS insertion_delay: 1.593 ns, limit 2.7 ns
   PASS skew: 0.363 ns, limit 0.6 ns
   scan shift: all 8 chains pass
   xcheck: no control output unknown after reset

It left every committed generated file (the layout picture, the IR feed points) unchanged.
