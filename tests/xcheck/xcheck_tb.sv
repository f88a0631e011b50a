// Four-state reset check of dalry_eca: from an unknown start, no control output may be unknown once its reset
// has been applied and released
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real RX_PERIOD = 8.71;
  localparam real APB_PERIOD = 20.0;
  localparam int TRANSFER_LIMIT = 64;

  // Clocks
  // rx_fclk runs slightly slower than clk_core and from another phase, so the FIFO sees a drifting phase.
  logic clk_core = 1'b0;
  logic rx_fclk = 1'b0;
  logic clk_apb = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(RX_PERIOD / 2) rx_fclk = ~rx_fclk;
  end
  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;

  // Ports
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [5:0] afe_data = '0;
  logic [9:0] tx_ref = '0;
  logic tx_valid = 1'b0;
  logic [15:0] ec_ref;
  logic ec_ref_valid;
  logic [11:0] ec_err = '0;
  logic ec_err_valid = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  dalry_eca dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rx_fclk      (rx_fclk),
    .rx_rst_n     (rx_rst_n),
    .afe_data     (afe_data),
    .tx_ref       (tx_ref),
    .tx_valid     (tx_valid),
    .ec_ref       (ec_ref),
    .ec_ref_valid (ec_ref_valid),
    .ec_err       (ec_err),
    .ec_err_valid (ec_err_valid),
    .clk_apb      (clk_apb),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Known, changing data on the transmit and AFE inputs
  always @(posedge clk_core) begin
    tx_ref <= tx_ref + 10'd37;
    tx_valid <= 1'b1;
  end
  always @(posedge rx_fclk or negedge rx_fclk) begin
    afe_data <= afe_data + 6'd5;
  end

  // Monitors
  // Each domain's outputs are checked at every edge of its clock once its reset has been applied and released.
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  int unknowns = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int ready_samples = 0;
  int unknown_count [string];

  // The first three of each output are reported
  task automatic unknown(input string what);
    unknowns++;
    if (!unknown_count.exists(what)) unknown_count[what] = 0;
    unknown_count[what]++;
    if (unknown_count[what] <= 3) begin
      $error("xcheck: %s is unknown at %0.3f ns", what, $realtime);
    end
  endtask

  always @(posedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(ec_ref_valid)) unknown("ec_ref_valid");
    end
  end

  always @(posedge clk_apb) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready)) unknown("apb_pready");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr");
      if (apb_pready === 1'b1) begin
        ready_samples++;
        if ($isunknown(apb_prdata)) unknown("apb_prdata with apb_pready");
      end
    end
  end

  // APB master
  int transfers = 0;
  int errors = 0;
  int stalls = 0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TRANSFER_LIMIT && apb_rst_n);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (!apb_rst_n) return;
    if (apb_pready !== 1'b1) begin
      stalls++;
      $error("xcheck: the transfer to %h did not complete in %0d cycles", address, TRANSFER_LIMIT);
    end
    transfers++;
    if (apb_pslverr === 1'b1) errors++;
  endtask

  task automatic read_all;
    for (int address = 'h000; address <= 'h044; address += 4) begin
      transfer(1'b0, 12'(address), 32'd0);
    end
    transfer(1'b0, 12'hFFC, 32'd0);
  endtask

  task automatic pulse(ref logic reset, input real low);
    reset = 1'b0;
    #(low);
    reset = 1'b1;
  endtask

  // Sequence
  // Settings written here leave the sequencer in IDLE: a start command would load a state register that has no
  // reset and so hide it.
  initial begin
    // Unknown start, no reset yet
    // A simulator that set the registers to zero here would make the check pass for nothing.
    #(10 * CORE_PERIOD);
    if (!$isunknown({ec_ref_valid, apb_pready, apb_pslverr})) begin
      $fatal(1, "xcheck: every control output is known before any reset, so the start state is not unknown");
    end

    // APB reset alone, then idle cycles while the core is still unknown
    pulse(apb_rst_n, 3 * APB_PERIOD + 7.0);
    apb_checked = 1'b1;
    repeat (8) @(posedge clk_apb);

    // Core reset, during which transfers end in an error
    core_rst_n = 1'b0;
    #(2 * APB_PERIOD);
    core_checked = 1'b1;
    transfer(1'b0, 12'h000, 32'd0);
    #(5 * APB_PERIOD);
    core_rst_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // Receive reset
    pulse(rx_rst_n, 5 * CORE_PERIOD);
    repeat (20) @(posedge clk_core);

    // Registers
    read_all();
    transfer(1'b1, 12'h018, 32'h0000_0123);
    transfer(1'b1, 12'h004, 32'h0000_0004);
    transfer(1'b1, 12'h028, 32'h0000_0000);
    read_all();

    // Each reset again, while a transfer is under way
    fork
      transfer(1'b0, 12'h008, 32'd0);
      begin
        repeat (2) @(posedge clk_apb);
        pulse(apb_rst_n, 3 * APB_PERIOD + 3.0);
      end
    join
    repeat (8) @(posedge clk_apb);
    read_all();
    fork
      transfer(1'b0, 12'h028, 32'd0);
      begin
        repeat (2) @(posedge clk_apb);
        pulse(core_rst_n, 5 * APB_PERIOD + 5.0);
      end
    join
    repeat (20) @(posedge clk_core);
    read_all();
    pulse(rx_rst_n, 5 * CORE_PERIOD);
    repeat (40) @(posedge clk_core);
    read_all();

    // All three at once
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(5 * APB_PERIOD + 1.0);
    apb_rst_n = 1'b1;
    #(APB_PERIOD);
    rx_rst_n = 1'b1;
    #(APB_PERIOD);
    core_rst_n = 1'b1;
    repeat (20) @(posedge clk_core);
    read_all();
    repeat (20) @(posedge clk_apb);

    // Verdict
    $display("xcheck: %0d transfers (%0d with an error), %0d core and %0d APB samples, %0d responses checked",
             transfers, errors, core_samples, apb_samples, ready_samples);
    if (transfers < 80 || core_samples < 500 || ready_samples < 80) begin
      $fatal(1, "xcheck: the run checked too little");
    end
    if (stalls != 0) begin
      $fatal(1, "xcheck: %0d transfers did not complete", stalls);
    end
    if (unknowns != 0) begin
      foreach (unknown_count[what]) begin
        $display("xcheck: %s unknown in %0d samples", what, unknown_count[what]);
      end
      $fatal(1, "xcheck: %0d unknown control output samples", unknowns);
    end
    $display("xcheck: no control output unknown after reset");
    $finish;
  end

endmodule
