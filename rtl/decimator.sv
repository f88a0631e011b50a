// Decimate-by-4 filter with the 16 symmetric taps of the coefficient package. The
// filter has four register stages (delay line, pair sums, three partial sums,
// rounded and saturated output), and the output register takes the result for the
// sample sampled with phase 3. Only one result in four reaches the output, so each
// stage loads in one phase alone, behind that phase's clock gate. This needs a phase
// that steps by one at every edge, as the frame counter does.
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
  localparam int LINE_TAPS = DECIM_TAPS / 4;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [SCALED_WIDTH-1:0] LIMIT = SCALED_WIDTH'(8191);

  // Phase clocks
  // Each gate is also open during reset, so that a simulation that starts in reset, with no falling edge on it,
  // still loads the reset values.
  logic [3:0] phase_clk;

  for (genvar r = 0; r < 4; r++) begin : gen_phase
    clock_gate gate (
      .clk     (clk),
      .enable  (!rst_n || phase == 2'(r)),
      .scan_en (scan_en),
      .gclk    (phase_clk[r])
    );
  end

  // Delay line
  // The line is four interleaved lines of four, line r taking the samples of phase r. After the phase 3 edge,
  // when the pair sums read it, history[k] is the sample taken k edges earlier, as in a plain 16-stage line.
  logic signed [IN_WIDTH-1:0] history [DECIM_TAPS];

  for (genvar r = 0; r < 4; r++) begin : gen_line
    logic signed [IN_WIDTH-1:0] taps [LINE_TAPS];

    always_ff @(posedge phase_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        for (int tap = 0; tap < LINE_TAPS; tap++) begin
          taps[tap] <= '0;
        end
      end else begin
        taps[0] <= in_sample;
        for (int tap = 1; tap < LINE_TAPS; tap++) begin
          taps[tap] <= taps[tap-1];
        end
      end
    end

    for (genvar tap = 0; tap < LINE_TAPS; tap++) begin : gen_tap
      assign history[4 * tap + 3 - r] = taps[tap];
    end
  end

  // pre-add of mirrored taps, phase 0
  logic signed [PAIR_WIDTH-1:0] pair_sum [PAIRS];

  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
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

  // partial sums, phase 1: small taps, middle taps, centre taps with rounding
  logic signed [SUM_WIDTH-1:0] product [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      product[pair] = SUM_WIDTH'(DECIM_COEFF[pair]) * SUM_WIDTH'(pair_sum[pair]);
    end
  end

  logic signed [SUM_WIDTH-1:0] outer_sum;
  logic signed [SUM_WIDTH-1:0] middle_sum;
  logic signed [SUM_WIDTH-1:0] centre_sum;

  always_ff @(posedge phase_clk[1] or negedge rst_n) begin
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

  // Output once per four samples, phase 2. The first phase 2 after reset belongs to
  // no sample, so the output waits for a phase 3 input.
  logic primed;

  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
    end else begin
      out_sample <= limited;
    end
  end

  always_ff @(posedge phase_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= primed && phase == 2'd2;
    end
  end

endmodule
