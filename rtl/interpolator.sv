// The interpolator forms the echo canceller's reference from eight taps at one of sixteen phases, and its slope.
// The phase selects one row of the coefficient table; the eight products are registered, summed in the next stage,
// then rounded, scaled by 1/16 and saturated into the ec_ref port register. The slope is the central difference of
// the saturated output, registered two edges after the sample it belongs to and carrying that sample's valid bit.
module interpolator
  import eca_coeffs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][9:0]     taps,
  input  logic [3:0]          taps_phase,
  input  logic                taps_valid,
  output logic [15:0]         ec_ref,
  output logic                ec_ref_valid,
  output logic signed [16:0]  slope,
  output logic                slope_valid
);

  localparam int SUM_WIDTH = 21;

  // Product width of one tap
  // Each tap's register is only as wide as its coefficients need, so that no register holds a copy of a sign bit.
  function automatic int product_width(int tap);
    int coefficient;
    int largest;
    int smallest;
    int width;
    largest = 0;
    smallest = 0;
    for (int phase = 0; phase < INTERP_PHASES; phase++) begin
      coefficient = int'(INTERP_COEFF[phase][tap]);
      if (coefficient >= 0) begin
        largest = coefficient * 511 > largest ? coefficient * 511 : largest;
        smallest = coefficient * -512 < smallest ? coefficient * -512 : smallest;
      end else begin
        largest = coefficient * -512 > largest ? coefficient * -512 : largest;
        smallest = coefficient * 511 < smallest ? coefficient * 511 : smallest;
      end
    end
    width = 1;
    while (largest >= (1 << (width - 1)) || smallest < -(1 << (width - 1))) begin
      width++;
    end
    return width;
  endfunction

  // Products
  logic signed [SUM_WIDTH-1:0] term [INTERP_TAPS];
  logic                        product_valid;

  for (genvar tap = 0; tap < INTERP_TAPS; tap++) begin : g_tap
    localparam int WIDTH = product_width(tap);

    logic signed [WIDTH-1:0] product;

    always_ff @(posedge clk) begin
      product <= INTERP_COEFF[taps_phase][tap] * signed'(taps[tap]);
    end

    assign term[tap] = SUM_WIDTH'(product);
  end

  // Adder tree
  // The three lowest bits of the sum do not reach the rounded result, so they are not registered.
  logic signed [SUM_WIDTH-1:0] tree;
  logic signed [SUM_WIDTH-1:3] sum;
  logic                        sum_valid;

  assign tree = ((term[0] + term[1]) + (term[2] + term[3])) + ((term[4] + term[5]) + (term[6] + term[7]));

  always_ff @(posedge clk) begin
    sum <= tree[SUM_WIDTH-1:3];
  end

  // Round, scale and saturate
  // Adding 8 and shifting by 4 is adding 1 to the registered bits and dropping one more.
  logic signed [SUM_WIDTH-1:3] rounded;
  logic signed [16:0]          scaled;
  logic signed [15:0]          reference;

  assign rounded = sum + 18'sd1;
  assign scaled = rounded[SUM_WIDTH-1:4];

  always_comb begin
    if (scaled[16] != scaled[15]) begin
      reference = scaled[16] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      reference = scaled[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_ref <= 16'd0;
    end else begin
      ec_ref <= reference;
    end
  end

  // Slope
  logic signed [15:0] reference_previous;
  logic signed [15:0] reference_before;
  logic               valid_previous;

  always_ff @(posedge clk) begin
    reference_previous <= ec_ref;
    reference_before <= reference_previous;
    slope <= signed'(ec_ref) - reference_before;
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      ec_ref_valid <= 1'b0;
      valid_previous <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      product_valid <= taps_valid;
      sum_valid <= product_valid;
      ec_ref_valid <= sum_valid;
      valid_previous <= ec_ref_valid;
      slope_valid <= valid_previous;
    end
  end

endmodule
