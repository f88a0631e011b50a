// Control and status registers, the core half of the register handshake.
// The APB request level arrives through a synchronizer. On its rising edge we take the held address and data,
// do the access in one cycle, hold the read data and error, and raise the acknowledge until the request falls.
// Configuration registers sit behind clock gates that open only for their own write.
module csr #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // handshake
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // control
  output logic        start_command,
  output logic        abort_command,
  output logic        hold,
  output logic        auto_reacq,
  output logic        pol_override,
  output logic        pol_inverted,
  output logic [9:0]  lag_first,
  output logic [6:0]  passes,
  output logic [12:0] offset,
  output logic [12:0] threshold,
  output logic [11:0] qual,
  output logic [4:0]  kp,
  output logic [4:0]  ki,
  output logic [4:0]  lat,
  output logic [3:0]  reacq_limit,
  output logic        delay_write,
  output logic [31:0] delay_value,

  // status
  input  logic [2:0]  state,
  input  logic        pol_negative,
  input  logic        hist_full,
  input  logic        fifo_running,
  input  logic [3:0]  tries,
  input  logic [6:0]  pass_index,
  input  logic [9:0]  result_lag,
  input  logic        result_negative,
  input  logic [20:0] result_peak,
  input  logic [31:0] result_qsum,
  input  logic [31:0] integrator,
  input  logic [31:0] delay,

  // events
  input  logic        lag_range_event,
  input  logic        no_peak_event,
  input  logic        clamp_event,
  input  logic        slip_event,
  input  logic        reacq_limit_event,
  input  logic        sw_clamp_event,
  input  logic        restart_event
);

  localparam logic [9:0] ADDR_ID = 10'h00;
  localparam logic [9:0] ADDR_CTRL = 10'h01;
  localparam logic [9:0] ADDR_STATUS = 10'h02;
  localparam logic [9:0] ADDR_EVENTS = 10'h03;
  localparam logic [9:0] ADDR_SWEEP = 10'h04;
  localparam logic [9:0] ADDR_OFFSET = 10'h05;
  localparam logic [9:0] ADDR_THRESH = 10'h06;
  localparam logic [9:0] ADDR_QUAL = 10'h07;
  localparam logic [9:0] ADDR_LOOP = 10'h08;
  localparam logic [9:0] ADDR_REACQ = 10'h09;
  localparam logic [9:0] ADDR_DELAY = 10'h0A;
  localparam logic [9:0] ADDR_RESULT = 10'h0B;
  localparam logic [9:0] ADDR_PEAK = 10'h0C;
  localparam logic [9:0] ADDR_QSUM = 10'h0D;
  localparam logic [9:0] ADDR_SLIPS = 10'h0E;
  localparam logic [9:0] ADDR_INTEG = 10'h0F;
  localparam logic [9:0] ADDR_CONFIG = 10'h10;

  localparam logic [31:0] BLOCK_ID = 32'hECA1_0002;

  logic        req_sync;
  logic        take;
  logic        write;
  logic        mapped;
  logic [31:0] read_value;
  logic [6:0]  events;
  logic [15:0] slips;

  // Request synchronizer
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req),
    .q(req_sync)
  );

  // Handshake
  // The acknowledge is the synchronized request one cycle later, so take is the first cycle of a request.
  assign take = req_sync && !ack;
  assign write = take && req_write && mapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // Held response, no reset
  // A core reset can come after the acknowledge has left, so the APB side may still complete with these
  // registers; they keep the data of the transfer that the core took. Their gate opens only on take, which
  // is low throughout reset.
  logic response_clk;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    ack_rdata <= (req_write || !mapped) ? '0 : read_value;
    ack_error <= !mapped;
  end

  // Read decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (req_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value[5:2] = {pol_inverted, pol_override, auto_reacq, hold};
      ADDR_STATUS: begin
        read_value[2:0] = state;
        read_value[4] = pol_negative;
        read_value[5] = hist_full;
        read_value[6] = fifo_running;
        read_value[11:8] = tries;
        read_value[22:16] = pass_index;
      end
      ADDR_EVENTS: read_value[6:0] = events;
      ADDR_SWEEP: begin
        read_value[9:0] = lag_first;
        read_value[22:16] = passes;
      end
      ADDR_OFFSET: read_value[12:0] = offset;
      ADDR_THRESH: read_value[12:0] = threshold;
      ADDR_QUAL: read_value[11:0] = qual;
      ADDR_LOOP: begin
        read_value[4:0] = kp;
        read_value[12:8] = ki;
        read_value[20:16] = lat;
      end
      ADDR_REACQ: read_value[3:0] = reacq_limit;
      ADDR_DELAY: read_value = delay;
      ADDR_RESULT: begin
        read_value[9:0] = result_lag;
        read_value[16] = result_negative;
      end
      ADDR_PEAK: read_value[20:0] = result_peak;
      ADDR_QSUM: read_value = result_qsum;
      ADDR_SLIPS: read_value[15:0] = slips;
      ADDR_INTEG: read_value = integrator;
      ADDR_CONFIG: read_value[7:0] = 8'(LANES);
      default: mapped = 1'b0;
    endcase
  end

  // Command pulses
  assign start_command = write && req_addr == ADDR_CTRL && req_wdata[0];
  assign abort_command = write && req_addr == ADDR_CTRL && req_wdata[1];
  assign delay_write = write && req_addr == ADDR_DELAY;
  assign delay_value = req_wdata;

  // Configuration registers
  // Each gate is also open during reset, so that a simulation that starts in reset, with no falling edge on it,
  // still loads the reset values.
  logic ctrl_clk;
  logic sweep_clk;
  logic offset_clk;
  logic thresh_clk;
  logic qual_clk;
  logic loop_clk;
  logic reacq_clk;

  clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_CTRL)),
    .scan_en(scan_en),
    .gclk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      auto_reacq <= 1'b1;
      pol_override <= 1'b0;
      pol_inverted <= 1'b0;
    end else begin
      hold <= req_wdata[2];
      auto_reacq <= req_wdata[3];
      pol_override <= req_wdata[4];
      pol_inverted <= req_wdata[5];
    end
  end

  clock_gate u_sweep_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_SWEEP)),
    .scan_en(scan_en),
    .gclk(sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_first <= '0;
      passes <= '0;
    end else begin
      lag_first <= req_wdata[9:0];
      passes <= req_wdata[22:16];
    end
  end

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_OFFSET)),
    .scan_en(scan_en),
    .gclk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= req_wdata[12:0];
    end
  end

  clock_gate u_thresh_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_THRESH)),
    .scan_en(scan_en),
    .gclk(thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 13'h100;
    end else begin
      threshold <= req_wdata[12:0];
    end
  end

  clock_gate u_qual_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_QUAL)),
    .scan_en(scan_en),
    .gclk(qual_clk)
  );

  always_ff @(posedge qual_clk or negedge rst_n) begin
    if (!rst_n) begin
      qual <= 12'd128;
    end else begin
      qual <= req_wdata[11:0];
    end
  end

  clock_gate u_loop_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_LOOP)),
    .scan_en(scan_en),
    .gclk(loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp <= 5'd12;
      ki <= 5'd22;
      lat <= 5'd0;
    end else begin
      kp <= req_wdata[4:0];
      ki <= req_wdata[12:8];
      lat <= req_wdata[20:16];
    end
  end

  clock_gate u_reacq_gate (
    .clk(clk),
    .enable(!rst_n || (write && req_addr == ADDR_REACQ)),
    .scan_en(scan_en),
    .gclk(reacq_clk)
  );

  always_ff @(posedge reacq_clk or negedge rst_n) begin
    if (!rst_n) begin
      reacq_limit <= 4'd3;
    end else begin
      reacq_limit <= req_wdata[3:0];
    end
  end

  // Sticky events, clocked only by a new event or a write to EVENTS
  logic [6:0] event_set;
  logic       events_write;
  logic       events_clk;

  assign event_set = {restart_event, sw_clamp_event, reacq_limit_event, slip_event, clamp_event, no_peak_event,
                       lag_range_event};
  assign events_write = write && req_addr == ADDR_EVENTS;

  clock_gate u_events_gate (
    .clk(clk),
    .enable(!rst_n || events_write || event_set != '0),
    .scan_en(scan_en),
    .gclk(events_clk)
  );

  always_ff @(posedge events_clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~(events_write ? req_wdata[6:0] : 7'b0)) | event_set;
    end
  end

  // Slip count, saturating
  logic slips_clk;

  clock_gate u_slips_gate (
    .clk(clk),
    .enable(!rst_n || (slip_event && slips != 16'hFFFF)),
    .scan_en(scan_en),
    .gclk(slips_clk)
  );

  always_ff @(posedge slips_clk or negedge rst_n) begin
    if (!rst_n) begin
      slips <= '0;
    end else begin
      slips <= slips + 16'd1;
    end
  end

endmodule
