diff -ru a/rtl/operand_ram.sv b/rtl/operand_ram.sv
--- a/rtl/operand_ram.sv
+++ b/rtl/operand_ram.sv
@@ -1,4 +1,4 @@
-// Operand memory of one bank.
+// Operand memory of one bank, in two 256x32 halves.
 module operand_ram (
   input  logic        clk,
   input  logic        scan_en,
@@ -10,13 +10,22 @@
   output logic [63:0] read_data
 );
 
-  fakeram_256x64 u_macro (
+  fakeram7_256x32 u_macro_lo (
     .clk     (clk),
     .ce_in   (enable && !scan_en),
     .we_in   (write),
     .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
+    .wd_in   (write_data[31:0]),
+    .rd_out  (read_data[31:0])
+  );
+
+  fakeram7_256x32 u_macro_hi (
+    .clk     (clk),
+    .ce_in   (enable && !scan_en),
+    .we_in   (write),
+    .addr_in (address),
+    .wd_in   (write_data[63:32]),
+    .rd_out  (read_data[63:32])
   );
 
 endmodule
