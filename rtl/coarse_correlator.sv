// Coarse lag sweep over decimated receive data and the three-level transmit history.
// A pass of 34 frames first unloads the previous pass into the peak search while the
// reference window is preloaded, then accumulates 256 decimated samples in LANES lanes
// of consecutive lags. The peak search keeps the lag of the largest magnitude (the
// lowest lag on ties) with its sign, and sums all magnitudes. The sum of at most 1,024
// magnitudes below 2^21 stays below 2^31, so it needs no saturation.
module coarse_correlator #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [4:0]         frame_slot,
  input  logic signed [13:0] x,
  input  logic               x_valid,
  input  logic signed [13:0] u,
  input  logic               u_valid,
  input  logic [12:0]        threshold,
  input  logic [9:0]         lag_first,
  input  logic [6:0]         passes,
  input  logic               sweep_start,
  input  logic               sweep_abort,
  output logic               level_ready,
  output logic               sweep_busy,
  output logic               sweep_done,
  output logic [6:0]         pass_index,
  output logic [9:0]         best_lag,
  output logic               best_neg,
  output logic [20:0]        peak,
  output logic [31:0]        qsum
);

  // Pass timeline in cycles from the frame boundary. A decimated sample reaches
  // the correlator four cycles after its last raw sample, so the 256 samples of
  // frames 2 to 33 arrive from cycle 71 to cycle 3 of the next pass, and the
  // window of the new pass can be preloaded only from cycle 5.
  localparam int PASS_CYCLES = 1088;
  localparam int STREAM_START = 5;
  localparam int UNLOAD_FIRST = 6;
  localparam int PRELOAD_END = 72;
  localparam int PRELOAD_FETCH_END = 64;
  localparam int ACCUMULATE_FROM = 68;
  localparam int PREVIOUS_UNTIL = 4;
  localparam int TAIL_END = UNLOAD_FIRST + LANES + 1;

  // sweep control
  logic        pending;
  logic        in_pass;
  logic        tail;
  logic        previous_valid;
  logic [10:0] pass_cycle;
  logic [10:0] lag_base;
  logic [6:0]  passes_limit;
  logic        last_pass;
  logic        running;
  logic        start_now;
  logic        clear_results;

  assign running = in_pass || tail;
  assign last_pass = (lag_base + 11'(LANES) > 11'd1023) || (passes_limit != 7'd0 && 7'(pass_index + 7'd1) == passes_limit);
  assign start_now = (pending || sweep_start) && !sweep_abort && frame_slot == 5'd31;
  assign clear_results = sweep_start && !sweep_abort;
  assign sweep_busy = pending || running;

  logic [10:0] unload_lag;
  logic        take;
  logic        take_shift;
  logic        accumulate;
  logic        unload;

  // The control registers load in five groups, each behind a gate that opens exactly when it loads. Abort,
  // a start and a start request win over the steps of a running pass, in that order. A running sweep never has
  // a start pending, and a pass and its tail never overlap, so the flags need no hold.
  logic advance;
  logic pass_end;
  logic tail_end;
  logic next_pass;

  assign advance = !sweep_abort && !start_now && !sweep_start;
  assign pass_end = in_pass && pass_cycle == 11'(PASS_CYCLES - 1);
  assign tail_end = tail && pass_cycle == 11'(TAIL_END);
  assign next_pass = advance && pass_end && !last_pass;

  // Clock gates
  // Each is also open during reset, so that a simulation that starts in reset, with no falling edge on it,
  // still loads the reset values.
  logic flags_clk;
  logic cycle_clk;
  logic pass_clk;
  logic limit_clk;
  logic unload_lag_clk;

  clock_gate flags_gate (
    .clk     (clk),
    .enable  (!rst_n || sweep_abort || sweep_start || start_now || pass_end || tail_end),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  clock_gate cycle_gate (
    .clk     (clk),
    .enable  (!rst_n || start_now || (advance && running && !tail_end)),
    .scan_en (scan_en),
    .gclk    (cycle_clk)
  );

  clock_gate pass_gate (
    .clk     (clk),
    .enable  (!rst_n || start_now || next_pass),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  clock_gate limit_gate (
    .clk     (clk),
    .enable  (!rst_n || start_now),
    .scan_en (scan_en),
    .gclk    (limit_clk)
  );

  clock_gate unload_lag_gate (
    .clk     (clk),
    .enable  (!rst_n || (advance && (pass_end || (running && unload && !tail_end)))),
    .scan_en (scan_en),
    .gclk    (unload_lag_clk)
  );

  // pass flags
  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      in_pass <= 1'b0;
      tail <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      pending <= !sweep_abort && !start_now && sweep_start;
      in_pass <= start_now || next_pass;
      tail <= advance && pass_end && last_pass;
      previous_valid <= advance && pass_end;
    end
  end

  // cycle within the pass
  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
    end else if (start_now || pass_end) begin
      pass_cycle <= '0;
    end else begin
      pass_cycle <= pass_cycle + 11'd1;
    end
  end

  // pass number and first lag
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= '0;
      lag_base <= '0;
    end else if (start_now) begin
      pass_index <= '0;
      lag_base <= 11'(lag_first);
    end else begin
      pass_index <= pass_index + 7'd1;
      lag_base <= lag_base + 11'(LANES);
    end
  end

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      passes_limit <= '0;
    end else begin
      passes_limit <= passes;
    end
  end

  // lag of the lane being unloaded
  always_ff @(posedge unload_lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_lag <= '0;
    end else if (pass_end) begin
      unload_lag <= lag_base;
    end else begin
      unload_lag <= unload_lag + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= advance && tail_end;
    end
  end

  // strobes: window shift one cycle after a sample, accumulate one cycle later
  assign take = x_valid && ((in_pass && pass_cycle >= 11'(ACCUMULATE_FROM)) || (previous_valid && pass_cycle < 11'(PREVIOUS_UNTIL)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_shift <= 1'b0;
      accumulate <= 1'b0;
      unload <= 1'b0;
    end else begin
      take_shift <= take;
      accumulate <= take_shift;
      unload <= running && pass_cycle >= 11'(UNLOAD_FIRST - 1) && pass_cycle < 11'(UNLOAD_FIRST - 1 + LANES);
    end
  end

  // reference window and its reader
  logic [11:0] sample_count;
  logic        stream_start;
  logic [11:0] stream_index;
  logic        stream_ok;
  logic [1:0]  stream_value;
  logic        preload_fetch;
  logic [5:0]  preload_count;
  logic        preload_shift;
  logic        window_shift;

  assign stream_start = in_pass && pass_cycle == 11'(STREAM_START);
  // the first sample of the pass is 16 ahead of the count at STREAM_START
  assign stream_index = sample_count + 12'd16 - 12'(lag_base) - 12'(LANES - 1);
  assign preload_fetch = in_pass && pass_cycle < 11'(PRELOAD_FETCH_END);
  assign preload_shift = in_pass && pass_cycle > 11'(STREAM_START) && pass_cycle < 11'(PRELOAD_END)
                         && preload_count != 6'(LANES - 1) && stream_ok;
  assign window_shift = take_shift || preload_shift;

  logic preload_clk;

  clock_gate preload_gate (
    .clk     (clk),
    .enable  (!rst_n || stream_start || preload_shift),
    .scan_en (scan_en),
    .gclk    (preload_clk)
  );

  always_ff @(posedge preload_clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_count <= '0;
    end else if (stream_start) begin
      preload_count <= '0;
    end else begin
      preload_count <= preload_count + 6'd1;
    end
  end

  level_history #(
    .LANES (LANES)
  ) history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_slot   (frame_slot),
    .u            (u),
    .u_valid      (u_valid),
    .threshold    (threshold),
    .lag_first    (lag_first),
    .level_ready  (level_ready),
    .sample_count (sample_count),
    .stream_start (stream_start),
    .stream_index (stream_index),
    .stream_shift (window_shift),
    .preload      (preload_fetch),
    .stream_ok    (stream_ok),
    .stream_value (stream_value)
  );

  logic       window_clk;
  logic [1:0] window [LANES];

  clock_gate window_gate (
    .clk     (clk),
    .enable  (window_shift),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        window[lane] <= '0;
      end
    end else begin
      window[0] <= stream_value;
      for (int lane = 1; lane < LANES; lane++) begin
        window[lane] <= window[lane-1];
      end
    end
  end

  // lanes
  logic signed [13:0] x_positive;
  logic signed [13:0] x_negative;
  logic signed [21:0] lane_sum [LANES+1];

  // The lanes read the sample only in the cycle after take_shift, so it is loaded only then.
  logic input_clk;

  clock_gate input_gate (
    .clk     (clk),
    .enable  (!rst_n || take_shift),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_positive <= '0;
      x_negative <= '0;
    end else begin
      x_positive <= x;
      x_negative <= -x;
    end
  end

  assign lane_sum[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    correlator_lane lane_unit (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .accumulate (accumulate),
      .unload     (unload),
      .level      (window[lane]),
      .x_positive (x_positive),
      .x_negative (x_negative),
      .chain_in   (lane_sum[lane+1]),
      .sum        (lane_sum[lane])
    );
  end

  // peak search: capture, magnitude, compare and sum
  // Each stage's data is loaded only with its valid bit, since nothing reads it otherwise.
  logic signed [21:0] unload_value;
  logic [9:0]         unload_value_lag;
  logic               unload_valid;
  logic               unload_take;
  logic [20:0]        magnitude;
  logic               magnitude_neg;
  logic [9:0]         magnitude_lag;
  logic               magnitude_valid;
  logic               first;
  logic [31:0]        magnitude_sum;
  logic               search;
  logic               better;

  assign qsum = magnitude_sum;
  assign unload_take = unload && !unload_lag[10];
  assign search = magnitude_valid && previous_valid;
  assign better = search && (first || magnitude > peak);

  logic capture_clk;
  logic magnitude_clk;
  logic sum_clk;
  logic best_clk;

  clock_gate capture_gate (
    .clk     (clk),
    .enable  (!rst_n || unload_take),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  clock_gate magnitude_gate (
    .clk     (clk),
    .enable  (!rst_n || unload_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  clock_gate sum_gate (
    .clk     (clk),
    .enable  (!rst_n || clear_results || search),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate best_gate (
    .clk     (clk),
    .enable  (!rst_n || clear_results || better),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      unload_valid <= unload_take;
      magnitude_valid <= unload_valid;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_value <= '0;
      unload_value_lag <= '0;
    end else begin
      unload_value <= lane_sum[0];
      unload_value_lag <= unload_lag[9:0];
    end
  end

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      magnitude_neg <= 1'b0;
      magnitude_lag <= '0;
    end else begin
      magnitude <= 21'(unload_value[21] ? -unload_value : unload_value);
      magnitude_neg <= unload_value[21];
      magnitude_lag <= unload_value_lag;
    end
  end

  // first and sum load on every lag searched, the best only when it changes
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      magnitude_sum <= '0;
    end else if (clear_results) begin
      first <= 1'b1;
      magnitude_sum <= '0;
    end else begin
      first <= 1'b0;
      magnitude_sum <= magnitude_sum + 32'(magnitude);
    end
  end

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      best_lag <= '0;
      best_neg <= 1'b0;
    end else if (clear_results) begin
      peak <= '0;
      best_lag <= '0;
      best_neg <= 1'b0;
    end else begin
      peak <= magnitude;
      best_lag <= magnitude_lag;
      best_neg <= magnitude_neg;
    end
  end

endmodule
