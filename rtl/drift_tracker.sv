// Drift tracker: a proportional-integral loop that steers the delay register from the canceller's residual error.
// The error is paired with the slope of the reference sample it was computed from, through a delay line of LAT
// stages, and their product, negated for a positive echo, drives the integrator and the delay register. Every
// writer of the delay register (the loop, ALIGN and software) passes one clamp to [D_MIN, D_MAX].
module drift_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        ec_err,
  input  logic               ec_err_valid,
  input  logic signed [16:0] slope,
  input  logic               slope_valid,
  input  logic               track,
  input  logic               hold,
  input  logic               pol_ovr,
  input  logic               pol,
  input  logic [4:0]         kp,
  input  logic [4:0]         ki,
  input  logic [4:0]         lat,
  input  logic               align_load,
  input  logic [11:0]        align_int,
  input  logic               align_neg,
  input  logic               sw_write,
  input  logic [31:0]        sw_value,
  output logic [31:0]        delay,
  output logic [31:0]        integ,
  output logic               clamp_hit,
  output logic               sw_clamped,
  output logic               pol_neg
);

  localparam logic [31:0] D_MIN = 32'h0040_0000;
  localparam logic [31:0] D_MAX = 32'hFFBF_FFFF;
  localparam int LINE_STAGES = 31;

  // Error input register
  logic signed [11:0] error;
  logic               error_valid;

  always_ff @(posedge clk) begin
    error <= ec_err;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= ec_err_valid;
    end
  end

  // Slope delay line
  // A slope enters at stage LAT and moves down one stage per edge, so stage 1 always holds the slope that was
  // registered LAT edges ago and no wide output mux is needed in front of the multiplier.
  logic signed [16:0] line_slope [1:LINE_STAGES];
  logic [LINE_STAGES:1] line_valid;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < LINE_STAGES; stage++) begin
      line_slope[stage] <= lat == 5'(stage) ? slope : line_slope[stage + 1];
    end
    line_slope[LINE_STAGES] <= slope;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LINE_STAGES; stage++) begin
        line_valid[stage] <= 1'b0;
      end
    end else begin
      for (int stage = 1; stage < LINE_STAGES; stage++) begin
        line_valid[stage] <= lat == 5'(stage) ? slope_valid : line_valid[stage + 1];
      end
      line_valid[LINE_STAGES] <= slope_valid;
    end
  end

  logic signed [16:0] paired_slope;
  logic               paired_valid;

  assign paired_slope = lat == 5'd0 ? slope : line_slope[1];
  assign paired_valid = lat == 5'd0 ? slope_valid : line_valid[1];

  // Product
  logic signed [28:0] product;
  logic               product_valid;

  always_ff @(posedge clk) begin
    product <= error * paired_slope;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid && paired_valid;
    end
  end

  // Polarity
  logic latched_neg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_neg <= 1'b0;
    end else if (align_load) begin
      latched_neg <= align_neg;
    end
  end

  assign pol_neg = pol_ovr ? pol : latched_neg;

  // Scaled loop terms
  // phi is P for an inverted echo and -P otherwise. The negation is folded into the adders: (-P) >>> k equals
  // ~(P >>> k) plus one exactly when the k bits shifted out of P are all zero, and that bit goes in as a carry.
  logic signed [31:0] product_wide;
  logic signed [31:0] proportional;
  logic signed [31:0] integral;
  logic               proportional_carry;
  logic               integral_carry;

  assign product_wide = 32'(product);
  assign proportional = pol_neg ? product_wide >>> kp : ~(product_wide >>> kp);
  assign integral = pol_neg ? product_wide >>> ki : ~(product_wide >>> ki);
  assign proportional_carry = !pol_neg && (product_wide & ~(32'hFFFF_FFFF << kp)) == 32'd0;
  assign integral_carry = !pol_neg && (product_wide & ~(32'hFFFF_FFFF << ki)) == 32'd0;

  // Delay sum, carry-save
  logic signed [33:0] delay_operand;
  logic signed [33:0] proportional_operand;
  logic signed [33:0] integ_operand;
  logic [33:0]        save_sum;
  logic [33:0]        save_carry;
  logic signed [33:0] delay_sum;

  assign delay_operand = {2'b00, delay};
  assign proportional_operand = 34'(proportional);
  assign integ_operand = 34'(signed'(integ));
  assign save_sum = delay_operand ^ proportional_operand ^ integ_operand;
  assign save_carry = {(delay_operand[32:0] & proportional_operand[32:0])
                     | (delay_operand[32:0] & integ_operand[32:0])
                     | (proportional_operand[32:0] & integ_operand[32:0]), proportional_carry};
  assign delay_sum = save_sum + save_carry;

  // Integrator sum, saturated
  logic signed [32:0] integ_sum;
  logic [31:0]        integ_next;

  assign integ_sum = 33'(signed'(integ)) + 33'(integral) + 33'(integral_carry);

  always_comb begin
    if (integ_sum[32] != integ_sum[31]) begin
      integ_next = integ_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      integ_next = integ_sum[31:0];
    end
  end

  // Delay register input and clamp
  logic               update;
  logic signed [33:0] candidate;
  logic               below;
  logic               above;
  logic [31:0]        delay_next;

  assign update = product_valid && track && !hold;

  always_comb begin
    if (sw_write) begin
      candidate = {2'b00, sw_value};
    end else if (align_load) begin
      candidate = {2'b00, align_int, 20'd0};
    end else begin
      candidate = delay_sum;
    end
  end

  // D_MIN and D_MAX + 1 are multiples of 2^22, so the bounds are compared on the upper bits alone.
  assign below = candidate[33] || candidate[32:22] == 11'd0;
  assign above = !candidate[33] && (candidate[32] || candidate[31:22] == 10'h3FF);

  always_comb begin
    if (below) begin
      delay_next = D_MIN;
    end else if (above) begin
      delay_next = D_MAX;
    end else begin
      delay_next = candidate[31:0];
    end
  end

  // Delay register and integrator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= D_MIN;
      integ <= 32'd0;
      clamp_hit <= 1'b0;
      sw_clamped <= 1'b0;
    end else begin
      if (sw_write || align_load || update) begin
        delay <= delay_next;
      end
      if (align_load) begin
        integ <= 32'd0;
      end else if (update && !sw_write) begin
        integ <= integ_next;
      end
      clamp_hit <= update && !sw_write && !align_load && (below || above);
      sw_clamped <= sw_write && (below || above);
    end
  end

endmodule
