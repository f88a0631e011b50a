// APB3 slave on clk_apb, the APB half of the register handshake.
// A transfer loads its address, direction and write data into registers without reset and raises the request
// level. The core raises its acknowledge level once it has done the access, and we complete the transfer with the
// core's held read data and error. While the core is in reset every transfer completes at once with an error, and
// a request in flight is dropped.
module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic ack_sync;
  logic waiting;
  logic access;
  logic start;
  logic respond;

  // The acknowledge synchronizer resets to one. After an APB reset the first request then waits until the core
  // has dropped the acknowledge of a request it took before the reset.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // Transfer state
  assign waiting = psel && !pready;
  assign access = waiting && penable;
  assign start = waiting && !req && core_rst_n && !ack_sync;

  // Held request, no reset
  // The gate opens on start alone, never for reset, so that an APB reset leaves the request under the core.
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr <= paddr;
    req_write <= pwrite;
    req_wdata <= pwdata;
  end

  // Request and response
  assign respond = core_rst_n && req && ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (!core_rst_n) begin
        req <= 1'b0;
        if (access) begin
          pready <= 1'b1;
          pslverr <= 1'b1;
        end
      end else if (req) begin
        if (ack_sync) begin
          req <= 1'b0;
          pready <= 1'b1;
          pslverr <= ack_error;
        end
      end else if (start) begin
        req <= 1'b1;
      end
    end
  end

  // Read data, clocked for a response and in the cycle after it, when it returns to zero
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(!rst_n || respond || pready),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= respond ? ack_rdata : '0;
    end
  end

endmodule
