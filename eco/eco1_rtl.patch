diff --git a/rtl/capture.sv b/rtl/capture.sv
index 3000587..a0b5c57 100644
--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -1,4 +1,6 @@
-module capture (
+module capture #(
+  parameter int DROP_WIDTH = 32
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        rst_port,
@@ -11,7 +13,7 @@ module capture (
   input  logic [11:0] cap_words,
   output logic        cap_armed,
   output logic [11:0] cap_written,
-  output logic [31:0] cap_dropped,
+  output logic [DROP_WIDTH-1:0] cap_dropped,
   output logic        write_valid,
   output logic [3:0]  write_bank,
   output logic [7:0]  write_row,
@@ -80,11 +82,16 @@ module capture (
   assign cap_armed = armed;
 
   // drop counter
+  // The count holds at all ones. Only the drop term of the enable is qualified, because the count clears on a
+  // gated edge and a core reset must still reach a saturated count.
   logic drop_clk;
+  logic drop_full;
+
+  assign drop_full = &cap_dropped;
 
   clock_gate u_drop_gate (
     .clk         (clk),
-    .enable      (rst || (beat_valid && !armed)),
+    .enable      (rst || (beat_valid && !armed && !drop_full)),
     .test_enable (scan_en),
     .gclk        (drop_clk)
   );
@@ -93,7 +100,7 @@ module capture (
     if (rst) begin
       cap_dropped <= '0;
     end else begin
-      cap_dropped <= cap_dropped + 32'd1;
+      cap_dropped <= cap_dropped + DROP_WIDTH'(1);
     end
   end
 
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index fa38480..6ce372e 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -65,7 +65,7 @@ module reg_file #(
   localparam logic [15:0] ADDR_STALLS       = 16'h0018;
   localparam logic [15:0] ADDR_BACKPRESSURE = 16'h0019;
 
-  localparam logic [31:0] ID_VALUE = {16'h1A7E, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h1A7E, 8'h02, 8'(LANES)};
   localparam int          BUFFER_WORDS = 2560;
 
   // groups = floor(y / d) with y = (window + LANES - 1) / 4 and d = LANES / 4, by a reciprocal
