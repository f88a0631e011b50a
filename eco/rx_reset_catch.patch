--- a/rtl/dalry_eca.sv
+++ b/rtl/dalry_eca.sv
@@ -78,13 +78,24 @@
     .q(core_up_apb)
   );
 
+  // An rx_rst_n pulse shorter than a core period clears the FIFO write side at once. The catch holds it low
+  // until two core edges after the pulse ends, so the read side's synchronizer always sees it.
+  logic rx_rst_n_caught;
+
+  reset_sync u_rx_reset_catch (
+    .clk(clk_core),
+    .rst_n_in(rx_rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(rx_rst_n_caught)
+  );
+
   sync_2ff #(
     .WIDTH(1),
     .RESET_VALUE(1'b1)
   ) u_rx_reset_core (
     .clk(clk_core),
     .rst_n(core_rst_n_sync),
-    .d(rx_rst_n),
+    .d(rx_rst_n_caught),
     .q(rx_rst_n_core)
   );
 
