diff -ruN a/rtl/ddc_band_filter.sv b/rtl/ddc_band_filter.sv
--- a/rtl/ddc_band_filter.sv
+++ b/rtl/ddc_band_filter.sv
@@ -189,7 +189,7 @@
   logic [1:0][63:0] taps_rdata;
   logic [31:0]      nco_rdata;
 
-  ddc_sram_128x64 u_history_0 (
+  ddc_regfile_table_128x64 u_history_0 (
     .clk         (clk),
     .test_enable (scan_en),
     .ce          (history_ce[0]),
@@ -199,7 +199,7 @@
     .rdata       (history_rdata[0])
   );
 
-  ddc_sram_128x64 u_history_1 (
+  ddc_regfile_table_128x64 u_history_1 (
     .clk         (clk),
     .test_enable (scan_en),
     .ce          (history_ce[1]),
@@ -209,7 +209,7 @@
     .rdata       (history_rdata[1])
   );
 
-  ddc_sram_128x64 u_taps_0 (
+  ddc_regfile_table_128x64 u_taps_0 (
     .clk         (clk),
     .test_enable (scan_en),
     .ce          (taps_ce_pin[0]),
@@ -219,7 +219,7 @@
     .rdata       (taps_rdata[0])
   );
 
-  ddc_sram_128x64 u_taps_1 (
+  ddc_regfile_table_128x64 u_taps_1 (
     .clk         (clk),
     .test_enable (scan_en),
     .ce          (taps_ce_pin[1]),
diff -ruN a/rtl/ddc_regfile_table_128x64.sv b/rtl/ddc_regfile_table_128x64.sv
--- a/rtl/ddc_regfile_table_128x64.sv
+++ b/rtl/ddc_regfile_table_128x64.sv
@@ -0,0 +1,50 @@
+module ddc_regfile_table_128x64 (
+  input  logic        clk,
+  input  logic        test_enable,
+  input  logic        ce,
+  input  logic        we,
+  input  logic [6:0]  addr,
+  input  logic [63:0] wdata,
+  output logic [63:0] rdata
+);
+
+  // reads on the read port, writes on the write port, in the same slots
+  logic read_en;
+  logic write_en;
+  logic gated_read_clk;
+  logic gated_write_clk;
+
+  assign read_en = ce && !we;
+  assign write_en = ce && we;
+
+  // each port sees only the edges at which it is enabled
+  ddc_macro_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_en),
+    .test_enable (test_enable),
+    .gated_clk   (gated_read_clk)
+  );
+
+  ddc_macro_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_en),
+    .test_enable (test_enable),
+    .gated_clk   (gated_write_clk)
+  );
+
+  fakeregfile_128x64 u_macro (
+    .wclk      (gated_write_clk),
+    .wen_in    (write_en),
+    .waddr_in  (addr),
+    .wdata_in  (wdata),
+    .wmask_in  ({64{1'b1}}),
+    .rclk      (gated_read_clk),
+    .ren_in    (read_en),
+    .raddr_in  (addr),
+    .rdata_out (rdata)
+  );
+
+  ports_never_both_enabled: assert property (@(posedge clk) read_en |-> !write_en);
+  one_port_per_access: assert property (@(posedge clk) ce |-> read_en != write_en);
+
+endmodule
