--- a/rtl/alkes_ddc.sv
+++ b/rtl/alkes_ddc.sv
@@ -1,5 +1,5 @@
 module alkes_ddc #(
-  parameter int MAC_UNITS = 2
+  parameter int MAC_UNITS = 3
 ) (
   // clocks and resets
   input  logic         core_clk,
