diff -ru a/tb/README b/tb/README
--- a/tb/README
+++ b/tb/README
@@ -20,7 +20,8 @@
   0 to 10 cycles and every start frame in a window on the frame grid of the
   core reset, and requires one to match exactly.
 
-Runs are selected with +test=NAME; +rx_phase=F sets the rx_fclk phase as a
+Runs are selected with +test=NAME, and +then=NAME runs a second test in the
+same simulation after the first; +rx_phase=F sets the rx_fclk phase as a
 fraction of the period, +rx_ppm=P its drift, +seed=N the random seed.
 
 | Run       | Checks |
@@ -34,7 +35,8 @@
 | slips     | rx_rst_n in TRACK across an rx_fclk period, in SWEEP just before a clk_core edge and across both clocks' periods; core_rst_n across an rx_fclk period |
 | resets    | each reset alone mid-traffic at its minimum length, each reset in each 10 ns of a read and a write, apb_rst_n in 2.5 ns steps across a read and a write, all resets together from random states, the first access after each reset |
 | registers | reset values, field masks, read-only and unmapped addresses, W1C and W1P, START with ABORT, HOLD, LAT, clamps up to the try limit, a clamp without AUTO |
-| drift     | rx_fclk drifting by +rx_ppm: slips counted in TRACK without a drop of ec_ref_valid, repeated acquisitions |
+| drift     | rx_fclk drifting by +rx_ppm: slips counted in TRACK without a drop of ec_ref_valid and with RESTART clear, repeated acquisitions |
+| restart   | ID, rx_rst_n of 40 ns and 1 us in TRACK with RESTART read against SLIP, SLIPS and STATUS.FIFO_RUN, a restart swept across the write that clears it, clearing by writes, RESTART kept over apb_rst_n and cleared by core_rst_n, core_rst_n and rx_rst_n together at their minimum lengths with rx_rst_n rising from 100 ns before to 80 ns after core_rst_n |
 
 The run's last line is BENCH PASS only when every check passed. A watchdog ends
 a run that exceeds its cycle budget with BENCH FAIL.
diff -ru a/tb/dalry_eca_tb.sv b/tb/dalry_eca_tb.sv
--- a/tb/dalry_eca_tb.sv
+++ b/tb/dalry_eca_tb.sv
@@ -37,6 +37,7 @@
   localparam int EVENT_SLIP = 32'h08;
   localparam int EVENT_REACQ_LIMIT = 32'h10;
   localparam int EVENT_SW_CLAMP = 32'h20;
+  localparam int EVENT_RESTART = 32'h40;
 
   localparam int STATE_IDLE = 0;
   localparam int STATE_FILL = 1;
@@ -44,7 +45,7 @@
   localparam int STATE_ALIGN = 3;
   localparam int STATE_TRACK = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'hECA1_0001;
+  localparam logic [31:0] ID_VALUE = 32'hECA1_0002;
   localparam logic [31:0] LOOP_RESET = 32'h0000_160C;
 
   // read-write registers: address, reset value, writable bits
@@ -113,6 +114,7 @@
 
   // run settings
   string test_name = "workload";
+  string then_name = "";
   real core_period = 8.695;
   real rx_period;
   real rx_offset_fraction = 0.37;
@@ -1322,7 +1324,7 @@
   endtask
 
   task automatic clear_events();
