// Unit testbench of the transmit history's bank reads and rotated window
`timescale 1ns/1ps

module history_reads_tb;

  localparam real PERIOD = 8.695;
  localparam logic [31:0] D_MIN = 32'h0040_0000;
  localparam logic [31:0] D_MAX = 32'hFFBF_FFFF;
  localparam int BANKS = 8;
  localparam int LAP = 4096;
  localparam int EDGES = 8400;
  localparam int REPORTED = 5;

  // +delay_below_min drives an integer delay of 3 for a few cycles, which the clamp would have stopped, so that
  // the collision check is seen to fail.
  bit below_min = $test$plusargs("delay_below_min");

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Unit under test
  logic            rst_n = 1'b0;
  logic [9:0]      tx_ref = '0;
  logic            tx_valid = 1'b0;
  logic [31:0]     delay = D_MIN;
  logic            track = 1'b0;
  logic [9:0]      tx_sample;
  logic [7:0][9:0] taps;
  logic [3:0]      taps_phase;
  logic            taps_valid;
  logic            hist_full;

  tx_history dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tx_ref     (tx_ref),
    .tx_valid   (tx_valid),
    .delay      (delay),
    .track      (track),
    .tx_sample  (tx_sample),
    .taps       (taps),
    .taps_phase (taps_phase),
    .taps_valid (taps_valid),
    .hist_full  (hist_full)
  );

  // Macro pins and DOUT clocks
  logic [BANKS-1:0]       read_pin;
  logic [BANKS-1:0]       write_pin;
  logic [BANKS-1:0][8:0]  read_address_pin;
  logic [BANKS-1:0][8:0]  write_address_pin;
  logic [BANKS-1:0][15:0] write_data_pin;
  logic [BANKS-1:0]       address_loaded = '0;
  logic [BANKS-1:0]       dout_loaded = '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign read_pin[bank] = dut.g_bank[bank].u_sram.u_macro.B_MEN;
    assign write_pin[bank] = dut.g_bank[bank].u_sram.u_macro.A_MEN & dut.g_bank[bank].u_sram.u_macro.A_WEN;
    assign read_address_pin[bank] = dut.g_bank[bank].u_sram.u_macro.B_ADDR;
    assign write_address_pin[bank] = dut.g_bank[bank].u_sram.u_macro.A_ADDR;
    assign write_data_pin[bank] = dut.g_bank[bank].u_sram.u_macro.A_DIN;

    always @(posedge dut.g_bank[bank].read_clk) begin
      if (rst_n) address_loaded[bank] = 1'b1;
    end

    always @(posedge dut.g_bank[bank].dout_clk) begin
      if (rst_n) dout_loaded[bank] = 1'b1;
    end
  end

  // Reference history
  // Index k of sample_model is the sample captured at edge k. Index T + 1 of delay_model and track_model is the
  // value the delay and track inputs held after edge T, so index 0 is the value held through reset.
  logic [9:0]  sample_model [EDGES];
  logic [31:0] delay_model [EDGES];
  logic        track_model [EDGES];
  int          edge_index = -1;

  function automatic int integer_delay(int after_edge);
    return int'(delay_model[after_edge + 1][31:20]);
  endfunction

  function automatic int window_start(int after_edge);
    return after_edge - integer_delay(after_edge) - 4;
  endfunction

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int bank_address(int start, int bank);
    int sample;
    sample = start + modulo(bank - start, BANKS);
    return modulo(sample >>> 3, 512);
  endfunction

  function automatic logic [BANKS-1:0] changed_banks(int after_edge);
    logic [BANKS-1:0] changed;
    for (int bank = 0; bank < BANKS; bank++) begin
      changed[bank] = bank_address(window_start(after_edge), bank) !=
        bank_address(window_start(after_edge - 1), bank);
    end
    return changed;
  endfunction

  // Misses and coverage
  int read_misses = 0;
  int address_misses = 0;
  int load_misses = 0;
  int data_misses = 0;
  int phase_misses = 0;
  int valid_misses = 0;
  int collisions = 0;
  int write_misses = 0;
  int reads = 0;
  int read_edges = 0;
  int windows = 0;
  int whole_windows = 0;
  int holds = 0;
  int up_steps = 0;
  int down_steps = 0;
  int jumps = 0;
  int wrap_forward = 0;
  int wrap_back = 0;
  int lowest_delay = 4096;
  int highest_delay = -1;
  bit min_seen = 1'b0;
  bit max_seen = 1'b0;

  task automatic miss(ref int count, input string text);
    count++;
    if (count <= REPORTED) $error("history reads: %s", text);
  endtask

  // Accesses at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      int n;
      logic [BANKS-1:0] expected;
      edge_index++;
      n = edge_index;
      if (n >= EDGES) $fatal(1, "history reads: the run is longer than the model's %0d edges", EDGES);
      if ((delay < D_MIN && !below_min) || delay > D_MAX) begin
        $fatal(1, "history reads: the bench drove delay %h outside [D_MIN, D_MAX]", delay);
      end
      sample_model[n] = tx_valid ? tx_ref : 10'd0;
      delay_model[n] = delay;
      track_model[n] = track;

      // Writes: sample n - 2 into bank (n - 2) mod 8 at its address
      for (int bank = 0; bank < BANKS; bank++) begin
        bit writes;
        writes = n >= 2 && bank == modulo(n - 2, BANKS);
        if (write_pin[bank] !== writes) begin
          miss(write_misses, $sformatf("edge %0d: bank %0d write enable %b, expected %b", n, bank,
            write_pin[bank], writes));
        end else if (writes && (write_address_pin[bank] !== 9'(((n - 2) >> 3) % 512) ||
            write_data_pin[bank] !== {6'd0, sample_model[n - 2]})) begin
          miss(write_misses, $sformatf("edge %0d: bank %0d writes %h at %0d, expected sample %0d (%h)", n, bank,
            write_data_pin[bank], write_address_pin[bank], n - 2, sample_model[n - 2]));
        end
      end

      // Collisions
      for (int bank = 0; bank < BANKS; bank++) begin
        if (read_pin[bank] !== 1'b0 && write_pin[bank] !== 1'b0 &&
            read_address_pin[bank] === write_address_pin[bank]) begin
          miss(collisions, $sformatf("edge %0d: bank %0d reads and writes address %0d", n, bank,
            write_address_pin[bank]));
        end
      end

      // Reads: the window of the delay after edge n - 2, against the window one edge before. The reset value of
      // the read addresses is not specified, so the first edge's reads are not checked.
      if (n >= 2) begin
        int after;
        int shift;
        int change;
        after = n - 2;
        expected = changed_banks(after);
        shift = window_start(after) - window_start(after - 1);
        change = integer_delay(after) - integer_delay(after - 1);
        if ($countones(expected) != (magnitude(shift) < BANKS ? magnitude(shift) : BANKS)) begin
          $fatal(1, "history reads: model fault at edge %0d, %0d banks change for a shift of %0d", n,
            $countones(expected), shift);
        end
        if (read_pin !== expected) begin
          miss(read_misses, $sformatf("edge %0d: banks %b read, expected %b (integer delay %0d to %0d)", n,
            read_pin, expected, integer_delay(after - 1), integer_delay(after)));
        end else begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if (expected[bank] && read_address_pin[bank] !== 9'(bank_address(window_start(after), bank))) begin
              miss(read_misses, $sformatf("edge %0d: bank %0d reads address %0d, expected %0d", n, bank,
                read_address_pin[bank], bank_address(window_start(after), bank)));
            end
          end
        end
        reads += $countones(read_pin);
        read_edges++;

        // Kinds of step, and wrap crossings once both windows hold written samples
        if (change == 0) holds++;
        else if (change == 1) up_steps++;
        else if (change == -1) down_steps++;
        else jumps++;
        if (change != 0 && window_start(after - 1) >= 0) begin
          int low_before;
          int high_before;
          int low_after;
          int high_after;
          low_before = window_start(after - 1) / LAP;
          high_before = (window_start(after - 1) + BANKS - 1) / LAP;
          low_after = window_start(after) / LAP;
          high_after = (window_start(after) + BANKS - 1) / LAP;
          if (low_after > low_before || high_after > high_before) wrap_forward++;
          if (low_after < low_before || high_after < high_before) wrap_back++;
        end
      end
    end
  end

  // DOUT loads and taps after each edge
  always @(negedge clk) begin
    if (rst_n && edge_index >= 0) begin
      int n;
      int after;
      n = edge_index;

      // Read-address registers load at the edge before their bank's read, DOUT registers at the edge after it,
      // and neither at any other edge
      if (n >= 1) begin
        logic [BANKS-1:0] expected;
        expected = changed_banks(n - 1);
        if (address_loaded !== expected) begin
          miss(address_misses, $sformatf("edge %0d: read-address registers %b loaded, expected %b", n,
            address_loaded, expected));
        end
      end
      address_loaded = '0;
      if (n >= 3) begin
        logic [BANKS-1:0] expected;
        expected = changed_banks(n - 3);
        if (dout_loaded !== expected) begin
          miss(load_misses, $sformatf("edge %0d: DOUT registers %b loaded, expected %b", n, dout_loaded,
            expected));
        end
      end
      dout_loaded = '0;

      // Window, phase and valid of the delay four edges earlier
      after = n - 4;
      if (after < -1) begin
        if (taps_valid !== 1'b0) begin
          miss(valid_misses, $sformatf("edge %0d: taps_valid %b out of reset", n, taps_valid));
        end
      end else begin
        int start;
        int held;
        windows++;
        if (taps_phase !== delay_model[after + 1][19:16]) begin
          miss(phase_misses, $sformatf("edge %0d: taps_phase %h, expected %h", n, taps_phase,
            delay_model[after + 1][19:16]));
        end
        if (taps_valid !== track_model[after + 1]) begin
          miss(valid_misses, $sformatf("edge %0d: taps_valid %b, expected %b", n, taps_valid,
            track_model[after + 1]));
        end

        // Only a window of written samples is compared
        start = window_start(after);
        if (start >= 0) begin
          whole_windows++;
          held = integer_delay(after);
          lowest_delay = held < lowest_delay ? held : lowest_delay;
          highest_delay = held > highest_delay ? held : highest_delay;
          if (delay_model[after + 1] == D_MIN) min_seen = 1'b1;
          if (delay_model[after + 1] == D_MAX) max_seen = 1'b1;
          for (int tap = 0; tap < BANKS; tap++) begin
            if (taps[tap] !== sample_model[start + tap]) begin
              miss(data_misses, $sformatf("edge %0d: tap %0d is %h, expected sample %0d (%h), integer delay %0d",
                n, tap, taps[tap], start + tap, sample_model[start + tap], held));
            end
          end
        end
      end
    end
  end

  // Stimulus
  // The delay input behaves as the delay register: it changes just after an edge, and every value has passed the
  // clamp to [D_MIN, D_MAX].
  int          drive_edge = -1;
  logic [31:0] delay_now = D_MIN;

  function automatic int clip(int cycles, int left);
    return cycles < left ? cycles : left;
  endfunction

  task automatic next_edge;
    @(posedge clk);
    drive_edge++;
    tx_ref <= 10'($urandom);
    tx_valid <= $urandom_range(9) != 0;
    if ($urandom_range(63) == 0) track <= ~track;
  endtask

  task automatic set_delay(input longint value);
    if (value < longint'(D_MIN)) value = D_MIN;
    if (value > longint'(D_MAX)) value = D_MAX;
    delay_now = 32'(value);
    delay <= delay_now;
  endtask

  task automatic hold(input int cycles);
    repeat (cycles) next_edge();
  endtask

  // Tracker updates stay below one sample, so the integer part moves by at most one
  task automatic walk(input int cycles);
    repeat (cycles) begin
      next_edge();
      set_delay(longint'(delay_now) + longint'($urandom_range(3 << 19)) - longint'(3 << 18));
    end
  endtask

  // Software writes and ALIGN
  task automatic jump;
    next_edge();
    case ($urandom_range(4))
      0, 1: set_delay(longint'(D_MIN) + longint'($urandom) % (longint'(D_MAX) - longint'(D_MIN) + 1));
      2: set_delay(longint'(delay_now) + (longint'($urandom_range(24)) - 12) * (longint'(1) << 20));
      3: set_delay($urandom_range(1) ? 0 : 64'hFFFF_FFFF);
      default: set_delay(longint'(delay_now) + ($urandom_range(1) ? 1 : -1) *
        longint'($urandom_range(600, 13)) * (longint'(1) << 20));
    endcase
  endtask

  // Random updates up to the given edge, and no further
  task automatic random_run(input int last_edge);
    while (drive_edge < last_edge) begin
      int left;
      left = last_edge - drive_edge;
      case ($urandom_range(9))
        0, 1, 2, 3: walk(clip($urandom_range(40, 5), left));
        4, 5: hold(clip($urandom_range(20, 1), left));
        default: begin
          jump();
          hold(clip($urandom_range(8), left - 1));
        end
      endcase
    end
  endtask

  // A window placed to start at sample origin, then one delay step of step samples
  task automatic wrap_step(input int origin, input int step);
    int placed;
    next_edge();
    placed = drive_edge - origin;
    if (placed < 4 || placed > 4091) begin
      $fatal(1, "history reads: window at %0d cannot be placed at edge %0d", origin, drive_edge);
    end
    set_delay({12'(placed), 20'($urandom)});
    hold(4);
    next_edge();
    set_delay(longint'(delay_now) + longint'(step) * (longint'(1) << 20));
    hold(5);
  endtask

  // A bound delay held while the window crosses the wrap, with single steps away and back
  task automatic bound_crossing(input logic [31:0] bound, input int away);
    next_edge();
    set_delay(bound);
    repeat (4) begin
      hold(2);
      next_edge();
      set_delay(longint'(bound) + longint'(away) * (longint'(1) << 20));
      hold($urandom_range(2));
      next_edge();
      set_delay(bound);
    end
  endtask

  int steps [] = '{1, -1, 2, -2, 3, -3, 7, -7, 8, -8, 9, -9, 0, 0};

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Filling the history
    random_run(2000);
    if (below_min) begin
      next_edge();
      delay <= D_MIN - 32'h0010_0000;
      hold(16);
      next_edge();
      set_delay(D_MIN);
    end
    random_run(4085);

    // D_MIN while the window passes sample 4,096, which it reaches with the delay after edge 4,104
    hold(4094 - drive_edge);
    bound_crossing(D_MIN, 1);

    // Steps of each size with the window at each place across the wrap, between runs of random updates
    for (int origin = LAP - 10; origin <= LAP + 2; origin++) begin
      steps[12] = $urandom_range(300, 10);
      steps[13] = -int'($urandom_range(300, 10));
      foreach (steps[index]) wrap_step(origin, steps[index]);
      random_run(drive_edge + 120);
    end

    // D_MAX while the window passes sample 4,096, which it reaches with the delay after edge 8,191
    random_run(8170);
    hold(8181 - drive_edge);
    bound_crossing(D_MAX, -1);
    random_run(drive_edge + 30);
    hold(8);

    // Summary
    begin
      int misses;
      bit covered;
      string verdict;
      misses = read_misses + address_misses + load_misses + data_misses + phase_misses + valid_misses +
        collisions + write_misses;
      covered = holds > 0 && up_steps > 0 && down_steps > 0 && jumps > 0 && wrap_forward > 0 && wrap_back > 0 &&
        min_seen && max_seen && whole_windows > LAP;
      verdict = misses == 0 && covered ? "PASS" : "FAIL";
      $display("%s", {
        $sformatf("history reads: %s, %0d edges, %0d windows (%0d of written samples, integer delay %0d to %0d), ",
          verdict, edge_index + 1, windows, whole_windows, lowest_delay, highest_delay),
        $sformatf("%0d bank reads against %0d at eight per edge, ", reads, BANKS * read_edges),
        $sformatf("holds %0d, +1 steps %0d, -1 steps %0d, jumps %0d, ", holds, up_steps, down_steps, jumps),
        $sformatf("steps across the wrap %0d forward and %0d back; ", wrap_forward, wrap_back),
        $sformatf("misses: read %0d, address load %0d, DOUT load %0d, data %0d, phase %0d, valid %0d, ",
          read_misses, address_misses, load_misses, data_misses, phase_misses, valid_misses),
        $sformatf("collision %0d, write %0d", collisions, write_misses)});
      if (!covered) $error("history reads: the run did not reach every case it is meant to cover");
      if (misses != 0) $fatal(1, "history reads: %0d misses", misses);
      $finish;
    end
  end

endmodule
