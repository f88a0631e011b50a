047: the drift loop's rounding, first layout
============================================

The drift loop's update shifted ``phi`` arithmetically, which rounds towards minus infinity: every small negative
``phi`` took one from the integrator and no small positive one added one, so the loop balanced the ramp with a
standing error and the reference settled about 0.6 sample below the echo. QUAL's reset value, 64, asked for a
peak-to-mean ratio of 16, which a clean echo's 256-sample correlation does not reach. Commit 09ec550 rounds both
shifts to nearest, halves up, with the rounding bit and the negation as one carry into the adders, and resets
QUAL to 128. The bench is the locked one, with the tests ``defaults`` and ``bias``.

Bench before and after
----------------------

The new bench on 3.2's RTL (commit bded06c with the new ``tb/``, ``signoff run signoff/dalry_eca.toml --only
bench``) failed ten of its twelve runs, every run with tracker updates against the model and every run that reads
the register reset table:

::

   FAIL  bench        7 of 17 items passed, 105 s
           fail run/test=registers: ... register 01c reads 00000040 after reset, expected 00000080
           fail run/test=defaults: ... reset settings: state 4 not reached in 60000 cycles
           fail run/test=bias: ... ec_ref at edge 5418: value, seen -9480 expected -9536 (delay 0x4b000000)

On the new RTL every run passes, and so do the two runs that the sign-off command's limit of twelve moved to the
extra bench (``+test=lags`` and ``+test=drift +rx_ppm=150``):

::

   PASS  bench        17 of 17 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 320 s      (lines 99.6%, branches 98.3% by the design's own bench)
   PASS  mutants      2 of 2 items passed, 464 s      (2 of 30 survive over all modules, 1 of 20 in control)
   reset gains: reference at 3484.1875 samples, echo at 3484.1875
   bias: integrator 0, delay 4b000000 to 4b000000

``make tracker-unit`` checks the rounding against its model at every update, 1,306 and 1,039 updates with a
proportional term halfway between two steps and 5,156 and 2,688 with an integral one (positive and inverted
echo), and fails on the two spoiled copies ``shift_truncated`` and ``tie_rounded_down``.

First layout
------------

``make eco THREADS=6`` laid the new RTL out from synthesis with 3.2's scripts. Synthesis gave 4,098 registers,
as before; every stage ran to the ECO stage, which found nothing to repair. On the views' parasitics with the
fill, at the 135 MHz part:

::

   sram_read               0.206    0.282  (slack and 3.0's baseline, ns, slow corner)
   csr_to_tracker          0.425    0.642
   tracker_delay           0.742    1.120
   PASS insertion_delay: 1.905 ns, limit 2.7 ns
   PASS skew: 0.569 ns, limit 0.6 ns
   afe lanes: slow sg13g2_buf_4* setup    spread 7 ps FAIL, over 5 ps
   afe lanes: slow sg13g2_buf_16 setup    spread 8 ps FAIL, over 5 ps

Every lane kept its margin (36 of 36 rows pass), but the lanes spread over 7 to 8 ps of setup at the slow
corner. The placer had left the capture registers of lanes 3 to 5 up to 32 um from their input buffers (lane 5's
falling-edge register at x = 745.4 um under a buffer at 777.6 um), where 3.2's placement had happened to gather
each pair above its buffer. The specification's rule that the pair gathers round the buffer was not enforced by
any script.

Fix
---

Placement now fixes each lane's two capture registers in the fence's second and third rows, the rising-edge one
below, in lane order at the registers' width, centred on the lanes' buffers (run 048).
