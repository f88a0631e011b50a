// Transmit history: the last 4,096 transmit samples in eight two-port banks and the window read for the interpolator.
// Sample k is written into bank k mod 8 at address (k >> 3) mod 512, two edges after it is captured. The window of
// eight samples starts D_int + 4 samples before the one being written, and the rotation register puts the words in
// tap order (tap 0 oldest) with the phase and valid bit of their delay. A bank is read only when its word of the
// window changes, which while the delay holds is one bank per cycle; the other banks' DOUT registers hold.
module tx_history (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       tx_ref,
  input  logic             tx_valid,
  input  logic [31:0]      delay,
  input  logic             track,
  output logic [9:0]       tx_sample,
  output logic [7:0][9:0]  taps,
  output logic [3:0]       taps_phase,
  output logic             taps_valid,
  output logic             hist_full
);

  localparam int BANKS = 8;

  // Transmit input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_sample <= 10'd0;
    end else begin
      tx_sample <= tx_valid ? tx_ref : 10'd0;
    end
  end

  // Sample counter
  // sample_index is the index of the sample in the input register. It resets to -1, so that the first edge out of
  // reset captures sample 0.
  logic        captured;
  logic [11:0] sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 1'b0;
      sample_index <= 12'hFFF;
    end else begin
      captured <= 1'b1;
      sample_index <= sample_index + 12'd1;
    end
  end

  // Window start
  // The window's second bank row is found by its own subtraction, so that the late delay input passes one adder.
  logic [11:0] delay_int;
  logic [11:0] window_start;
  logic [11:0] window_next_row;
  logic [7:0]  second_row_banks;

  assign delay_int = delay[31:20];
  assign window_start = sample_index - 12'd4 - delay_int;
  assign window_next_row = sample_index + 12'd4 - delay_int;
  assign second_row_banks = (8'd1 << window_start[2:0]) - 8'd1;

  // Window attributes, address stage to DOUT stage
  logic [2:0] rotate_address;
  logic [2:0] rotate_memory;
  logic [2:0] rotate_dout;
  logic [3:0] phase_address;
  logic [3:0] phase_memory;
  logic [3:0] phase_dout;
  logic       valid_address;
  logic       valid_memory;
  logic       valid_dout;

  always_ff @(posedge clk) begin
    rotate_address <= window_start[2:0];
    rotate_memory <= rotate_address;
    rotate_dout <= rotate_memory;
    phase_address <= delay[19:16];
    phase_memory <= phase_address;
    phase_dout <= phase_memory;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_address <= 1'b0;
      valid_memory <= 1'b0;
      valid_dout <= 1'b0;
    end else begin
      valid_address <= track;
      valid_memory <= valid_address;
      valid_dout <= valid_memory;
    end
  end

  // Banks
  logic [BANKS-1:0][9:0] bank_word;
  logic                  last_write;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // Write address and data registers
    logic       write_enable;
    logic [8:0] write_address;
    logic [9:0] write_data;
    logic       write_select;
    logic       write_clk;

    assign write_select = sample_index[2:0] == 3'(bank);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= captured && write_select;
      end
    end

    clock_gate u_write_gate (
      .clk     (clk),
      .enable  (write_select),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= sample_index[11:3];
      write_data <= tx_sample;
    end

    // Read address register
    // Banks below the window's first bank read the next row. A bank is read only when its address changes. While
    // the delay holds, the window moves by one sample per cycle, so every bank has been read within eight cycles of
    // reset, long before the history holds the window.
    logic [8:0] next_read_address;
    logic [8:0] read_address;
    logic       read_request;
    logic       read_enable;
    logic       read_clk;

    assign next_read_address = second_row_banks[bank] ? window_next_row[11:3] : window_start[11:3];
    assign read_request = next_read_address != read_address;

    clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_request),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_address <= 9'd0;
      end else begin
        read_address <= next_read_address;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable <= 1'b0;
      end else begin
        read_enable <= read_request;
      end
    end

    logic [15:0] macro_read_data;

    sram_2p_512x16 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data ({6'd0, write_data}),
      .rd_en   (read_enable),
      .rd_addr (read_address),
      .rd_data (macro_read_data)
    );

    // DOUT register
    // It loads only in the cycle after its bank was read and otherwise keeps the word, which is still in the
    // window: the clamp keeps every window sample from being overwritten while it is in use.
    logic       dout_load;
    logic       dout_clk;
    logic [9:0] dout_word;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dout_load <= 1'b0;
      end else begin
        dout_load <= read_enable;
      end
    end

    clock_gate u_dout_gate (
      .clk     (clk),
      .enable  (dout_load),
      .scan_en (scan_en),
      .gclk    (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      dout_word <= macro_read_data[9:0];
    end

    assign bank_word[bank] = dout_word;

    // Last sample of the first lap
    // Sample 4,095 is the last one in bank 7, so its write completes the history.
    if (bank == BANKS - 1) begin : g_last
      assign last_write = write_enable && write_address == 9'd511;
    end

  end

  // Rotation register
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < BANKS; tap++) begin
      taps[tap] <= bank_word[3'(rotate_dout + 3'(tap))];
    end
    taps_phase <= phase_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= valid_dout;
    end
  end

  // History full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_full <= 1'b0;
    end else if (last_write) begin
      hist_full <= 1'b1;
    end
  end

endmodule
