// Scan shift of every chain of a dalry_eca netlist, checked bit by bit at scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  // One 25 MHz test clock on all three clock ports, rising at 20 ns
  logic test_clock = 1'b0;
  always #(PERIOD / 2) test_clock = ~test_clock;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [15:0] ec_ref;
  logic ec_ref_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  dalry_eca dut (
    .clk_core     (test_clock),
    .core_rst_n   (1'b1),
    .rx_fclk      (test_clock),
    .rx_rst_n     (1'b1),
    .afe_data     (6'd0),
    .tx_ref       (10'd0),
    .tx_valid     (1'b0),
    .ec_ref       (ec_ref),
    .ec_ref_valid (ec_ref_valid),
    .ec_err       (12'd0),
    .ec_err_valid (1'b0),
    .clk_apb      (test_clock),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int longest;
  int cycles;
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  // Stimulus of one chain of n flops: n zeros, a single one followed by zeros (the walking one), n ones, then
  // 2n bits of a 31-bit PRBS seeded per chain, and zeros until the end
  function automatic void make_pattern(int chain, int n);
    bit [30:0] prbs = 31'h1234567 ^ (31'(chain + 1) * 31'h2545F491);
    for (int k = 0; k < cycles; k++) begin
      if (k < n) begin
        sent[chain][k] = 1'b0;
      end else if (k < 2 * n) begin
        sent[chain][k] = k == n;
      end else if (k < 3 * n) begin
        sent[chain][k] = 1'b1;
      end else if (k < 5 * n) begin
        prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
        sent[chain][k] = prbs[0];
      end else begin
        sent[chain][k] = 1'b0;
      end
    end
  endfunction

  // The delay d at which the output follows the input everywhere past the first n + d cycles, or -1
  function automatic int observed_delay(int chain);
    for (int d = 0; d < 2 * longest; d++) begin
      bit follows = 1'b1;
      for (int k = length[chain] + d; k < cycles && follows; k++) begin
        if (seen[chain][k] != sent[chain][k - d]) begin
          follows = 1'b0;
        end
      end
      if (follows) return d;
    end
    return -1;
  endfunction

  initial begin
    int failures;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 6 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      make_pattern(chain, length[chain]);
    end

    // Shift
    // scan_in changes and scan_out is sampled in the low phase, 10 ns after the falling edge. A chain that starts
    // on falling-edge flops then shows bit k at scan_out after exactly its length in rising edges, as any other.
    #(PERIOD / 4);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = sent[chain][k];
      end
      #(PERIOD);
    end

    // Compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      int delay;
      mismatches = 0;
      first = -1;
      for (int k = length[chain]; k < cycles; k++) begin
        if (seen[chain][k] != sent[chain][k - length[chain]]) begin
          mismatches++;
          if (first < 0) first = k;
        end
      end
      if (mismatches == 0) begin
        $display("scan shift: chain %0d passes, %0d flops, %0d bits compared", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        delay = observed_delay(chain);
        failures++;
        $display("scan shift: FAIL chain %0d, %0d flops: %0d of %0d bits differ, first at shift %0d", chain,
                 length[chain], mismatches, cycles - length[chain], first);
        if (delay >= 0) begin
          $display("scan shift: FAIL chain %0d shows its pattern after %0d shifts, not %0d", chain, delay,
                   length[chain]);
        end else begin
          $display("scan shift: FAIL chain %0d does not show its pattern after any delay", chain);
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
