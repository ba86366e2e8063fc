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
index f3fd650..05cec88 100644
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
@@ -32,6 +33,12 @@ module sb_ring_node
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
   localparam logic [7:0] ADDR_STATUS  = 8'h02;
 
+  // Leave out the watermark bits above WATERMARK_MAX's highest
+  // Saturation always writes them 0, so they read 0.
+  localparam int          WATERMARK_BITS     = $clog2(int'(WATERMARK_MAX) + 1);
+  localparam logic [31:0] WATERMARK_UNSTORED = 32'h0000_003f & ~((32'd1 << WATERMARK_BITS) - 32'd1);
+  localparam logic [31:0] STORED_MASK        = CONTROL_MASK & ~WATERMARK_UNSTORED;
+
   logic ring_rst_sync_n;
   logic core_alive_ring;
   logic ring_alive_core;
@@ -40,6 +47,8 @@ module sb_ring_node
 
   logic        selected;
   logic        control_write;
+  logic [5:0]  watermark_written;
+  logic [31:0] control_written;
   logic [31:0] read_value;
   logic [31:0] control_ring;
   logic [31:0] status_ring;
@@ -90,6 +99,10 @@ module sb_ring_node
   assign selected      = ring_in_valid & (ring_in_node == node_id);
   assign control_write = selected & ring_in_write & (ring_in_addr == ADDR_CONTROL);
 
+  // Limit the watermark field to WATERMARK_MAX
+  assign watermark_written = (ring_in_data[5:0] > WATERMARK_MAX) ? WATERMARK_MAX : ring_in_data[5:0];
+  assign control_written   = {ring_in_data[31:6], watermark_written};
+
   always_comb begin
     case (ring_in_addr)
       ADDR_ID:      read_value = {16'h5342, 8'h01, 4'h0, node_id};
@@ -103,11 +116,11 @@ module sb_ring_node
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_sync_n) begin
       out_valid    <= 1'b0;
-      control_ring <= CONTROL_RESET;
+      control_ring <= CONTROL_RESET & ~WATERMARK_UNSTORED;
     end else begin
       out_valid <= ring_in_valid;
       if (control_write) begin
-        control_ring <= (control_ring & ~CONTROL_MASK) | (ring_in_data & CONTROL_MASK);
+        control_ring <= (control_ring & ~STORED_MASK) | (control_written & STORED_MASK);
       end
     end
   end
