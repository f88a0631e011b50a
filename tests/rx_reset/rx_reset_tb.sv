// rx_rst_n pulses from 1 ns up on the whole block, in mid-traffic, against the read side's sample stream
`timescale 1ps/100fs

module rx_reset_tb;

  localparam int CORE_PS = 8695;
  localparam real CORE_PERIOD = 8695.0;
  localparam real APB_PERIOD = 20000.0;
  localparam int WIDTHS [11] = '{1000, 1500, 2000, 3000, 5000, 8000, 13000, 20000, 40000, 60000, 100000};
  localparam int BINS = 8;
  localparam int RESTART_LIMIT = 40;
  localparam int TRANSFER_LIMIT = 64;
  localparam int REPORTED = 5;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_SWEEP = 12'h010;
  localparam logic [11:0] ADDR_QUAL = 12'h01C;
  localparam logic [11:0] ADDR_SLIPS = 12'h038;
  localparam logic [2:0] SWEEP = 3'd2;
  localparam logic [2:0] TRACK = 3'd4;

  int seed = 1;
  int drift_sign = 1;
  int track_pulses = 24;
  int sweep_pulses = 8;

  // Clocks
  // Clock edges lie on half picoseconds and the pulse edges on whole ones, so that no pulse edge meets a clock
  // edge in one time step, where the order of the RTL's processes would decide the outcome.
  logic clk_core = 1'b0;
  logic rx_fclk = 1'b0;
  logic clk_apb = 1'b0;
  int   core_edge = 0;
  realtime core_rise_time = 0.0;

  always begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    core_edge++;
    core_rise_time = $realtime;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  end

  always #(APB_PERIOD / 2) clk_apb = ~clk_apb;

  // AFE sample k is presented at rising edge k of rx_fclk: bit 2l+1 on lane l around that edge and bit 2l around
  // the falling edge after it. Its value is k modulo 4096, so the value read gives the sample's place.
  logic [5:0] afe_data;
  int      rx_edge = -1;
  int      rx_rate = 0;
  realtime rx_rise_time = 0.0;
  real     rx_period_now = CORE_PERIOD;

  function automatic logic [5:0] rise_bits(int index);
    logic [11:0] value = 12'(index);
    for (int lane = 0; lane < 6; lane++) rise_bits[lane] = value[2 * lane + 1];
  endfunction

  function automatic logic [5:0] fall_bits(int index);
    logic [11:0] value = 12'(index);
    for (int lane = 0; lane < 6; lane++) fall_bits[lane] = value[2 * lane];
  endfunction

  // The period wanders by up to a picosecond a cycle around 8.695 ns plus rx_rate, and the duty cycle is drawn
  // anew in every period between 45 and 55%.
  initial begin
    int period;
    int high;
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed * 7 + 1);
    afe_data = rise_bits(0);
    #(real'($urandom_range(8694)) + 0.5);
    forever begin
      period = CORE_PS + rx_rate + int'($urandom_range(2)) - 1;
      high = period * int'($urandom_range(549, 451)) / 1000;
      rx_fclk = 1'b1;
      rx_edge++;
      rx_rise_time = $realtime;
      rx_period_now = real'(period);
      #1500 afe_data = fall_bits(rx_edge);
      #(high - 1500) rx_fclk = 1'b0;
      #1500 afe_data = rise_bits(rx_edge + 1);
      #(period - high - 1500);
    end
  end

  // The clocks as the block sees them
  real     rx_period_low = 1.0e9;
  real     rx_period_high = 0.0;
  real     rx_duty_low = 1.0;
  real     rx_duty_high = 0.0;
  realtime rx_last_rise = -1.0;
  realtime rx_last_fall = -1.0;
  realtime core_last_rise = -1.0;

  always @(posedge clk_core) begin
    if (core_last_rise >= 0.0 && ($realtime - core_last_rise - CORE_PERIOD > 0.01 ||
        $realtime - core_last_rise - CORE_PERIOD < -0.01)) begin
      $fatal(1, "rx reset: clk_core period %0.3f ps", $realtime - core_last_rise);
    end
    core_last_rise = $realtime;
  end

  always @(negedge rx_fclk) rx_last_fall = $realtime;

  always @(posedge rx_fclk) begin
    if (rx_last_rise >= 0.0) begin
      real period;
      real duty;
      period = $realtime - rx_last_rise;
      duty = (rx_last_fall - rx_last_rise) / period;
      if (period < rx_period_low) rx_period_low = period;
      if (period > rx_period_high) rx_period_high = period;
      if (duty < rx_duty_low) rx_duty_low = duty;
      if (duty > rx_duty_high) rx_duty_high = duty;
    end
    rx_last_rise = $realtime;
  end

  // Ports
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic        apb_rst_n = 1'b0;
  logic [9:0]  tx_ref = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] ec_ref;
  logic        ec_ref_valid;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  dalry_eca dut (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rx_fclk      (rx_fclk),
    .rx_rst_n     (rx_rst_n),
    .afe_data     (afe_data),
    .tx_ref       (tx_ref),
    .tx_valid     (tx_valid),
    .ec_ref       (ec_ref),
    .ec_ref_valid (ec_ref_valid),
    .ec_err       (12'd0),
    .ec_err_valid (1'b0),
    .clk_apb      (clk_apb),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Random transmit data, so that the sweep finds a peak
  always @(posedge clk_core) begin
    tx_ref <= 10'($urandom);
    tx_valid <= 1'b1;
  end

  // Misses, each kind counted and its first few reported
  int misses [string];

  task automatic miss(input string kind, input string text);
    if (!misses.exists(kind)) misses[kind] = 0;
    misses[kind]++;
    if (misses[kind] <= REPORTED) $error("rx reset: %s: %s", kind, text);
  endtask

  function automatic int missed(input string kind);
    return misses.exists(kind) ? misses[kind] : 0;
  endfunction

  // The AFE sample index that a 12-bit value read at rx edge `now` stands for
  function automatic int sample_index(input logic [11:0] value, input int now);
    logic [11:0] age;
    age = 12'(now) - value;
    return now - int'(age);
  endfunction

  // Pulse record
  int      pulse_number = 0;
  bit      window_open = 1'b0;
  bit      tracking_phase = 1'b0;
  bit      sweeping_phase = 1'b0;
  string   pulse_name;
  int      fall_edge;
  int      rise_edge;
  int      rise_rx_edge;
  bit      released = 1'b0;
  int      clear_first;
  int      clear_last;
  int      clear_edges;
  bit      went_down;
  int      restart_edge;
  logic [11:0] restart_value;
  int      restart_rx_edge;
  int      window_slips;
  int      slip_edge;
  bit      sweep_restarted;
  bit      first_write_seen;
  int      first_write_rx_edge;
  int      first_write_count;
  logic [11:0] first_write_value;

  // Read side, sampled after every clk_core edge
  // A jump is a read sample that does not follow the one before it. Samples are 0 while the read side is not
  // running, and a restart after a clear is a jump from the last sample before it.
  bit          have_last = 1'b0;
  logic [11:0] last_value;
  bit          was_running = 1'b0;
  int          jumps = 0;
  int          reported_jumps = 0;
  int          slips_seen = 0;
  int          stream_samples = 0;
  int          track_samples = 0;

  always @(negedge clk_core) begin
    if (core_rst_n && dut.core_rst_n_sync) begin
      logic        running;
      logic [11:0] value;
      logic        slip;
      running = dut.u_rx_fifo.running;
      value = dut.u_rx_fifo.rd_data;
      slip = dut.u_rx_fifo.slip;

      if (slip) slips_seen++;
      if (!running && value !== 12'd0) begin
        miss("zero sample", $sformatf("edge %0d: sample %h while the read side waits", core_edge, value));
      end
      if (running) begin
        stream_samples++;
        if (have_last && value !== last_value + 12'd1) begin
          jumps++;
          if (slip) begin
            reported_jumps++;
          end else begin
            miss("unreported jump", $sformatf("edge %0d (%s): sample %h after %h with no slip", core_edge,
              window_open ? pulse_name : "no pulse", value, last_value));
          end
        end
        have_last = 1'b1;
        last_value = value;
      end

      if (window_open) begin
        if (dut.u_rx_fifo.rd_clear) begin
          if (clear_edges == 0) clear_first = core_edge;
          clear_last = core_edge;
          clear_edges++;
        end
        if (!running) went_down = 1'b1;
        if (slip) begin
          window_slips++;
          if (slip_edge < 0) slip_edge = core_edge;
          if (sweeping_phase && dut.state == SWEEP && dut.sweep_start) sweep_restarted = 1'b1;
        end
        if (running && !was_running && went_down && restart_edge < 0) begin
          restart_edge = core_edge;
          restart_value = value;
          restart_rx_edge = rx_edge;
        end
      end else if (slip && pulse_number > 0) begin
        miss("slip", $sformatf("edge %0d: a slip with no pulse", core_edge));
      end

      // TRACK goes on through every pulse, and a sweep stays a sweep
      if (tracking_phase) begin
        track_samples++;
        if (ec_ref_valid !== 1'b1 || dut.state !== TRACK) begin
          miss("track", $sformatf("edge %0d (%s): state %0d, ec_ref_valid %b", core_edge, pulse_name, dut.state,
            ec_ref_valid));
        end
      end
      if (sweeping_phase && !(dut.state inside {3'd1, SWEEP})) begin
        miss("sweep", $sformatf("edge %0d (%s): state %0d during a sweep", core_edge, pulse_name, dut.state));
      end
      was_running = running;
    end
  end

  // Write side, sampled between rx_fclk edges: a write at the next rising edge stores the sample assembled
  // from the one before it
  int writes_checked = 0;

  always @(negedge rx_fclk) begin
    if (core_rst_n && dut.u_rx_fifo.writing === 1'b1) begin
      writes_checked++;
      if (!rx_rst_n) miss("write side", $sformatf("rx edge %0d: the write side runs while rx_rst_n is low", rx_edge));
      if (dut.rx_sample !== 12'(rx_edge - 1)) begin
        miss("capture", $sformatf("rx edge %0d: assembled sample %h, expected %h", rx_edge, dut.rx_sample,
          12'(rx_edge - 1)));
      end
      if (window_open && released && !first_write_seen) begin
        first_write_seen = 1'b1;
        first_write_rx_edge = rx_edge + 1;
        first_write_count = dut.u_rx_fifo.write_count;
        first_write_value = dut.rx_sample;
      end
    end
  end

  // APB master
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited = 0;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < TRANSFER_LIMIT);
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $fatal(1, "rx reset: the transfer to %h did not complete cleanly", address);
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, data);
  endtask

  // Coverage
  int width_pulses [11];
  int width_slots [11][BINS];
  int width_core_bins [11][BINS];
  int rx_bins [BINS];
  int clock_bins [BINS];
  int first_offset_low = 1 << 30;
  int first_offset_high = -(1 << 30);
  int read_slots [BINS];
  int between_edges [11];
  int across_edges [11];
  int track_count = 0;
  int sweep_count = 0;
  int slips_counted = 0;

  // One pulse: aimed at a write slot of the FIFO and at a phase bin after a clk_core edge, then checked
  task automatic pulse(input int width_index, input int slot, input int core_bin);
    int width;
    int write_slot;
    int core_phase_bin;
    int rx_phase_bin;
    int clock_phase_bin;
    int offset;
    realtime fall_time;
    logic [31:0] register;
    real delay;

    width = WIDTHS[width_index];
    do @(posedge rx_fclk); while (dut.u_rx_fifo.write_count[2:0] != 3'(slot));
    @(posedge clk_core);
    delay = real'(core_bin) * CORE_PERIOD / BINS + real'($urandom_range(CORE_PS / BINS - 1)) + 0.5;
    #(delay);

    // Fall
    fall_time = $realtime;
    pulse_number++;
    pulse_name = $sformatf("pulse %0d, %0d ps", pulse_number, width);
    fall_edge = core_edge + 1;
    write_slot = dut.u_rx_fifo.write_count[2:0];
    read_slots[dut.u_rx_fifo.read_count[2:0]]++;
    core_phase_bin = $rtoi(($realtime - core_rise_time) * BINS / CORE_PERIOD);
    rx_phase_bin = $rtoi(($realtime - rx_rise_time) * BINS / rx_period_now);
    clock_phase_bin = $rtoi((rx_rise_time >= core_rise_time ? rx_rise_time - core_rise_time :
      rx_rise_time - core_rise_time + CORE_PERIOD) * BINS / CORE_PERIOD);
    if (core_phase_bin >= BINS) core_phase_bin = BINS - 1;
    if (clock_phase_bin >= BINS) clock_phase_bin = BINS - 1;
    if (rx_phase_bin >= BINS) rx_phase_bin = BINS - 1;
    released = 1'b0;
    clear_edges = 0;
    clear_first = -1;
    clear_last = -1;
    went_down = 1'b0;
    restart_edge = -1;
    window_slips = 0;
    slip_edge = -1;
    sweep_restarted = 1'b0;
    first_write_seen = 1'b0;
    window_open = 1'b1;
    rx_rst_n = 1'b0;

    // The write side clears at once
    #1;
    if (dut.u_rx_fifo.writing !== 1'b0 || dut.u_rx_fifo.write_count !== 4'd0 || dut.u_rx_fifo.write_gray !== 4'd0 ||
        dut.rx_sample !== 12'd0) begin
      miss("write side", $sformatf("%s: write side not cleared 1 ps after rx_rst_n fell", pulse_name));
    end

    // Rise
    #(width - 1);
    rx_rst_n = 1'b1;
    if ($realtime - fall_time != real'(width)) begin
      $fatal(1, "rx reset: %s lasted %0.3f ps", pulse_name, $realtime - fall_time);
    end
    rise_edge = core_edge + 1;
    rise_rx_edge = rx_edge + 1;
    released = 1'b1;

    // Coverage
    width_pulses[width_index]++;
    width_slots[width_index][write_slot]++;
    width_core_bins[width_index][core_phase_bin]++;
    rx_bins[rx_phase_bin]++;
    clock_bins[clock_phase_bin]++;
    if (rise_edge == fall_edge) between_edges[width_index]++;
    else if (width < CORE_PS) across_edges[width_index]++;
    if (tracking_phase) track_count++;
    if (sweeping_phase) sweep_count++;

    // Restart, then a stretch of stream
    while (restart_edge < 0 && core_edge < rise_edge + RESTART_LIMIT) @(posedge clk_core);
    repeat (16) @(posedge clk_core);

    // The slip as the registers show it, read over APB and then cleared
    read_register(ADDR_SLIPS, register);
    if (register[15:0] != 16'(slips_seen)) begin
      miss("count", $sformatf("%s: SLIPS reads %0d after %0d slips", pulse_name, register[15:0], slips_seen));
    end
    read_register(ADDR_EVENTS, register);
    if (register[3] !== 1'b1) miss("event", $sformatf("%s: EVENTS.SLIP not set", pulse_name));
    if (register[6] !== 1'b1) miss("restart bit", $sformatf("%s: EVENTS.RESTART not set", pulse_name));
    write_register(ADDR_EVENTS, 32'h48);
    repeat ($urandom_range(8)) @(posedge clk_core);
    if (dut.u_csr.events[3] !== 1'b0) miss("event", $sformatf("%s: EVENTS.SLIP not cleared", pulse_name));
    slips_counted = dut.u_csr.slips;
    window_open = 1'b0;

    // Checks
    if (!went_down || clear_edges == 0) begin
      miss("clear", $sformatf("%s: the read side was not cleared", pulse_name));
    end
    // The clear is in force after the second core edge from the fall through the third from the rise, when the
    // synchronized catch releases it.
    if (clear_edges > 0 && (clear_first != fall_edge + 1 || clear_last != rise_edge + 2 ||
        clear_edges != clear_last - clear_first + 1)) begin
      miss("clear window", $sformatf("%s: clear from edge %0d after the fall to edge %0d after the rise%s",
        pulse_name, clear_first - fall_edge + 1, clear_last - rise_edge + 1, ", expected 2 and 3"));
    end
    if (window_slips != 1) begin
      miss("slip", $sformatf("%s: %0d slips reported", pulse_name, window_slips));
    end
    if (restart_edge < 0) begin
      miss("restart", $sformatf("%s: the read side did not restart within %0d edges", pulse_name, RESTART_LIMIT));
    end else begin
      if (slip_edge != restart_edge) begin
        miss("slip", $sformatf("%s: slip at edge %0d, restart at %0d", pulse_name, slip_edge, restart_edge));
      end
      // No sample presented before the write side left reset reaches the stream
      offset = sample_index(restart_value, restart_rx_edge) - (rise_rx_edge + 1);
      if (offset < first_offset_low) first_offset_low = offset;
      if (offset > first_offset_high) first_offset_high = offset;
      if (offset < 0) begin
        miss("early sample", $sformatf("%s: the restart reads AFE sample %0d, presented before the release at %0d",
          pulse_name, sample_index(restart_value, restart_rx_edge), rise_rx_edge + 1));
      end
    end
    // Open point: the first sample written after the reset is the one presented at the second rising edge of
    // rx_fclk after rx_rst_n rises, into entry 0
    if (!first_write_seen || first_write_count != 0 || first_write_value != 12'(rise_rx_edge + 1) ||
        first_write_rx_edge != rise_rx_edge + 3) begin
      miss("first write", $sformatf("%s: first write %0s, entry %0d, sample %h at rx edge %0d; expected %h at 4",
        pulse_name, first_write_seen ? "seen" : "missing", first_write_count, first_write_value,
        first_write_rx_edge - rise_rx_edge + 1, 12'(rise_rx_edge + 1)));
    end
    if (sweeping_phase && window_slips > 0 && !sweep_restarted) begin
      miss("sweep", $sformatf("%s: the slip did not restart the sweep", pulse_name));
    end
  endtask

  // Sequence
  initial begin
    logic [31:0] register;
    int limit;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("track_pulses=%d", track_pulses));
    void'($value$plusargs("sweep_pulses=%d", sweep_pulses));
    process::self().srandom(seed * 7 + 2);
    drift_sign = seed % 2 == 1 ? 1 : -1;

    // Resets, then one pass of 48 lags from 100 with only a non-zero peak asked for
    #100000.5;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge clk_core);
    write_register(ADDR_SWEEP, 32'h0001_0064);
    write_register(ADDR_QUAL, 32'd0);
    write_register(ADDR_CTRL, 32'h9);
    limit = core_edge + 20000;
    while (dut.state != TRACK && core_edge < limit) @(posedge clk_core);
    if (dut.state != TRACK) $fatal(1, "rx reset: no TRACK after %0d cycles", 20000);
    read_register(ADDR_SLIPS, register);
    if (register != 32'd0) $fatal(1, "rx reset: %0d slips before the first pulse", register);
    $display("rx reset: TRACK at edge %0d", core_edge);

    // Pulses in TRACK
    tracking_phase = 1'b1;
    for (int round = 0; round < track_pulses; round++) begin
      for (int width_index = 0; width_index < 11; width_index++) begin
        rx_rate = drift_sign * int'($urandom_range(6, 2));
        pulse(width_index, round % BINS, (round * 3 + width_index) % BINS);
      end
    end
    tracking_phase = 1'b0;

    // Pulses in a sweep over every lag
    write_register(ADDR_SWEEP, 32'h0000_0064);
    write_register(ADDR_CTRL, 32'h9);
    limit = core_edge + 2000;
    while (dut.state != SWEEP && core_edge < limit) @(posedge clk_core);
    if (dut.state != SWEEP) $fatal(1, "rx reset: no SWEEP after START");
    sweeping_phase = 1'b1;
    for (int round = 0; round < sweep_pulses; round++) begin
      for (int width_index = 0; width_index < 11; width_index++) begin
        rx_rate = drift_sign * int'($urandom_range(6, 2));
        pulse(width_index, (round + width_index) % BINS, (round * 5 + width_index) % BINS);
      end
    end
    sweeping_phase = 1'b0;
    repeat (50) @(posedge clk_core);

    // Summary
    begin
      bit covered;
      int total;
      int shorter;
      int between;
      int across;
      string verdict;
      string kinds;
      covered = pulse_number > 0 && track_count > 0 && sweep_count > 0;
      shorter = 0;
      between = 0;
      across = 0;
      for (int width_index = 0; width_index < 11; width_index++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          if (width_slots[width_index][bin] == 0) begin
            covered = 1'b0;
            $display("rx reset: no %0d ps pulse in write slot %0d", WIDTHS[width_index], bin);
          end
          if (width_core_bins[width_index][bin] == 0) begin
            covered = 1'b0;
            $display("rx reset: no %0d ps pulse in core phase bin %0d", WIDTHS[width_index], bin);
          end
        end
        if (WIDTHS[width_index] < CORE_PS) begin
          shorter += width_pulses[width_index];
          between += between_edges[width_index];
          across += across_edges[width_index];
          if (between_edges[width_index] == 0) begin
            covered = 1'b0;
            $display("rx reset: no %0d ps pulse between two core edges", WIDTHS[width_index]);
          end
        end
      end
      for (int bin = 0; bin < BINS; bin++) begin
        if (rx_bins[bin] == 0) begin
          covered = 1'b0;
          $display("rx reset: no pulse in rx_fclk phase bin %0d", bin);
        end
        if (clock_bins[bin] == 0) begin
          covered = 1'b0;
          $display("rx reset: no pulse with rx_fclk in phase bin %0d after clk_core", bin);
        end
        if (read_slots[bin] == 0) begin
          covered = 1'b0;
          $display("rx reset: no pulse in read slot %0d", bin);
        end
      end
      total = 0;
      kinds = "";
      foreach (misses[kind]) begin
        total += misses[kind];
        kinds = {kinds, $sformatf("%s%s %0d", kinds == "" ? "" : ", ", kind, misses[kind])};
      end
      if (kinds == "") kinds = "none";
      if (rx_duty_low < 0.45 - 1.0e-9 || rx_duty_high > 0.55 + 1.0e-9 || rx_period_low < CORE_PERIOD - 8.0 ||
          rx_period_high > CORE_PERIOD + 8.0) begin
        $display("rx reset: rx_fclk left its period or duty cycle");
        covered = 1'b0;
      end
      verdict = total == 0 && covered ? "PASS" : "FAIL";
      $display("%s", {
        $sformatf("rx reset: %s, seed %0d, %0d pulses (%0d in TRACK, %0d in a sweep), ", verdict, seed, pulse_number,
          track_count, sweep_count),
        $sformatf("shortest %0d ps, longest %0d ps, ", WIDTHS[0], WIDTHS[10]),
        $sformatf("%0d shorter than a core period (%0d between two core edges, %0d across one), ", shorter, between,
          across),
        $sformatf("rx_fclk period %0.3f to %0.3f ns and duty cycle %0.1f to %0.1f%%, ", rx_period_low / 1000.0,
          rx_period_high / 1000.0, rx_duty_low * 100.0, rx_duty_high * 100.0),
        $sformatf("%0d slips counted, %0d jumps in %0d read samples, %0d of them with a slip, ", slips_counted,
          jumps, stream_samples, reported_jumps),
        $sformatf("the restart reads written sample %0d to %0d counting from 0, ", first_offset_low,
          first_offset_high),
        $sformatf("%0d writes checked, %0d TRACK samples; misses: %s", writes_checked, track_samples, kinds)});
      if (!covered) $error("rx reset: the run did not reach every write slot, phase bin and edge case");
      if (total != 0) $fatal(1, "rx reset: %0d misses", total);
      $finish;
    end
  end

endmodule
