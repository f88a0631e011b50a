// Single-port 512 x 16 macro, functional pins only
module sram_1p_512x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        wr,
  input  logic [8:0]  addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rd_data
);

  logic enable;

  // macro off during scan shift
  assign enable = en & ~scan_en;

  RM_IHPSG13_1P_512x16_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & wr),
    .A_REN       (enable & ~wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
