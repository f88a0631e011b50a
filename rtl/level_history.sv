// Three-level transmit history for the coarse correlator. Each decimated transmit
// sample is quantized against the threshold and packed, eight values to a word,
// into a single-port buffer of 4,096 values. Slot 0 of every frame writes the last
// completed word, and the other slots serve reads. A reader hands the correlator one
// value per shift from a running index, taking values that the buffer does not yet
// hold from the packing register and the completed-word register.
module level_history #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [4:0]         frame_slot,
  input  logic signed [13:0] u,
  input  logic               u_valid,
  input  logic [12:0]        threshold,
  input  logic [9:0]         lag_first,
  output logic               level_ready,
  output logic [11:0]        sample_count,
  input  logic               stream_start,
  input  logic [11:0]        stream_index,
  input  logic               stream_shift,
  input  logic               preload,
  output logic               stream_ok,
  output logic [1:0]         stream_value
);

  // quantizer
  logic signed [13:0] limit;
  logic [1:0]         level;

  assign limit = 14'(threshold);

  always_comb begin
    if (u > limit) begin
      level = 2'b01;
    end else if (u < -limit) begin
      level = 2'b11;
    end else begin
      level = 2'b00;
    end
  end

  // packing and completed word
  logic [8:0]  pack_word;
  logic [2:0]  pack_position;
  logic [15:0] pack;
  logic [15:0] pack_next;
  logic [15:0] completed;
  logic        completing;
  logic        lapped;

  assign pack_word = sample_count[11:3];
  assign pack_position = sample_count[2:0];
  assign completing = u_valid && (pack_position == 3'd7);

  // A loop over the positions, not an indexed write after a whole copy, which one synthesis front end
  // reads as a write to position 0 only
  always_comb begin
    for (int position = 0; position < 8; position++) begin
      if (position == int'(pack_position)) begin
        pack_next[2*position +: 2] = level;
      end else begin
        pack_next[2*position +: 2] = pack[2*position +: 2];
      end
    end
  end

  // Clock gates
  // Each is also open during reset, so that a simulation that starts in reset, with no falling edge on it,
  // still loads the reset values.
  logic sample_clk;
  logic completed_clk;

  clock_gate sample_gate (
    .clk     (clk),
    .enable  (!rst_n || u_valid),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  clock_gate completed_gate (
    .clk     (clk),
    .enable  (!rst_n || completing),
    .scan_en (scan_en),
    .gclk    (completed_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      lapped <= 1'b0;
      pack <= '0;
    end else begin
      sample_count <= sample_count + 12'd1;
      lapped <= lapped || sample_count == 12'hFFF;
      pack <= pack_next;
    end
  end

  always_ff @(posedge completed_clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= '0;
    end else begin
      completed <= pack_next;
    end
  end

  // history depth for the sweep
  logic [11:0] ready_depth;

  assign ready_depth = 12'(lag_first) + 12'(LANES + 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_ready <= 1'b0;
    end else begin
      level_ready <= lapped || (sample_count >= ready_depth);
    end
  end

  // reader state
  logic [11:0] read_index;
  logic [15:0] current;
  logic [15:0] following;
  logic        current_ok;
  logic        following_ok;
  logic [8:0]  read_word;
  logic [2:0]  read_position;
  logic [11:0] lead;
  logic        available;

  assign read_word = read_index[11:3];
  assign read_position = read_index[2:0];
  assign lead = sample_count - read_index;
  assign available = (lead != 12'd0) && !lead[11];
  assign stream_ok = current_ok && available && (read_position != 3'd7 || following_ok);
  assign stream_value = (read_word == pack_word) ? pack[2*read_position +: 2] : current[2*read_position +: 2];

  // read slots: 1 always, the others only while preloading
  logic [4:0] next_slot;
  logic       read_slot_allowed;

  assign next_slot = frame_slot + 5'd1;
  assign read_slot_allowed = (next_slot != 5'd0) && (preload || next_slot == 5'd1);

  // reader next state
  logic        fetch_issue;
  logic        fetch_to_current;
  logic [8:0]  fetch_word;
  logic [2:0]  fetch_flight;
  logic        flight_to_current;
  logic [8:0]  flight_word;
  logic [15:0] memory_data_q;
  logic [11:0] read_index_next;
  logic        crossing;
  logic        deliver;
  logic [15:0] delivered;
  logic        current_ok_next;
  logic        following_ok_next;
  logic        current_refresh;
  logic        following_refresh;
  logic        current_load;
  logic        following_load;

  assign crossing = stream_shift && (read_position == 3'd7);
  assign read_index_next = stream_start ? stream_index : read_index + 12'(stream_shift);
  assign deliver = fetch_flight[2] && !stream_start;

  // Words not yet in the buffer come from the packing or completed-word register.
  always_comb begin
    if (flight_word == pack_word) begin
      delivered = pack_next;
    end else if (flight_word == pack_word - 9'd1) begin
      delivered = completed;
    end else begin
      delivered = memory_data_q;
    end
  end

  always_comb begin
    current_ok_next = current_ok;
    following_ok_next = following_ok;
    if (stream_start) begin
      current_ok_next = 1'b0;
      following_ok_next = 1'b0;
    end else if (crossing) begin
      following_ok_next = 1'b0;
    end else if (deliver && flight_to_current) begin
      current_ok_next = 1'b1;
    end else if (deliver) begin
      following_ok_next = 1'b1;
    end
  end

  // A copy of the word that completes now may be stale, so it is replaced.
  assign current_refresh = completing && read_index_next[11:3] == pack_word;
  assign following_refresh = completing && read_index_next[11:3] + 9'd1 == pack_word;
  assign current_load = current_refresh || (!stream_start && crossing) || (deliver && !crossing && flight_to_current);
  assign following_load = following_refresh || (deliver && !crossing && !flight_to_current);

  // fetch the missing word, one at a time
  assign fetch_to_current = !current_ok_next;
  assign fetch_word = read_index_next[11:3] + 9'(!fetch_to_current);
  assign fetch_issue = (fetch_flight == 3'b000) && !stream_start && read_slot_allowed && !(current_ok_next && following_ok_next);

  // Reader clock gates. One fetch is in flight at a time, so its word and destination are held from the
  // issue to the delivery three cycles later.
  logic index_clk;
  logic current_clk;
  logic following_clk;
  logic flight_clk;

  clock_gate index_gate (
    .clk     (clk),
    .enable  (!rst_n || stream_start || stream_shift),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  clock_gate current_gate (
    .clk     (clk),
    .enable  (!rst_n || current_load),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  clock_gate following_gate (
    .clk     (clk),
    .enable  (!rst_n || following_load),
    .scan_en (scan_en),
    .gclk    (following_clk)
  );

  clock_gate flight_gate (
    .clk     (clk),
    .enable  (!rst_n || fetch_issue),
    .scan_en (scan_en),
    .gclk    (flight_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= read_index_next;
    end
  end

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (current_refresh) begin
      current <= pack_next;
    end else if (crossing) begin
      current <= following;
    end else begin
      current <= delivered;
    end
  end

  always_ff @(posedge following_clk or negedge rst_n) begin
    if (!rst_n) begin
      following <= '0;
    end else if (following_refresh) begin
      following <= pack_next;
    end else begin
      following <= delivered;
    end
  end

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_word <= '0;
      flight_to_current <= 1'b0;
    end else begin
      flight_word <= fetch_word;
      flight_to_current <= fetch_to_current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_ok <= 1'b0;
      following_ok <= 1'b0;
      fetch_flight <= '0;
    end else begin
      current_ok <= current_ok_next;
      following_ok <= following_ok_next;
      fetch_flight <= {fetch_flight[1:0] & {2{!stream_start}}, fetch_issue};
    end
  end

  // Port registers beside the macro. Words complete in the cycle after a u_valid
  // at frame_slot 3, never between the write address and the write at slot 0.
  logic        write_slot;
  logic        memory_en;
  logic        memory_wr;
  logic [8:0]  memory_addr;
  logic [15:0] memory_data;

  assign write_slot = next_slot == 5'd0;

  logic address_clk;
  logic data_clk;

  clock_gate address_gate (
    .clk     (clk),
    .enable  (!rst_n || write_slot || fetch_issue),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_en <= 1'b0;
      memory_wr <= 1'b0;
    end else begin
      memory_en <= write_slot || fetch_issue;
      memory_wr <= write_slot;
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_addr <= '0;
    end else if (write_slot) begin
      memory_addr <= pack_word - 9'd1;
    end else begin
      memory_addr <= fetch_word;
    end
  end

  // The read takes most of a cycle, so the data is registered beside the macro, and only in the cycle that
  // brings the word of a fetch.
  clock_gate data_gate (
    .clk     (clk),
    .enable  (!rst_n || fetch_flight[1]),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data_q <= '0;
    end else begin
      memory_data_q <= memory_data;
    end
  end

  sram_1p_512x16 buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (memory_en),
    .wr      (memory_wr),
    .addr    (memory_addr),
    .wr_data (completed),
    .rd_data (memory_data)
  );

endmodule
