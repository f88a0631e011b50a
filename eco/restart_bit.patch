diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -57,7 +57,8 @@
   input  logic        clamp_event,
   input  logic        slip_event,
   input  logic        reacq_limit_event,
-  input  logic        sw_clamp_event
+  input  logic        sw_clamp_event,
+  input  logic        restart_event
 );
 
   localparam logic [9:0] ADDR_ID = 10'h00;
@@ -78,14 +79,14 @@
   localparam logic [9:0] ADDR_INTEG = 10'h0F;
   localparam logic [9:0] ADDR_CONFIG = 10'h10;
 
-  localparam logic [31:0] BLOCK_ID = 32'hECA1_0001;
+  localparam logic [31:0] BLOCK_ID = 32'hECA1_0002;
 
   logic        req_sync;
   logic        take;
   logic        write;
   logic        mapped;
   logic [31:0] read_value;
-  logic [5:0]  events;
+  logic [6:0]  events;
   logic [15:0] slips;
 
   // Request synchronizer
@@ -145,7 +146,7 @@
         read_value[11:8] = tries;
         read_value[22:16] = pass_index;
       end
-      ADDR_EVENTS: read_value[5:0] = events;
+      ADDR_EVENTS: read_value[6:0] = events;
       ADDR_SWEEP: begin
         read_value[9:0] = lag_first;
         read_value[22:16] = passes;
@@ -308,11 +309,12 @@
   end
 
   // Sticky events, clocked only by a new event or a write to EVENTS
-  logic [5:0] event_set;
+  logic [6:0] event_set;
   logic       events_write;
   logic       events_clk;
 
-  assign event_set = {sw_clamp_event, reacq_limit_event, slip_event, clamp_event, no_peak_event, lag_range_event};
+  assign event_set = {restart_event, sw_clamp_event, reacq_limit_event, slip_event, clamp_event, no_peak_event,
+                       lag_range_event};
   assign events_write = write && req_addr == ADDR_EVENTS;
 
   clock_gate u_events_gate (
@@ -326,7 +328,7 @@
     if (!rst_n) begin
       events <= '0;
     end else begin
-      events <= (events & ~(events_write ? req_wdata[5:0] : 6'b0)) | event_set;
+      events <= (events & ~(events_write ? req_wdata[6:0] : 7'b0)) | event_set;
     end
   end
 
diff -ru a/rtl/dalry_eca.sv b/rtl/dalry_eca.sv
--- a/rtl/dalry_eca.sv
+++ b/rtl/dalry_eca.sv
@@ -137,6 +137,7 @@
   logic [11:0] rx_data;
   logic        fifo_running;
   logic        slip;
+  logic        fifo_restart;
   logic signed [13:0] x_sample;
   logic        x_valid;
 
@@ -157,7 +158,8 @@
     .rd_clear(!rx_rst_n_core),
     .rd_data(rx_data),
     .running(fifo_running),
-    .slip(slip)
+    .slip(slip),
+    .restart(fifo_restart)
   );
 
   decimator #(
@@ -409,7 +411,8 @@
     .clamp_event(clamp_hit),
     .slip_event(slip),
     .reacq_limit_event(reacq_limit_event),
-    .sw_clamp_event(sw_clamped)
+    .sw_clamp_event(sw_clamped),
+    .restart_event(fifo_restart)
   );
 
   // Scan chains are stitched in the layout
diff -ru a/rtl/rx_fifo.sv b/rtl/rx_fifo.sv
--- a/rtl/rx_fifo.sv
+++ b/rtl/rx_fifo.sv
@@ -12,7 +12,8 @@
   input  logic        rd_clear,
   output logic [11:0] rd_data,
   output logic        running,
-  output logic        slip
+  output logic        slip,
+  output logic        restart
 );
 
   logic [11:0] entries [8];
@@ -125,4 +126,13 @@
     end
   end
 
+  // restart flag, with the slip of a restart only
+  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
+    if (!rd_rst_n) begin
+      restart <= 1'b0;
+    end else begin
+      restart <= !rd_clear && !running && can_start && restart_pending;
+    end
+  end
+
 endmodule
