diff -u a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -6,7 +6,7 @@
 
   localparam real CORE_PERIOD = 0.909;
   localparam real REG_PERIOD = 5.0;
-  localparam logic [31:0] ID_VALUE = 32'h5350_0120;
+  localparam logic [31:0] ID_VALUE = 32'h5350_0220;
 
   logic clk_core = 1'b0;
   logic clk_reg = 1'b0;
@@ -162,7 +162,10 @@
     access(1'b0, 8'h02, 32'd0, read_value);
     if (read_value !== 32'h1)
       error($sformatf("STATUS read 0x%08h, expected 0x1", read_value));
-    $display("reset_x_tb: ID and STATUS read back");
+    access(1'b0, 8'h09, 32'd0, read_value);
+    if (read_value !== 32'h0)
+      error($sformatf("STALL_CYCLES read 0x%08h, expected 0", read_value));
+    $display("reset_x_tb: ID, STATUS and STALL_CYCLES read back");
 
     // Enable the stream and wait for in_ready
     access(1'b1, 8'h01, 32'h1, read_value);