-    reg_write(REG_EVENTS, 32'h3F);
+    reg_write(REG_EVENTS, 32'h7F);
   endtask
 
   task automatic startup();
@@ -1350,6 +1352,7 @@
   initial begin
     int value;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("rx_phase=%f", rx_offset_fraction));
     void'($value$plusargs("rx_ppm=%f", rx_ppm));
     if ($value$plusargs("seed=%d", value)) seed = value;
@@ -1370,6 +1373,7 @@
       end
     join_none
     run_test(test_name);
+    if (then_name != "") run_test(then_name);
     wait_cycles(24);
     run_checker();
     if (readbacks.size() > 0) fail($sformatf("%0d register readbacks left unchecked", readbacks.size()));
diff -ru a/tb/dalry_eca_tb_tests.svh b/tb/dalry_eca_tb_tests.svh
--- a/tb/dalry_eca_tb_tests.svh
+++ b/tb/dalry_eca_tb_tests.svh
@@ -30,7 +30,8 @@
     expect_true(value[2:0] == STATE_IDLE && value[22:8] == 0 && value[4] == 0,
                 $sformatf("%s: STATUS %h after reset", label, value));
     reg_read(REG_EVENTS, value);
-    expect_true((value & ~EVENT_SLIP) == 0, $sformatf("%s: EVENTS %h after reset", label, value));
+    expect_true((value & ~(EVENT_SLIP | EVENT_RESTART)) == 0, $sformatf("%s: EVENTS %h after reset", label, value));
+    expect_true(value[6] == value[3], $sformatf("%s: EVENTS %h, RESTART and SLIP differ after reset", label, value));
     reg_read(REG_RESULT, value);
     expect_true(value == 0, $sformatf("%s: RESULT %h after reset", label, value));
     reg_read(REG_PEAK, value);
@@ -514,6 +515,7 @@
     int state;
     logic [31:0] status;
     bit reached;
+    clear_events();
     configure(40, passes, 0, 64);
     read_slips(slips_before);
     cancel_mode = CANCEL_OFF;
@@ -536,6 +538,7 @@
     read_slips(slips_after);
     expect_true(slips_after == slips_before + 1, $sformatf("%s: SLIPS went from %0d to %0d", label, slips_before,
                                                            slips_after));
+    check_events(label, EVENT_SLIP | EVENT_RESTART, 0);
     run_checker();
   endtask
 
@@ -570,6 +573,7 @@
                   $sformatf("rx reset %0d in TRACK: SLIPS %0d to %0d, STATUS %h", i, slips_before, slips_after,
                             status));
       check_events($sformatf("rx reset %0d in TRACK", i), EVENT_SLIP, EVENT_CLAMP);
+      check_events($sformatf("rx reset %0d in TRACK, restart", i), EVENT_RESTART, 0);
       expect_valid_held(first, cyc - 8, $sformatf("rx reset %0d in TRACK", i));
       run_checker();
     end
@@ -605,6 +609,7 @@
       expect_true(tracked && found == 50, $sformatf("core reset at rx phase %0d/4: lag %0d", i, found));
       read_slips(slips_after);
       expect_true(slips_after <= 1, $sformatf("core reset at rx phase %0d/4: %0d slips", i, slips_after));
+      check_events($sformatf("core reset at rx phase %0d/4", i), 0, EVENT_RESTART);
     end
   endtask
 
@@ -633,6 +638,7 @@
     expect_true(tracked && lag >= 49 && lag <= 51, $sformatf("drift: lag %0d", lag));
     cancel_mode = CANCEL_ECHO;
     read_slips(slips_before);
+    clear_events();
     first = cyc;
     wait_cycles(50000);
     read_slips(slips_after);
@@ -640,6 +646,7 @@
     expect_true(state == STATE_TRACK, $sformatf("drift: STATUS %h after 50,000 cycles", status));
     expect_true(slips_after > slips_before, $sformatf("drift: no slip in 50,000 cycles (SLIPS %0d)", slips_after));
     expect_valid_held(first, cyc - 8, "drift in TRACK");
+    check_events("drift in TRACK", EVENT_SLIP, EVENT_RESTART);
     $display("drift: %0d slips in 50,000 cycles of TRACK", slips_after - slips_before);
     for (int i = 0; i < 6; i++) begin
       cancel_mode = CANCEL_OFF;
@@ -794,6 +801,7 @@
 
     // rx_rst_n alone, mid-traffic, minimum length
     read_slips(slips_before);
