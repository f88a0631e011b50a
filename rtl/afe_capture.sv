// AFE double-data-rate capture
module afe_capture (
  input  logic        rx_fclk,
  input  logic        rst_n,
  input  logic [5:0]  afe_data,
  output logic [11:0] sample
);

  logic [5:0] rise_bits;
  logic [5:0] fall_bits;

  // The capture registers have no reset, so that the first sample after reset
  // holds both halves of a real sample.
  always_ff @(posedge rx_fclk) begin
    rise_bits <= afe_data;
  end

  always_ff @(negedge rx_fclk) begin
    fall_bits <= afe_data;
  end

  // assemble at the next rising edge
  always_ff @(posedge rx_fclk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      for (int lane = 0; lane < 6; lane++) begin
        sample[2*lane+1] <= rise_bits[lane];
        sample[2*lane] <= fall_bits[lane];
      end
    end
  end

endmodule
