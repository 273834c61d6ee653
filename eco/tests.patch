--- a/tests/four_state/smu_x_tb.sv
+++ b/tests/four_state/smu_x_tb.sv
@@ -244,14 +244,14 @@
 
     // registers and TAP
     axil_read(12'h000, data);
-    compare("ID", data, 32'h534D5530);
+    compare("ID", data, 32'h534D5531);
     axil_read(12'h014, data);
     compare("STATUS", data & 32'h0000_0007, 32'h0);
     axil_write(12'h00C, 32'h0000_0055);
     axil_read(12'h00C, data);
     compare("RATIO", data, 32'h0000_0055);
     read_idcode(data);
-    compare("IDCODE", data, 32'h0534D001);
+    compare("IDCODE", data, 32'h1534D001);
 
     repeat (20) @(posedge clk_core);
     if (errors == 0) begin
