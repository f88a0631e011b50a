// One lag of the coarse correlator
module correlator_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               accumulate,
  input  logic               unload,
  input  logic [1:0]         level,
  input  logic signed [13:0] x_positive,
  input  logic signed [13:0] x_negative,
  input  logic signed [21:0] chain_in,
  output logic signed [21:0] sum
);

  logic               lane_clk;
  logic signed [13:0] term;

  clock_gate gate (
    .clk     (clk),
    .enable  (accumulate || unload),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // product with a three-level value
  always_comb begin
    case (level)
      2'b01:   term = x_positive;
      2'b11:   term = x_negative;
      default: term = '0;
    endcase
  end

  // accumulate, or shift toward lane 0 during unload
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (unload) begin
      sum <= chain_in;
    end else begin
      sum <= sum + 22'(term);
    end
  end

endmodule
