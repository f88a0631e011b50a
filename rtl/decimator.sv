// Decimate-by-4 filter with the 16 symmetric taps of the coefficient package. The
// filter runs at the input rate in four register stages (delay line, pair sums,
// three partial sums, rounded and saturated output), and the output register
// takes the result for the sample sampled with phase 3.
module decimator
  import eca_coeffs_pkg::*;
#(
  parameter int IN_WIDTH = 12,
  parameter int SHIFT = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          phase,
  input  logic [IN_WIDTH-1:0] in_sample,
  output logic signed [13:0]  out_sample,
  output logic                out_valid
);

  localparam int PAIRS = DECIM_TAPS / 2;
  localparam int PAIR_WIDTH = IN_WIDTH + 1;
  localparam int SUM_WIDTH = IN_WIDTH + 9;
  localparam int SCALED_WIDTH = SUM_WIDTH - SHIFT;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [SCALED_WIDTH-1:0] LIMIT = SCALED_WIDTH'(8191);

  // delay line, newest first
  logic signed [IN_WIDTH-1:0] history [DECIM_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < DECIM_TAPS; tap++) begin
        history[tap] <= '0;
      end
    end else begin
      history[0] <= in_sample;
      for (int tap = 1; tap < DECIM_TAPS; tap++) begin
        history[tap] <= history[tap-1];
      end
    end
  end

  // pre-add of mirrored taps
  logic signed [PAIR_WIDTH-1:0] pair_sum [PAIRS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_sum[pair] <= PAIR_WIDTH'(history[pair]) + PAIR_WIDTH'(history[DECIM_TAPS-1-pair]);
      end
    end
  end

  // partial sums: small taps, middle taps, centre taps with rounding
  logic signed [SUM_WIDTH-1:0] product [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      product[pair] = SUM_WIDTH'(DECIM_COEFF[pair]) * SUM_WIDTH'(pair_sum[pair]);
    end
  end

  logic signed [SUM_WIDTH-1:0] outer_sum;
  logic signed [SUM_WIDTH-1:0] middle_sum;
  logic signed [SUM_WIDTH-1:0] centre_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_sum <= '0;
      middle_sum <= '0;
      centre_sum <= '0;
    end else begin
      outer_sum <= product[0] + product[1] + product[2] + product[3];
      middle_sum <= product[4] + product[5];
      centre_sum <= product[6] + product[7] + ROUNDING;
    end
  end

  // scale and saturate
  logic signed [SUM_WIDTH-1:0]    total;
  logic signed [SCALED_WIDTH-1:0] scaled;
  logic signed [13:0]             limited;

  assign total = outer_sum + middle_sum + centre_sum;
  assign scaled = SCALED_WIDTH'(total >>> SHIFT);

  always_comb begin
    if (scaled > LIMIT) begin
      limited = 14'sd8191;
    end else if (scaled < -LIMIT) begin
      limited = -14'sd8191;
    end else begin
      limited = 14'(scaled);
    end
  end

  // Output once per four samples. The first phase 2 after reset belongs to no
  // sample, so the output waits for a phase 3 input.
  logic primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      out_sample <= '0;
      out_valid <= 1'b0;
    end else begin
      if (phase == 2'd3) begin
        primed <= 1'b1;
      end
      out_valid <= primed && phase == 2'd2;
      if (phase == 2'd2) begin
        out_sample <= limited;
      end
    end
  end

endmodule
