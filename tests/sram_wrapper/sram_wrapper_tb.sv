// Lockstep testbench of the two-port bank wrapper as wired in release 1.1 and in release 1.2
`timescale 1ns/1ps

module sram_wrapper_tb;

  localparam real PERIOD = 8.695;
  localparam int CYCLES = 20000;
  localparam int WORDS = 512;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Shared stimulus, scan shift off
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [15:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [15:0] old_data;
  logic [15:0] new_data;

  sram_2p_512x16_old u_old (
    .clk     (clk),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (old_data)
  );

  sram_2p_512x16_new u_new (
    .clk     (clk),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (new_data)
  );

  int writes = 0;
  int reads = 0;
  int known_reads = 0;
  int read_misses = 0;
  int port_a_misses = 0;
  int word_misses = 0;
  int unwritten_words = 0;

  task automatic miss(input string text, input int count);
    if (count <= REPORTED) $error("sram wrapper: %s", text);
  endtask

  // Enables and addresses are drawn anew in every cycle, half of the cycles with each enable high, so that
  // every combination of write and read meets every state the macros can be in.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (old_data !== new_data) begin
        read_misses++;
        miss($sformatf("cycle %0d: B_DOUT %h as wired in 1.1, %h as wired in 1.2", cycle, old_data, new_data),
          read_misses);
      end
      if (u_old.u_macro.A_DOUT !== u_new.u_macro.A_DOUT) begin
        port_a_misses++;
        miss($sformatf("cycle %0d: A_DOUT %h as wired in 1.1, %h as wired in 1.2", cycle, u_old.u_macro.A_DOUT,
          u_new.u_macro.A_DOUT), port_a_misses);
      end
      if (rd_en && cycle > 0) begin
        reads++;
        if (!$isunknown(old_data)) known_reads++;
      end
      wr_en = $urandom_range(1);
      wr_addr = $urandom_range(WORDS - 1);
      wr_data = $urandom;
      rd_en = $urandom_range(1);
      rd_addr = $urandom_range(WORDS - 1);
      if (wr_en) writes++;
    end

    // Final contents
    @(negedge clk);
    for (int address = 0; address < WORDS; address++) begin
      logic [15:0] old_word;
      logic [15:0] new_word;
      old_word = u_old.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      new_word = u_new.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      if ($isunknown(old_word)) unwritten_words++;
      if (old_word !== new_word) begin
        word_misses++;
        miss($sformatf("word %0d: %h as wired in 1.1, %h as wired in 1.2", address, old_word, new_word),
          word_misses);
      end
    end

    // A run that wrote or read too little compares nothing
    begin
      bit covered;
      int misses;
      covered = writes > CYCLES / 4 && known_reads > CYCLES / 4 && unwritten_words == 0;
      misses = read_misses + port_a_misses + word_misses;
      $display("sram wrapper: %s, %0d cycles, %0d writes, %0d reads (%0d of known words), %0d words; %s",
        misses == 0 && covered ? "PASS" : "FAIL", CYCLES, writes, reads, known_reads, WORDS,
        $sformatf("misses: B_DOUT %0d, A_DOUT %0d, memory %0d", read_misses, port_a_misses, word_misses));
      if (!covered) $error("sram wrapper: the run left %0d words unwritten or read too few", unwritten_words);
      if (misses != 0) $fatal(1, "sram wrapper: %0d misses", misses);
    end
    $finish;
  end

endmodule