+    clear_events();
     first = cyc;
     #(1.7);
     rx_reset_pulse(40.0);
@@ -802,6 +810,7 @@
     read_slips(slips_after);
     expect_true(slips_after == slips_before + 1, $sformatf("rx_rst_n in TRACK: SLIPS %0d to %0d", slips_before,
                                                            slips_after));
+    check_events("rx_rst_n in TRACK", EVENT_SLIP | EVENT_RESTART, 0);
     expect_valid_held(first, cyc - 8, "rx_rst_n in TRACK");
     read_status(state, status);
     expect_true(state == STATE_TRACK, $sformatf("rx_rst_n in TRACK: STATUS %h", status));
@@ -1077,6 +1086,296 @@
     expect_true(state == STATE_IDLE && !ec_ref_valid, $sformatf("ABORT in TRACK: STATUS %h", status));
   endtask
 
+  // ------------------------------------------------------------------
+  // restart: EVENTS.RESTART against SLIP, SLIPS and STATUS.FIFO_RUN
+  // ------------------------------------------------------------------
+  typedef struct {
+    bit events;
+    logic [31:0] value;
+  } fifo_read_t;
+
+  fifo_read_t fifo_reads [$];
+  int restart_orders = 0;
+  localparam int CLEAR_STEPS = 24;
+
+  // STATUS and EVENTS in turn until edge `last_edge`; reads refused while the core leaves reset are dropped
+  task automatic poll_fifo(int last_edge);
+    fifo_reads.delete();
+    while (cyc < last_edge) begin
+      for (int e = 0; e < 2; e++) begin
+        logic [31:0] rdata;
+        bit slverr;
+        int outcome;
+        real done_time;
+        fifo_read_t sample;
+        apb_transfer(0, e ? REG_EVENTS : REG_STATUS, 0, rdata, slverr, outcome, done_time);
+        if (outcome == APB_DONE && !slverr) begin
+          sample.events = e[0];
+          sample.value = rdata;
+          fifo_reads.push_back(sample);
+        end
+      end
+    end
+  endtask
+
+  // Reads of one register are taken at increasing edges, and the core takes each read at a single edge. So an
+  // EVENTS read ahead of a STATUS read with FIFO_RUN low was taken before the restart, and one behind the STATUS
+  // read that shows FIFO_RUN high again was taken at least one edge after it.
+  function automatic void check_fifo_reads(string label, bit restarted, bit running_before);
+    int last_stopped;
+    int running_again;
+    bit started;
+    last_stopped = -1;
+    running_again = -1;
+    started = 0;
+    foreach (fifo_reads[i])
+      if (!fifo_reads[i].events) begin
+        if (!fifo_reads[i].value[6]) last_stopped = i;
+        else started = 1;
+      end
+    if (last_stopped >= 0 || !running_before)
+      for (int i = last_stopped + 1; i < fifo_reads.size() && running_again < 0; i++)
+        if (!fifo_reads[i].events && fifo_reads[i].value[6]) running_again = i;
+    expect_true(started, $sformatf("%s: STATUS never showed FIFO_RUN in %0d reads", label, fifo_reads.size()));
+    foreach (fifo_reads[i]) begin
+      logic [31:0] value;
+      if (!fifo_reads[i].events) continue;
+      value = fifo_reads[i].value;
+      expect_true(value[6] == value[3], $sformatf("%s: EVENTS %h in read %0d, RESTART and SLIP differ", label, value,
+                                                  i));
+      if (!restarted || i < last_stopped)
+        expect_true(!value[6] && !value[3],
+                    $sformatf("%s: EVENTS %h in read %0d, set while the FIFO has not restarted (FIFO_RUN low in read %0d)",
+                              label, value, i, last_stopped));
+      else if (running_again >= 0 && i > running_again)
+        expect_true(value[6] && value[3],
+                    $sformatf("%s: EVENTS %h in read %0d, clear after the restart (FIFO_RUN high in read %0d)", label,
+                              value, i, running_again));
+    end
+    if (restarted && last_stopped >= 0 && running_again > last_stopped && running_again + 1 < fifo_reads.size())
+      restart_orders++;
+  endfunction
+
+  // rx_rst_n alone in TRACK with traffic
+  task automatic restart_in_track(string label, real length, real phase);
+    int slips_before;
+    int slips_after;
+    int first;
+    int state;
+    logic [31:0] status;
+    read_slips(slips_before);
+    clear_events();
+    first = cyc;
+    @(posedge rx_fclk);
+    #(phase * rx_period + 0.05);
+    fork
+      rx_reset_pulse(length);
+      poll_fifo(cyc + $rtoi(length / core_period) + 80);
+    join
+    read_slips(slips_after);
+    expect_true(slips_after == slips_before + 1, $sformatf("%s: SLIPS %0d to %0d", label, slips_before, slips_after));
+    check_events(label, EVENT_SLIP | EVENT_RESTART, 0);
+    check_fifo_reads(label, 1, 1);
+    read_status(state, status);
+    expect_true(state == STATE_TRACK && status[6], $sformatf("%s: STATUS %h", label, status));
+    expect_valid_held(first, cyc - 8, label);
+    run_checker();
+  endtask
+
+  // The clearing write and a restart swept across each other a core period a step. The write starts at a clk_apb
+  // edge 3.0 to 5.7 ns after a clk_core rise and the pulse at a fixed phase, so the restart moves by one edge
+  // against the clearing edge from step to step and meets it in exactly one step. SLIP sets at the same edge and
+  // is cleared by the same write, so RESTART must read the same as SLIP in every step.
+  task automatic restart_against_clear();
+    string pattern;
+    int first_set;
+    int last_clear;
+    int slips_before;
+    int slips_after;
+    read_slips(slips_before);
+    pattern = "";
+    first_set = CLEAR_STEPS;
+    last_clear = -1;
+    for (int step = 0; step < CLEAR_STEPS; step++) begin
+      realtime phase;
+      realtime core_edge;
+      logic [31:0] events;
+      clear_events();
+      wait_cycles(8);
+      do begin
+        @(negedge clk_apb);
+        phase = $realtime - core_period / 2.0;
+        phase = phase - core_period * $floor(phase / core_period);
+      end while (phase < 3.0 || phase >= 5.7);
+      core_edge = $realtime - phase;
+      fork
+        begin
+          #(10.0 * apb_period - 1.0);
+          reg_write(REG_EVENTS, EVENT_SLIP | EVENT_RESTART);
+        end
+        begin
+          #(core_edge + real'(step + 1) * core_period + 2.0 - $realtime);
+          rx_reset_pulse(40.0);
+        end
+      join
+      wait_cycles(40);
+      reg_read(REG_EVENTS, events);
+      expect_true(events[6] == events[3], $sformatf("restart against the clearing write, step %0d: EVENTS %h", step,
+                                                    events));
+      pattern = {pattern, events[6] ? "1" : "0"};
+      if (events[6] && step < first_set) first_set = step;
+      if (!events[6]) last_clear = step;
+    end
+    $display("restart against the clearing write: RESTART after each step %s", pattern);
+    expect_true(last_clear >= 0 && first_set < CLEAR_STEPS && last_clear < first_set,
+                $sformatf("restart against the clearing write: steps %s do not pass from cleared to set once", pattern));
+    read_slips(slips_after);
+    expect_true(slips_after == slips_before + CLEAR_STEPS, $sformatf("restart against the clearing write: SLIPS %0d to %0d",
+                                                               slips_before, slips_after));
+  endtask
+
+  // Clearing by writes, kept over apb_rst_n, cleared by core_rst_n
+  task automatic restart_clearing();
+    logic [31:0] value;
+    clear_events();
+    rx_reset_pulse(40.0);
+    wait_cycles(40);
+    check_events("restart before the clearing writes", EVENT_SLIP | EVENT_RESTART, 0);
+    reg_write(REG_EVENTS, ~EVENT_RESTART);
+    check_events("EVENTS write of zero to RESTART", EVENT_RESTART, EVENT_SLIP);
+    reg_write(REG_EVENTS, EVENT_RESTART);
+    check_events("EVENTS write of one to RESTART", 0, EVENT_RESTART);
+
+    rx_reset_pulse(40.0);
+    wait_cycles(40);
+    check_events("restart before apb_rst_n", EVENT_SLIP | EVENT_RESTART, 0);
+    @(negedge clk_apb);
+    #(3.3);
+    apb_rst_n = 0;
+    #(60.0);
+    apb_rst_n = 1;
+    first_access("after apb_rst_n with RESTART set", 0);
+    check_events("after apb_rst_n", EVENT_SLIP | EVENT_RESTART, 0);
+
+    // the FIFO's start after core_rst_n sets neither bit
+    core_reset_pulse(100.0);
+    poll_fifo(cyc + 160);
+    check_fifo_reads("start after core_rst_n", 0, 0);
+    wait_core_ready();
+    check_events("after core_rst_n", 0, EVENT_SLIP | EVENT_RESTART);
+  endtask
+
+  // core_rst_n (100 ns) and rx_rst_n (40 ns) from a random state, rx_rst_n rising `gap` ns after core_rst_n
+  task automatic resets_together_at_minimum(int trial, real gap);
+    string label;
+    int wait_random;
+    real rx_delay;
+    real core_delay;
+    logic [31:0] events;
+    int slips;
+    int orders;
+    label = $sformatf("resets together at minimum length %0d, rx_rst_n rising %0.2f ns after core_rst_n", trial, gap);
+    set_loop(8, 17, 0, CTRL_AUTO);
+    configure(random_range(0, 60), random_range(1, 2), 0, random_range(16, 64));
+    reg_write(REG_THRESH, random_range(16, 600));
+    config_threshold = int'(rw_shadow[3]);
+    cancel_mode = (trial % 2) ? CANCEL_RANDOM : CANCEL_ECHO;
+    tx_mode = TX_SIGNAL;
+    reg_write(REG_CTRL, ctrl_bits | CTRL_START);
+    wait_random = random_range(10, 5000);
+    wait_cycles(wait_random);
+    #(random_unit() * core_period);
+    rx_delay = (gap + 60.0 > 0.0) ? gap + 60.0 : 0.0;
+    core_delay = (gap + 60.0 > 0.0) ? 0.0 : -(gap + 60.0);
+    fork
+      begin
+        #(core_delay);
+        core_reset_pulse(100.0);
+      end
+      begin
+        #(rx_delay);
+        rx_reset_pulse(40.0);
+      end
+    join
+    poll_fifo(cyc + 160);
+    reg_read(REG_EVENTS, events);
+    read_slips(slips);
+    expect_true((events & ~(EVENT_SLIP | EVENT_RESTART)) == 0 && events[6] == events[3] && slips == int'(events[3]),
+                $sformatf("%s: EVENTS %h, SLIPS %0d", label, events, slips));
+    if (gap <= -core_period)
+      expect_true(!events[6] && !events[3], $sformatf("%s: EVENTS %h, no slip expected", label, events));
+    if (gap >= core_period)
+      expect_true(events[6] && events[3], $sformatf("%s: EVENTS %h, a restart expected", label, events));
+    orders = restart_orders;
+    check_fifo_reads(label, events[3], 0);
+    $display("%s: %s after %0d cycles in the random state%s", label, events[3] ? "restart" : "no slip", wait_random,
+             (restart_orders > orders) ? ", between reads of FIFO_RUN low and high" : "");
+  endtask
+
+  task automatic test_restart();
+    logic [31:0] value;
+    real gaps [12];
+    int orders;
+    timeout_cycles = cyc + 80000;
+    afe_mode = AFE_ECHO;
+    afe_noise = 3.0;
+    auto_align_delay = -1;
+    align_unknown_ok = 0;
+
+    // all resets, rx_rst_n released first
+    begin
+      int first;
+      first = cyc;
+      core_rst_n = 0;
+      rx_rst_n = 0;
+      apb_rst_n = 0;
+      tx_mode = TX_OFF;
+      cancel_mode = CANCEL_OFF;
+      #(100.0);
+      apb_rst_n = 1;
+      rx_rst_n = 1;
+      #(23.0);
+      @(negedge clk_core);
+      #(core_period / 4.0);
+      core_reset_release(first);
+      wait_core_ready();
+    end
+    read_lanes();
+    reg_read(REG_ID, value);
+    expect_true(value == ID_VALUE, $sformatf("ID reads %h, expected %h", value, ID_VALUE));
+    check_reset_values("restart, after reset");
+
+    tx_mode = TX_SIGNAL;
+    set_loop(8, 17, 0, CTRL_AUTO);
+    configure(40, 1, 0, 64);
+    start_tracking_echo(50, 0.5, 0, "restart, first acquisition");
+    calibrate_latency();
+    wait_cycles(300);
+
+    // rx_rst_n alone in TRACK
+    for (int i = 0; i < 4; i++)
+      restart_in_track($sformatf("rx_rst_n of 40 ns in TRACK at rx phase %0d/4", i), 40.0, real'(i) / 4.0);
+    orders = restart_orders;
+    restart_in_track("rx_rst_n of 1 us in TRACK", 1000.0, 0.3);
+    expect_true(restart_orders > orders, "rx_rst_n of 1 us in TRACK: no read of STATUS saw the FIFO stopped");
+
+    // clearing
+    restart_against_clear();
+    restart_clearing();
+
+    // both resets together at their minimum lengths
+    align_unknown_ok = 1;
+    gaps = '{-100.0, -50.0, -20.0, -core_period - 0.1, -core_period / 2.0, 0.0, core_period / 2.0,
+             core_period + 0.1, 20.0, 40.0, 60.0, 80.0};
+    orders = restart_orders;
+    foreach (gaps[i]) resets_together_at_minimum(i, gaps[i]);
+    cancel_mode = CANCEL_OFF;
+    align_unknown_ok = 0;
+    $display("restart: %0d restarts after resets together seen between reads of FIFO_RUN low and high",
+             restart_orders - orders);
+    expect_true(restart_orders > orders, "resets together: no restart was seen between reads of FIFO_RUN low and high");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1089,6 +1388,7 @@
       "drift": test_drift();
       "resets": test_resets();
       "registers": test_registers();
+      "restart": test_restart();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ru a/tests/rx_reset/rx_reset_tb.sv b/tests/rx_reset/rx_reset_tb.sv
--- a/tests/rx_reset/rx_reset_tb.sv
+++ b/tests/rx_reset/rx_reset_tb.sv
@@ -443,7 +443,8 @@
     end
     read_register(ADDR_EVENTS, register);
     if (register[3] !== 1'b1) miss("event", $sformatf("%s: EVENTS.SLIP not set", pulse_name));
-    write_register(ADDR_EVENTS, 32'h8);
+    if (register[6] !== 1'b1) miss("restart bit", $sformatf("%s: EVENTS.RESTART not set", pulse_name));
+    write_register(ADDR_EVENTS, 32'h48);
     repeat ($urandom_range(8)) @(posedge clk_core);
     if (dut.u_csr.events[3] !== 1'b0) miss("event", $sformatf("%s: EVENTS.SLIP not cleared", pulse_name));
     slips_counted = dut.u_csr.slips;
