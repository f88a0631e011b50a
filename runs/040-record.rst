040: the release scripts and the record of 3.0's figures
========================================================

The release scripts take the wide floorplan out: the narrow arrangement is the only one, and ``make
compare-releases`` builds release 2.0 from commit edaf0e4. Built from synthesis with ``make eco THREADS=6``,
they gave run 039's layout byte for byte (``eco.def`` SHA-256 ``143cc72ec817...``). ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` then ran on that layout in the working build, and both parts passed and recorded their
figures in ``runs/signoff.csv``:

::

   SIGNOFF PASS dalry_eca_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dalry_eca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS insertion_delay: 1.478 ns, limit 2.7 ns
   PASS skew: 0.515 ns, limit 0.6 ns
   PASS read_clock_offset +0.144 ns ... +0.269 ns, limits 0.0 to 0.3 ns
   check_floorplan: all passed
   spare_reach: PASS, 32 full groups, 512 spare cells, logic reach 234.2 um, clock reach 39.3 um
   compare_layouts: PASS
   equivalence: the final netlist is equivalent to the RTL
   scan shift: all 8 chains pass

Two own checks failed, and neither on the layout:

- ``make check-abstract`` had no 3.0 abstract to compare with yet. The abstract of this run is now held in
  ``eco/base_views.sha256``, and the check passes on it.
- ``make check-views`` stopped in its trial top: the trial's port placer put the top-level port of
  ``afe_data[5]``'s buffer on the right edge of the trial, level with the buffer in the notch, and the only wire
  from there crossed the block's right arm. The router left three shorts with the block's obstruction on Metal3
  after 60 iterations, and the check was stopped by hand. The trial now puts each of its ports on the die edge
  that its buffer faces (left of the notch, right or top), and the check then passed: every pin reached with
  no violation on the track grid and 0.1 um off it, and every model figure within 25 ps of flat timing (the AFE
  lanes and ``rx_fclk``'s insertion within 17 ps, against 4 ps in 2.0). The router's box abstract still fails
  the trial with no access point for ``afe_data[0]``.

The CI run of the same scripts then failed in ``make scan-shift-fails``: its spoil swaps a chain's falling-edge
head flop with a rising-edge flop from the chain's second half, and looked for the rising edge only through
buffers and inverters to a port. On the 8-thread placement of CI, chain 0's second half holds only registers
behind clock gates, so no flop qualified. A clock gate passes its clock's edge, so the walk now goes on through
a gate's clock input, and the spoiled chain fails the shift check as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - 135 MHz part
     - 115 MHz part
   * - setup slack, func slow / fast
     - +0.282 / +0.840 ns
     - +0.838 / +0.840 ns
   * - hold slack, func fast / shift fast
     - +0.072 / +0.105 ns
     - +0.072 / +0.105 ns
   * - AFE lanes beyond the 0.2 ns, setup / hold
     - 0.838 / 0.641 ns
     - 0.838 / 0.641 ns
   * - workload power
     - 25.66 mW
     - 21.84 mW
   * - IR drop
     - 0.12%
     - 0.10%
   * - shortest ``rx_rst_n`` pulse that acts, slow / fast
     - 0.384 / 0.160 ns
     - 0.384 / 0.160 ns
   * - placed instances
     - 33,653
     - 33,653

The make took 78 minutes with the rebuild of release 2.0 and the stopped trial. Its report excerpts are
``signoff/reports/signoff-135-040.txt`` and ``signoff-115-040.txt``, with the power tables, the path classes,
the placement report, the AFE margins and the Liberty changes against 2.0 of this run.
