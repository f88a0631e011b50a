// Receive elastic buffer between rx_fclk and clk_core. The write side stores one
// sample per period with no flow control, and only its Gray write pointer crosses,
// through three stages. The read side takes one entry per core cycle and keeps the
// distance to the synchronized pointer between 0 and 3, recentring at 1 otherwise.
module rx_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [11:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  input  logic        rd_clear,
  output logic [11:0] rd_data,
  output logic        running,
  output logic        slip,
  output logic        restart
);

  logic [11:0] entries [8];
  logic        writing;
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  write_count_next;

  // write side, one entry per period once out of reset
  // The count adds writing rather than holding on it: writing is low only in the
  // first period after reset, when the count and its Gray code are zero anyway.
  assign write_count_next = write_count + 4'(writing);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      writing <= 1'b0;
      write_count <= '0;
      write_gray <= '0;
    end else begin
      writing <= 1'b1;
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  // The entries have no reset and are not written in reset, so that rx_rst_n
  // never changes a word that the read side may still be taking. They stay on
  // the free-running rx_fclk: gates on them would join the capture registers'
  // tree, which sets every lane's window.
  always_ff @(posedge wr_clk) begin
    if (writing) begin
      entries[write_count[2:0]] <= wr_data;
    end
  end

  // pointer synchronizer
  logic [3:0] gray_stage1;
  logic [3:0] gray_stage2;
  logic [3:0] gray_stage3;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      gray_stage1 <= '0;
      gray_stage2 <= '0;
      gray_stage3 <= '0;
    end else if (rd_clear) begin
      gray_stage1 <= '0;
      gray_stage2 <= '0;
      gray_stage3 <= '0;
    end else begin
      gray_stage1 <= write_gray;
      gray_stage2 <= gray_stage1;
      gray_stage3 <= gray_stage2;
    end
  end

  // distance check
  logic [3:0] write_synced;
  logic [3:0] read_count;
  logic [3:0] distance;
  logic       can_start;
  logic       off_centre;
  logic [3:0] read_address;

  assign write_synced = gray_stage3 ^ (gray_stage3 >> 1) ^ (gray_stage3 >> 2) ^ (gray_stage3 >> 3);

  assign distance = write_synced - read_count;
  assign can_start = distance inside {[4'd2:4'd7]};
  assign off_centre = distance > 4'd3;
  assign read_address = (!running || off_centre) ? write_synced - 4'd1 : read_count;

  // read side
  // The read count and the sample are zero whenever the read side is not running,
  // so they load zero rather than hold while it waits.
  logic restart_pending;
  logic reading;

  assign reading = running || can_start;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_count <= '0;
      rd_data <= '0;
    end else if (rd_clear || !reading) begin
      read_count <= '0;
      rd_data <= '0;
    end else begin
      read_count <= read_address + 4'd1;
      rd_data <= entries[read_address[2:0]];
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      running <= 1'b0;
      restart_pending <= 1'b0;
      slip <= 1'b0;
    end else if (rd_clear) begin
      running <= 1'b0;
      restart_pending <= 1'b1;
      slip <= 1'b0;
    end else if (!running) begin
      slip <= can_start && restart_pending;
      if (can_start) begin
        running <= 1'b1;
        restart_pending <= 1'b0;
      end
    end else begin
      slip <= off_centre;
    end
  end

  // restart flag, with the slip of a restart only
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= !rd_clear && !running && can_start && restart_pending;
    end
  end

endmodule
