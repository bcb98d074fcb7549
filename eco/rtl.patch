diff --git a/rtl/oqu_regs.sv b/rtl/oqu_regs.sv
index 4070593..555c68a 100644
--- a/rtl/oqu_regs.sv
+++ b/rtl/oqu_regs.sv
@@ -41,7 +41,8 @@ module oqu_regs (
   output logic [23:0] clear_depth
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4F51_0001;
+  // Revision 2: a write to a counter clears it
+  localparam logic [31:0] IDENTIFIER = 32'h4F51_0002;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -68,6 +69,9 @@ module oqu_regs (
   logic [31:0] write_holding;
   logic        write_status;
   logic        write_clear_depth;
+  logic        clear_item_count;
+  logic        clear_stall_count;
+  logic        clear_result_count;
 
   // Synchronizers from hclk
   oqu_sync2 #(
@@ -120,6 +124,9 @@ module oqu_regs (
 
   assign write_status = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd1;
   assign write_clear_depth = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd2;
+  assign clear_item_count = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd3;
+  assign clear_stall_count = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd4;
+  assign clear_result_count = state == ACCESS_EXECUTE && clk_ready && access_write && access_address[11:2] == 10'd5;
 
   // Access sequencing
   always_ff @(posedge clk) begin
@@ -211,20 +218,27 @@ module oqu_regs (
     end
   end
 
-  // Counters
+  // Counters. A write clears its counter; an event counted on the same edge
+  // starts the new interval, so the counter then reads 1.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       item_count <= 32'd0;
       stall_count <= 32'd0;
       result_count <= 32'd0;
     end else begin
-      if (item_accepted) begin
+      if (clear_item_count) begin
+        item_count <= {31'd0, item_accepted};
+      end else if (item_accepted) begin
         item_count <= item_count + 32'd1;
       end
-      if (stall_cycle) begin
+      if (clear_stall_count) begin
+        stall_count <= {31'd0, stall_cycle};
+      end else if (stall_cycle) begin
         stall_count <= stall_count + 32'd1;
       end
-      if (result_sent) begin
+      if (clear_result_count) begin
+        result_count <= {31'd0, result_sent};
+      end else if (result_sent) begin
         result_count <= result_count + 32'd1;
       end
     end
