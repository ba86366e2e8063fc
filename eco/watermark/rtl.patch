diff --git a/rtl/sb_bank.sv b/rtl/sb_bank.sv
index 71b1578..522a4a2 100644
--- a/rtl/sb_bank.sv
+++ b/rtl/sb_bank.sv
@@ -411,7 +411,8 @@ module sb_bank
   assign status = {20'd0, system_zero, device_zero, drain_wait, store_hold_q, 2'd0, valid_count};
 
   sb_ring_node #(
-    .CONTROL_RESET (32'(LINES / 2))
+    .CONTROL_RESET (32'(LINES / 2)),
+    .WATERMARK_MAX (6'(LINES - HOLD_MARGIN))
   ) u_ring_node (
     .ring_clk        (ring_clk),
     .ring_rst_n      (ring_rst_n),
diff --git a/rtl/sb_ring_node.sv b/rtl/sb_ring_node.sv
index f3fd650..9ce78d1 100644
--- a/rtl/sb_ring_node.sv
+++ b/rtl/sb_ring_node.sv
@@ -4,7 +4,8 @@ module sb_ring_node
   import sb_pkg::*;
 #(
   parameter logic [31:0] CONTROL_RESET = 32'h0000_0000,
-  parameter logic [31:0] CONTROL_MASK  = 32'h0000_013f
+  parameter logic [31:0] CONTROL_MASK  = 32'h0000_013f,
+  parameter logic [5:0]  WATERMARK_MAX = 6'd63
 ) (
   input  logic       ring_clk,
   input  logic       ring_rst_n,
@@ -40,6 +41,8 @@ module sb_ring_node
 
   logic        selected;
   logic        control_write;
+  logic [5:0]  watermark_written;
+  logic [31:0] control_written;
   logic [31:0] read_value;
   logic [31:0] control_ring;
   logic [31:0] status_ring;
@@ -90,6 +93,10 @@ module sb_ring_node
   assign selected      = ring_in_valid & (ring_in_node == node_id);
   assign control_write = selected & ring_in_write & (ring_in_addr == ADDR_CONTROL);
 
+  // Limit the watermark field to WATERMARK_MAX
+  assign watermark_written = (ring_in_data[5:0] > WATERMARK_MAX) ? WATERMARK_MAX : ring_in_data[5:0];
+  assign control_written   = {ring_in_data[31:6], watermark_written};
+
   always_comb begin
     case (ring_in_addr)
       ADDR_ID:      read_value = {16'h5342, 8'h01, 4'h0, node_id};
@@ -107,7 +114,7 @@ module sb_ring_node
     end else begin
       out_valid <= ring_in_valid;
       if (control_write) begin
-        control_ring <= (control_ring & ~CONTROL_MASK) | (ring_in_data & CONTROL_MASK);
+        control_ring <= (control_ring & ~CONTROL_MASK) | (control_written & CONTROL_MASK);
       end
     end
   end
