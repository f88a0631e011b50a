// Drift tracker: a proportional-integral loop that steers the delay register from the canceller's residual error.
// The error is paired with the slope of the reference sample it was computed from, kept LAT edges in a circular
// buffer, and their product, negated for a positive echo, drives the integrator and the delay register. Every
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
  localparam int SLOTS = 32;

  // Error input register
  // The error and the product load only when valid, because nothing reads them otherwise.
  logic               error_clk;
  logic signed [11:0] error;
  logic               error_valid;

  clock_gate error_gate (
    .clk     (clk),
    .enable  (ec_err_valid),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= ec_err;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= ec_err_valid;
    end
  end

  // Slope buffer
  // Slot s holds the slope for the product of an edge whose count is s modulo 32. A slope is written into the
  // slot LAT edges ahead and into the slot 31 edges ahead, and a later write to a slot wins, so pairing follows
  // a 31-stage line that slopes enter at stage LAT. After LAT changes from L to L', the first min(L, L') products
  // keep the old pairing. A raised LAT then gives L' - L products the slope of 31 edges earlier, and a lowered
  // one leaves L - L' slopes unpaired.
  logic [4:0]         slot;
  logic [4:0]         slot_ahead;
  logic [4:0]         slot_default;
  logic [4:0]         slot_paired;
  logic               paired_write;
  logic [SLOTS-1:0]   slot_clk;
  logic signed [16:0] slot_slope [SLOTS];
  logic [SLOTS-1:0]   slot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  assign slot_ahead = slot + 5'd1;
  assign slot_default = slot + 5'd31;
  assign slot_paired = slot + lat;
  assign paired_write = lat >= 5'd2;

  // A slot is left alone when both the slope and its old contents are invalid. The slot, delay and integrator
  // gates are also open during reset, so that a simulation that starts in reset, with no falling edge on it, still
  // loads the reset values.
  for (genvar entry = 0; entry < SLOTS; entry++) begin : gen_slot
    logic               write;
    logic signed [16:0] stored_slope;
    logic               stored_valid;

    assign write = !rst_n || ((slot_default == 5'(entry) || (paired_write && slot_paired == 5'(entry)))
                && (slope_valid || stored_valid));

    clock_gate gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (slot_clk[entry])
    );

    always_ff @(posedge slot_clk[entry]) begin
      stored_slope <= slope;
    end

    always_ff @(posedge slot_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= slope_valid;
      end
    end

    assign slot_slope[entry] = stored_slope;
    assign slot_valid[entry] = stored_valid;
  end

  // Read register
  // It takes the slot of the next edge, or for LAT 1 the slope now at the input, so that the multiplier starts
  // from a register. LAT 0 bypasses it.
  logic               read_clk;
  logic signed [16:0] read_slope_next;
  logic               read_valid_next;
  logic signed [16:0] read_slope;
  logic               read_valid;

  assign read_slope_next = lat == 5'd1 ? slope : slot_slope[slot_ahead];
  assign read_valid_next = lat == 5'd1 ? slope_valid : slot_valid[slot_ahead];

  clock_gate read_gate (
    .clk     (clk),
    .enable  (read_valid_next),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slope <= read_slope_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
    end
  end

  logic signed [16:0] paired_slope;
  logic               paired_valid;

  assign paired_slope = lat == 5'd0 ? slope : read_slope;
  assign paired_valid = lat == 5'd0 ? slope_valid : read_valid;

  // Product
  logic               product_clk;
  logic signed [28:0] product;
  logic               product_valid;

  clock_gate product_gate (
    .clk     (clk),
    .enable  (error_valid && paired_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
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
  // Both terms are phi >>> k rounded to nearest, halves up, so that a phi of zero mean moves neither register.
  // phi is P for an inverted echo and -P otherwise, and the negation and the rounding are folded into the adders
  // as one carry: for phi = P it is the last bit shifted out, and for phi = -P, taken as ~(P >>> k), it is one
  // unless the bits shifted out of P exceed half of the last bit kept. The integral term is taken from
  // phi * 2^16, since the integrator keeps 16 bits below the delay's last bit.
  logic signed [31:0] product_wide;
  logic signed [47:0] product_fraction;
  logic signed [31:0] proportional;
  logic signed [47:0] integral;
  logic [31:0]        proportional_half;
  logic [47:0]        integral_half;
  logic               proportional_round;
  logic               integral_round;
  logic               proportional_exact;
  logic               integral_exact;
  logic               proportional_carry;
  logic               integral_carry;

  assign product_wide = 32'(product);
  assign product_fraction = {product_wide, 16'd0};
  assign proportional = pol_neg ? product_wide >>> kp : ~(product_wide >>> kp);
  assign integral = pol_neg ? product_fraction >>> ki : ~(product_fraction >>> ki);
  assign proportional_half = kp == 5'd0 ? 32'd0 : 32'd1 << (kp - 5'd1);
  assign integral_half = ki == 5'd0 ? 48'd0 : 48'd1 << (ki - 5'd1);
  assign proportional_round = (product_wide & proportional_half) != 32'd0;
  assign integral_round = (product_fraction & integral_half) != 48'd0;
  assign proportional_exact = (product_wide & (proportional_half - 32'd1)) == 32'd0;
  assign integral_exact = (product_fraction & (integral_half - 48'd1)) == 48'd0;
  assign proportional_carry = pol_neg ? proportional_round : !proportional_round || proportional_exact;
  assign integral_carry = pol_neg ? integral_round : !integral_round || integral_exact;

  // Delay sum, carry-save
  // The integrator enters rounded to the delay's last bit, its upper 32 bits plus its bit 15. That bit is the
  // final adder's carry in, through an extra low bit on both operands.
  logic [47:0]        integrator;
  logic signed [33:0] delay_operand;
  logic signed [33:0] proportional_operand;
  logic signed [33:0] integ_operand;
  logic [33:0]        save_sum;
  logic [33:0]        save_carry;
  logic [34:0]        delay_sum_carried;
  logic signed [33:0] delay_sum;

  assign delay_operand = {2'b00, delay};
  assign proportional_operand = 34'(proportional);
  assign integ_operand = 34'(signed'(integrator[47:16]));
  assign save_sum = delay_operand ^ proportional_operand ^ integ_operand;
  assign save_carry = {(delay_operand[32:0] & proportional_operand[32:0])
                     | (delay_operand[32:0] & integ_operand[32:0])
                     | (proportional_operand[32:0] & integ_operand[32:0]), proportional_carry};
  assign delay_sum_carried = {save_sum, 1'b1} + {save_carry, integrator[15]};
  assign delay_sum = delay_sum_carried[34:1];

  // Integrator sum, saturated
  logic [49:0]        integ_sum_carried;
  logic signed [48:0] integ_sum;
  logic [47:0]        integ_next;

  assign integ_sum_carried = {49'(signed'(integrator)), 1'b1} + {49'(integral), integral_carry};
  assign integ_sum = integ_sum_carried[49:1];

  always_comb begin
    if (integ_sum[48] != integ_sum[47]) begin
      integ_next = integ_sum[48] ? 48'h8000_0000_0000 : 48'h7FFF_FFFF_FFFF;
    end else begin
      integ_next = integ_sum[47:0];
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
  logic delay_clk;
  logic integ_clk;

  clock_gate delay_gate (
    .clk     (clk),
    .enable  (!rst_n || sw_write || align_load || update),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  clock_gate integ_gate (
    .clk     (clk),
    .enable  (!rst_n || align_load || (update && !sw_write)),
    .scan_en (scan_en),
    .gclk    (integ_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= D_MIN;
    end else begin
      delay <= delay_next;
    end
  end

  always_ff @(posedge integ_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= 48'd0;
    end else begin
      integrator <= align_load ? 48'd0 : integ_next;
    end
  end

  assign integ = integrator[47:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_hit <= 1'b0;
      sw_clamped <= 1'b0;
    end else begin
      clamp_hit <= update && !sw_write && !align_load && (below || above);
      sw_clamped <= sw_write && (below || above);
    end
  end

endmodule
