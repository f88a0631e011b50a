// Unit testbench of the delay register when a software DELAY write and the sequencer's ALIGN load meet
`timescale 1ns/1ps

module align_write_tb;

  localparam real PERIOD = 8.695;
  localparam logic [31:0] D_MIN = 32'h0040_0000;
  localparam logic [31:0] D_MAX = 32'hFFBF_FFFF;
  localparam logic [2:0] TRACK = 3'd4;
  localparam int REPORTED = 5;
  localparam int TRACK_EDGES = 24;

  // Orders of the two writers
  localparam int SAME_EDGE = 0;
  localparam int WRITE_FIRST = 1;
  localparam int ALIGN_FIRST = 2;
  localparam string ORDER_NAMES [3] = '{"same edge", "write one edge before ALIGN", "write one edge after ALIGN"};

  int trials = 100;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Sequencer and tracker, wired as in the block
  logic               rst_n = 1'b0;
  logic               start_command = 1'b0;
  logic [12:0]        offset = '0;
  logic               sweep_done = 1'b0;
  logic [9:0]         best_lag = '0;
  logic               best_negative = 1'b0;
  logic [20:0]        peak = '0;
  logic [31:0]        qsum = '0;
  logic [11:0]        ec_err = '0;
  logic               ec_err_valid = 1'b0;
  logic signed [16:0] slope = '0;
  logic               slope_valid = 1'b0;
  logic [4:0]         kp = 5'd12;
  logic [4:0]         ki = 5'd20;
  logic               sw_write = 1'b0;
  logic [31:0]        sw_value = '0;

  logic [4:0]         frame_slot;
  logic               sweep_start;
  logic               sweep_abort;
  logic               track;
  logic               align_load;
  logic [11:0]        align_int;
  logic               align_negative;
  logic [2:0]         state;
  logic [3:0]         tries;
  logic [9:0]         result_lag;
  logic               result_negative;
  logic [20:0]        result_peak;
  logic [31:0]        result_qsum;
  logic               lag_range_event;
  logic               no_peak_event;
  logic               reacq_limit_event;
  logic [31:0]        delay;
  logic [31:0]        integ;
  logic               clamp_hit;
  logic               sw_clamped;
  logic               pol_neg;

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .frame_slot        (frame_slot),
    .start_command     (start_command),
    .abort_command     (1'b0),
    .auto_reacq        (1'b0),
    .reacq_limit       (4'd15),
    .qual              (12'd0),
    .offset            (offset),
    .hist_full         (1'b1),
    .level_ready       (1'b1),
    .slip              (1'b0),
    .sweep_start       (sweep_start),
    .sweep_abort       (sweep_abort),
    .sweep_done        (sweep_done),
    .best_lag          (best_lag),
    .best_negative     (best_negative),
    .peak              (peak),
    .qsum              (qsum),
    .clamp_hit         (clamp_hit),
    .track             (track),
    .align_load        (align_load),
    .align_int         (align_int),
    .align_negative    (align_negative),
    .state             (state),
    .tries             (tries),
    .result_lag        (result_lag),
    .result_negative   (result_negative),
    .result_peak       (result_peak),
    .result_qsum       (result_qsum),
    .lag_range_event   (lag_range_event),
    .no_peak_event     (no_peak_event),
    .reacq_limit_event (reacq_limit_event)
  );

  drift_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ec_err       (ec_err),
    .ec_err_valid (ec_err_valid),
    .slope        (slope),
    .slope_valid  (slope_valid),
    .track        (track),
    .hold         (1'b0),
    .pol_ovr      (1'b0),
    .pol          (1'b0),
    .kp           (kp),
    .ki           (ki),
    .lat          (5'd0),
    .align_load   (align_load),
    .align_int    (align_int),
    .align_neg    (align_negative),
    .sw_write     (sw_write),
    .sw_value     (sw_value),
    .delay        (delay),
    .integ        (integ),
    .clamp_hit    (clamp_hit),
    .sw_clamped   (sw_clamped),
    .pol_neg      (pol_neg)
  );

  function automatic longint clamp_delay(longint value);
    if (value < longint'(D_MIN)) return longint'(D_MIN);
    if (value > longint'(D_MAX)) return longint'(D_MAX);
    return value;
  endfunction

  // phi >>> shift rounded to nearest, halves up
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value);
    if (value > (longint'(1) <<< 47) - 1) return (longint'(1) <<< 47) - 1;
    if (value < -(longint'(1) <<< 47)) return -(longint'(1) <<< 47);
    return value;
  endfunction

  // Reference model of the delay register, the integrator and the latched polarity
  // ALIGN comes from the bench's own schedule, not from the sequencer: the sweep ends at the edge the bench chose,
  // and ALIGN loads at the next one with the delay 4 * LAG + OFFSET. LAT is 0, so the error sampled at edge u
  // meets the slope input at edge u + 1 and updates at edge u + 2.
  bit     align_next = 1'b0;
  longint align_value = 0;
  bit     align_negative_next = 1'b0;
  bit     model_track = 1'b0;
  longint model_delay = longint'(D_MIN);
  longint model_integ = 0;
  bit     model_negative = 1'b0;
  bit     model_clamp_hit = 1'b0;
  bit     model_sw_clamped = 1'b0;
  longint model_error = 0;
  bit     model_error_valid = 1'b0;
  longint model_product = 0;
  bit     model_product_valid = 1'b0;
  int     updates = 0;
  int     updates_lost = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit update;
      longint phi;
      longint sum;
      update = model_product_valid && model_track;
      phi = model_negative ? model_product : -model_product;
      model_clamp_hit = 1'b0;
      model_sw_clamped = 1'b0;
      if (sw_write) begin
        model_delay = clamp_delay(longint'(sw_value));
        model_sw_clamped = model_delay != longint'(sw_value);
        if (update) updates_lost++;
      end else if (align_next) begin
        model_delay = clamp_delay(align_value);
      end else if (update) begin
        sum = model_delay + round_shift(phi, kp) + round_shift(model_integ, 16);
        model_delay = clamp_delay(sum);
        model_clamp_hit = model_delay != sum;
        updates++;
      end
      if (align_next) begin
        model_integ = 0;
        model_negative = align_negative_next;
      end else if (update && !sw_write) begin
        model_integ = saturate(model_integ + round_shift(phi <<< 16, ki));
      end
      if (start_command) model_track = 1'b0;
      if (align_next) model_track = 1'b1;

      model_product_valid = model_error_valid && slope_valid;
      if (model_product_valid) model_product = model_error * longint'(slope);
      model_error = longint'($signed(ec_err));
      model_error_valid = ec_err_valid;
    end
  end

  // Output checks after each edge
  int misses [string];
  int checked = 0;

  task automatic miss(input string kind, input string text);
    if (!misses.exists(kind)) misses[kind] = 0;
    misses[kind]++;
    if (misses[kind] <= REPORTED) $error("tracker align write: %s: %s", kind, text);
  endtask

  // A wrong delay or integrator is counted once, and the model goes on from the unit's value.
  string trial_name = "reset";

  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if (delay !== 32'(model_delay)) begin
        miss("delay", $sformatf("%s: delay %h, expected %h", trial_name, delay, 32'(model_delay)));
        if (!$isunknown(delay)) model_delay = longint'(delay);
      end
      if (integ !== 32'(model_integ >>> 16) || u_tracker.integrator !== 48'(model_integ)) begin
        miss("integrator", $sformatf("%s: integrator %h (INTEG %h), expected %h", trial_name,
          u_tracker.integrator, integ, 48'(model_integ)));
        if (!$isunknown(u_tracker.integrator)) model_integ = longint'($signed(u_tracker.integrator));
      end
      if (pol_neg !== model_negative) begin
        miss("polarity", $sformatf("%s: pol_neg %b, expected %b", trial_name, pol_neg, model_negative));
      end
      if (sw_clamped !== model_sw_clamped) begin
        miss("software clamp", $sformatf("%s: sw_clamped %b, expected %b", trial_name, sw_clamped,
          model_sw_clamped));
      end
      if (clamp_hit !== model_clamp_hit) begin
        miss("clamp", $sformatf("%s: clamp_hit %b, expected %b", trial_name, clamp_hit, model_clamp_hit));
      end
      if (model_track && state !== TRACK) begin
        miss("state", $sformatf("%s: state %0d, expected TRACK", trial_name, state));
      end
    end
  end

  // Stimulus, driven at the falling edge for the next rising one
  function automatic logic [31:0] write_value();
    logic [31:0] edges [6] = '{32'd0, D_MIN - 32'd1, D_MIN, D_MAX, D_MAX + 32'd1, 32'hFFFF_FFFF};
    case ($urandom_range(4))
      0: return edges[$urandom_range(5)];
      1: return 32'($urandom_range(D_MIN - 1));
      2: return D_MAX + 32'd1 + 32'($urandom_range(32'hFFFF_FFFF - D_MAX - 1));
      default: return D_MIN + 32'($urandom_range(D_MAX - D_MIN));
    endcase
  endfunction

  task automatic next_edge;
    @(negedge clk);
    start_command <= 1'b0;
    sweep_done <= 1'b0;
    sw_write <= 1'b0;
    align_next = 1'b0;
  endtask

  int order_trials [3];
  int order_clamped [3];
  int order_lost_updates [3];

  task automatic trial(input int order, input int number);
    int sum;
    int lag;
    int lost;
    logic [31:0] value;

    // A new acquisition: START, FILL for one edge, then a few edges of sweep
    trial_name = $sformatf("%s, trial %0d", ORDER_NAMES[order], number);
    next_edge();
    start_command <= 1'b1;
    repeat ($urandom_range(5, 2)) next_edge();

    // Loop settings and a steady error and slope for the tracking that follows
    kp <= 5'($urandom_range(16, 8));
    ki <= 5'($urandom_range(24, 16));
    ec_err <= 12'(int'($urandom_range(4095)) - 2048);
    slope <= 17'(int'($urandom_range(131071)) - 65536);

    // A winning lag whose delay 4 * LAG + OFFSET lies in the searchable range
    do begin
      lag = $urandom_range(1023);
      offset <= 13'(int'($urandom_range(400)) - 200);
      @(negedge clk);
      sum = 4 * lag + int'($signed(offset));
    end while (sum < 20 || sum > 4075);

    // The sweep ends here; ALIGN loads at the next edge
    value = write_value();
    sweep_done <= 1'b1;
    best_lag <= 10'(lag);
    best_negative <= $urandom_range(1);
    peak <= 21'($urandom_range(21'h1F_FFFF, 1));
    qsum <= $urandom;
    if (order == WRITE_FIRST) begin
      sw_write <= 1'b1;
      sw_value <= value;
    end
    next_edge();
    if (align_load !== 1'b1) miss("align", $sformatf("%s: no ALIGN load in the edge after the sweep", trial_name));
    align_next = 1'b1;
    align_value = longint'(sum) <<< 20;
    align_negative_next = best_negative;
    if (order == SAME_EDGE) begin
      sw_write <= 1'b1;
      sw_value <= value;
    end
    lost = updates_lost;
    next_edge();
    if (order == ALIGN_FIRST) begin
      sw_write <= 1'b1;
      sw_value <= value;
    end

    // Tracking from whichever delay won
    repeat (TRACK_EDGES) next_edge();
    if (state !== TRACK) miss("state", $sformatf("%s: state %0d after tracking", trial_name, state));
    order_trials[order]++;
    if (value < D_MIN || value > D_MAX) order_clamped[order]++;
    order_lost_updates[order] += updates_lost - lost;
  endtask

  initial begin
    void'($value$plusargs("trials=%d", trials));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ec_err_valid <= 1'b1;
    slope_valid <= 1'b1;

    for (int number = 0; number < trials; number++) begin
      for (int order = 0; order < 3; order++) trial(order, number);
    end
    repeat (4) next_edge();

    // Summary
    begin
      int total;
      bit covered;
      string kinds;
      string verdict;
      total = 0;
      kinds = "";
      foreach (misses[kind]) begin
        total += misses[kind];
        kinds = {kinds, $sformatf("%s%s %0d", kinds == "" ? "" : ", ", kind, misses[kind])};
      end
      if (kinds == "") kinds = "none";
      covered = updates > 1000 && order_lost_updates[ALIGN_FIRST] > 0;
      for (int order = 0; order < 3; order++) begin
        if (order_trials[order] == 0 || order_clamped[order] == 0) covered = 1'b0;
      end
      verdict = total == 0 && covered ? "PASS" : "FAIL";
      $display("%s", {
        $sformatf("tracker align write: %s, %0d edges checked, ", verdict, checked),
        $sformatf("%0d trials at the same edge, %0d with the write one edge before ALIGN, %0d one edge after ",
          order_trials[SAME_EDGE], order_trials[WRITE_FIRST], order_trials[ALIGN_FIRST]),
        $sformatf("(clamped writes %0d, %0d, %0d; updates lost to the write after ALIGN %0d), ",
          order_clamped[SAME_EDGE], order_clamped[WRITE_FIRST], order_clamped[ALIGN_FIRST],
          order_lost_updates[ALIGN_FIRST]),
        $sformatf("%0d tracker updates after them; misses: %s", updates, kinds)});
      if (!covered) $error("tracker align write: the run did not reach every case it is meant to cover");
      if (total != 0) $fatal(1, "tracker align write: %0d misses", total);
      $finish;
    end
  end

endmodule
