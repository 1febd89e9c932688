diff --git a/tb/ivanhoe_tre_tb.sv b/tb/ivanhoe_tre_tb.sv
--- a/tb/ivanhoe_tre_tb.sv
+++ b/tb/ivanhoe_tre_tb.sv
@@ -418,7 +418,7 @@
     logic [31:0] id;
     reg_read(REG_ID, id);
     lanes = id[7:0];
-    if (id[31:8] !== 24'h1A7E01 || lanes < 12 || lanes > 32 || lanes % 4 != 0) begin
+    if (id[31:8] !== 24'h1A7E02 || lanes < 12 || lanes > 32 || lanes % 4 != 0) begin
       bench_fail($sformatf("ID reads 0x%08h", id));
     end
   endtask
@@ -1000,9 +1000,9 @@
     // answers cleared by a reset
     reg_refused(1'b0, 16'h000C, '0, "read of an unlisted address");
     cfg_reset_idle();
-    reg_expect(REG_ID, {24'h1A7E01, 8'(lanes)}, "ID after a clk_cfg reset");
+    reg_expect(REG_ID, {24'h1A7E02, 8'(lanes)}, "ID after a clk_cfg reset");
     cfg_reset_idle();
-    reg_expect(REG_ID, {24'h1A7E01, 8'(lanes)}, "ID after a second clk_cfg reset");
+    reg_expect(REG_ID, {24'h1A7E02, 8'(lanes)}, "ID after a second clk_cfg reset");
 
     run_shift_reset();
   endtask
