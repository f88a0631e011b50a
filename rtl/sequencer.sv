// Acquisition sequencer and the frame timebase.
// After START it waits in FILL for both histories, runs the coarse sweep, and in ALIGN qualifies the peak
// (PEAK * QUAL >= QSUM, by shift and add over up to 12 cycles) and checks its lag before it loads the delay
// register and enters TRACK. Rejected peaks and re-acquisitions after a clamp count as tries, and the try limit
// ends the acquisition in IDLE.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [4:0]  frame_slot,

  // commands and settings
  input  logic        start_command,
  input  logic        abort_command,
  input  logic        auto_reacq,
  input  logic [3:0]  reacq_limit,
  input  logic [11:0] qual,
  input  logic [12:0] offset,

  // histories and receive path
  input  logic        hist_full,
  input  logic        level_ready,
  input  logic        slip,

  // correlator
  output logic        sweep_start,
  output logic        sweep_abort,
  input  logic        sweep_done,
  input  logic [9:0]  best_lag,
  input  logic        best_negative,
  input  logic [20:0] peak,
  input  logic [31:0] qsum,

  // tracker
  input  logic        clamp_hit,
  output logic        track,
  output logic        align_load,
  output logic [11:0] align_int,
  output logic        align_negative,

  // status
  output logic [2:0]  state,
  output logic [3:0]  tries,
  output logic [9:0]  result_lag,
  output logic        result_negative,
  output logic [20:0] result_peak,
  output logic [31:0] result_qsum,
  output logic        lag_range_event,
  output logic        no_peak_event,
  output logic        reacq_limit_event
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    FILL = 3'd1,
    SWEEP = 3'd2,
    ALIGN = 3'd3,
    TRACK = 3'd4
  } state_t;

  state_t current;
  logic command;
  logic filled;
  logic sweep_end;
  logic multiplying;
  logic decide;
  logic qualified;
  logic in_range;
  logic reacquire;
  logic try_failed;
  logic [4:0] tries_next;
  logic limit_reached;
  logic signed [13:0] align_sum;
  logic [32:0] multiplicand;
  logic [11:0] multiplier;
  logic [32:0] product;

  // Frame timebase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= '0;
    end else begin
      frame_slot <= frame_slot + 5'd1;
    end
  end

  // Conditions
  assign command = start_command || abort_command;
  assign filled = current == FILL && hist_full && level_ready;
  assign sweep_end = current == SWEEP && sweep_done && !slip;
  assign multiplying = current == ALIGN && multiplier != '0;
  assign decide = current == ALIGN && multiplier == '0 && !command;
  assign reacquire = current == TRACK && clamp_hit && auto_reacq && !command;

  // Clock gates
  // Each is also open during reset, so that a simulation that starts in reset, with no falling edge on it,
  // still loads the reset values.
  logic state_clk;
  logic result_clk;
  logic product_clk;

  clock_gate u_state_gate (
    .clk(clk),
    .enable(!rst_n || command || filled || sweep_end || decide || reacquire),
    .scan_en(scan_en),
    .gclk(state_clk)
  );

  clock_gate u_result_gate (
    .clk(clk),
    .enable(!rst_n || sweep_end),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  clock_gate u_product_gate (
    .clk(clk),
    .enable(!rst_n || sweep_end || multiplying),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  // Qualification
  assign qualified = result_peak != '0 && (qual == '0 || product >= {1'b0, result_qsum});

  // Lag check
  // S = sat13(4 * LAG + OFFSET) only saturates at 0, which is outside the searchable range, so the check and the
  // load use the plain sum.
  assign align_sum = $signed({2'b00, result_lag, 2'b00}) + $signed({offset[12], offset});
  assign in_range = align_sum >= 14'sd20 && align_sum <= 14'sd4075;

  // Tries
  assign try_failed = (decide && !qualified) || reacquire;
  assign tries_next = {1'b0, tries} + 5'd1;
  assign limit_reached = tries_next >= {1'b0, reacq_limit};

  // Outputs
  assign state = current;
  assign track = current == TRACK;
  assign align_load = decide && qualified && in_range;
  assign align_int = align_sum[11:0];
  assign align_negative = result_negative;
  assign no_peak_event = decide && !qualified;
  assign lag_range_event = decide && qualified && !in_range;
  assign reacq_limit_event = try_failed && limit_reached;
  assign sweep_abort = command;
  assign sweep_start = filled
                    || (current == SWEEP && slip && !command)
                    || (no_peak_event && !limit_reached);

  // State and try count
  // The gate opens for a command and for each condition that leaves a state. IDLE and the unused codes still
  // hold, although the gate never opens there without a command. An unknown enable clocks the register in
  // four-state simulation, and the hold then keeps an unknown state unknown instead of settling it.
  // The count adds try_failed, which a command keeps low, so ABORT keeps the count.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= IDLE;
      tries <= '0;
    end else begin
      tries <= (start_command && !abort_command) ? '0 : tries + 4'(try_failed);
      if (abort_command) begin
        current <= IDLE;
      end else if (start_command) begin
        current <= FILL;
      end else begin
        case (current)
          FILL: current <= SWEEP;
          SWEEP: current <= ALIGN;
          ALIGN: begin
            if (align_load) begin
              current <= TRACK;
            end else if (lag_range_event || reacq_limit_event) begin
              current <= IDLE;
            end else begin
              current <= SWEEP;
            end
          end
          TRACK: begin
            if (reacq_limit_event) begin
              current <= IDLE;
            end else begin
              current <= FILL;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Sweep result
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_lag <= '0;
      result_negative <= 1'b0;
      result_peak <= '0;
      result_qsum <= '0;
    end else begin
      result_lag <= best_lag;
      result_negative <= best_negative;
      result_peak <= peak;
      result_qsum <= qsum;
    end
  end

  // Qualification product, one shift and add per cycle in ALIGN
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      product <= '0;
    end else if (sweep_end) begin
      multiplicand <= {12'b0, peak};
      multiplier <= qual;
      product <= '0;
    end else begin
      product <= product + (multiplier[0] ? multiplicand : '0);
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

endmodule
