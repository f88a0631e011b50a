--- a/rtl/sram_2p_512x16.sv
+++ b/rtl/sram_2p_512x16.sv
@@ -11,20 +11,20 @@
 );
 
   // Enables off in scan shift
-  // A read is selected by B_MEN alone. B_REN stays high outside scan shift, since the macro draws no read energy
-  // in a cycle whose B_MEN is low.
+  // Each access is selected by its port's MEN alone. A_WEN and B_REN stay high outside scan shift, so that the
+  // macro's power tables, which treat MEN and WEN or REN as unrelated, count each access at its real rate.
   logic write_enable;
   logic read_enable;
-  logic read_port_on;
+  logic port_on;
 
   assign write_enable = wr_en & ~scan_en;
   assign read_enable = rd_en & ~scan_en;
-  assign read_port_on = ~scan_en;
+  assign port_on = ~scan_en;
 
   RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
+    .A_WEN       (port_on),
     .A_REN       (1'b0),
     .A_ADDR      (wr_addr),
     .A_DIN       (wr_data),
@@ -42,7 +42,7 @@
     .B_CLK       (clk),
     .B_MEN       (read_enable),
     .B_WEN       (1'b0),
-    .B_REN       (read_port_on),
+    .B_REN       (port_on),
     .B_ADDR      (rd_addr),
     .B_DIN       (16'd0),
     .B_DLY       (1'b1),
