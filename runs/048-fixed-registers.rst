048: capture and read registers fixed by placement
==================================================

Run 048 laid out the new RTL again with the capture registers fixed above their lanes' buffers (run 047), at
``make eco THREADS=6``.

First, the clock input stage stopped. With the fence's second and third rows taken, the legalizer had put a
sample register (``u_afe_capture.sample[9]``) on the site over the ``rx_fclk`` pin:

::

   clock_input: the input buffer landed at (741.60, 990.36) um, not over its pin as the lanes' buffers are

In 3.2 that site had held only fill, by chance. Placement now keeps it free with a placement blockage of the
buffer's size, which the clock input stage removes before it inserts the buffer, and fails unless it finds
exactly one.

The next layout reached the ECO stage, and the lanes were matched again, but the floorplan check failed one read
register:

::

   PASS insertion_delay: 1.647 ns, limit 2.7 ns
   PASS skew: 0.421 ns, limit 0.6 ns
   afe lanes: slow sg13g2_buf_1 setup     spread 5 ps
   afe rows: 36 of 36 pass
   FAIL read_registers: 96 loads of the read data, farthest 44.0 um from its pin, not registers within 40 um:
        u_tx_history.g_bank\[7\].dout_word\[5\]$_DFF_P_ (sg13g2_sdfrbpq_1) 44.0 um

The specification puts each read register at its macro's read-data pin, and until now the timing-driven spread
had put them there. Placement now fixes every register that an SRAM's read-data pin drives on the nearest free
site within 12 um of the pin's column, in the first row outside the macro's halo and the placement blockages
that has one. Two attempts stopped in the legalizer's check before the blockages were counted (``DPL-9532``:
50 registers under the macros' halo blockages, which reach 5 um beyond a macro and so cover two rows). With
the halo rows counted the registers stand within 25.3 um of their pins and the floorplan check passes; that
layout is run 049.

.. list-table:: Layouts of the new RTL, 135 MHz part, slow corner, views' parasitics with the fill
   :header-rows: 1

   * - Figure
     - 047
     - 048
   * - SRAM read setup slack
     - +0.206 ns
     - not timed
   * - ``clk_core`` insertion / skew
     - 1.905 / 0.569 ns
     - 1.647 / 0.421 ns
   * - Lanes' spread, slow setup
     - 7 to 8 ps (fails)
     - 3 to 5 ps
   * - Farthest read register
     - within 40 um
     - 44.0 um (fails)
