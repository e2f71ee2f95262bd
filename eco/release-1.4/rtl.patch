--- a/rtl/alkes_ddc.sv
+++ b/rtl/alkes_ddc.sv
@@ -325,6 +325,7 @@
   ddc_lo_table u_lo_table (
     .clk        (core_clock),
     .rst        (core_rst),
+    .scan_en    (scan_en),
     .w_run      (w_run),
     .w_first    (w_first),
     .w_set      (w_set),
--- a/rtl/ddc_band_filter.sv
+++ b/rtl/ddc_band_filter.sv
@@ -190,48 +190,53 @@
   logic [31:0]      nco_rdata;
 
   ddc_sram_128x64 u_history_0 (
-    .clk   (clk),
-    .ce    (history_ce[0]),
-    .we    (history_we[0]),
-    .addr  (history_addr[0]),
-    .wdata (history_wdata[0]),
-    .rdata (history_rdata[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (history_ce[0]),
+    .we          (history_we[0]),
+    .addr        (history_addr[0]),
+    .wdata       (history_wdata[0]),
+    .rdata       (history_rdata[0])
   );
 
   ddc_sram_128x64 u_history_1 (
-    .clk   (clk),
-    .ce    (history_ce[1]),
-    .we    (history_we[1]),
-    .addr  (history_addr[1]),
-    .wdata (history_wdata[1]),
-    .rdata (history_rdata[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (history_ce[1]),
+    .we          (history_we[1]),
+    .addr        (history_addr[1]),
+    .wdata       (history_wdata[1]),
+    .rdata       (history_rdata[1])
   );
 
   ddc_sram_128x64 u_taps_0 (
-    .clk   (clk),
-    .ce    (taps_ce_pin[0]),
-    .we    (taps_we_pin[0]),
-    .addr  (taps_addr_pin[0]),
-    .wdata (tab_wdata),
-    .rdata (taps_rdata[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (taps_ce_pin[0]),
+    .we          (taps_we_pin[0]),
+    .addr        (taps_addr_pin[0]),
+    .wdata       (tab_wdata),
+    .rdata       (taps_rdata[0])
   );
 
   ddc_sram_128x64 u_taps_1 (
-    .clk   (clk),
-    .ce    (taps_ce_pin[1]),
-    .we    (taps_we_pin[1]),
-    .addr  (taps_addr_pin[1]),
-    .wdata (tab_wdata),
-    .rdata (taps_rdata[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (taps_ce_pin[1]),
+    .we          (taps_we_pin[1]),
+    .addr        (taps_addr_pin[1]),
+    .wdata       (tab_wdata),
+    .rdata       (taps_rdata[1])
   );
 
   ddc_sram_256x32 u_nco_table (
-    .clk   (clk),
-    .ce    (nco_ce_pin),
-    .we    (nco_we_pin),
-    .addr  (nco_addr_pin),
-    .wdata (tab_wdata[31:0]),
-    .rdata (nco_rdata)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (nco_ce_pin),
+    .we          (nco_we_pin),
+    .addr        (nco_addr_pin),
+    .wdata       (tab_wdata[31:0]),
+    .rdata       (nco_rdata)
   );
 
   // table response
--- a/rtl/ddc_lo_table.sv
+++ b/rtl/ddc_lo_table.sv
@@ -1,6 +1,7 @@
 module ddc_lo_table (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   input  logic         w_run,
   input  logic         w_first,
@@ -80,21 +81,23 @@
   end
 
   ddc_sram_64x256 u_lo_table_0 (
-    .clk   (clk),
-    .ce    (macro_ce[0]),
-    .we    (macro_we[0]),
-    .addr  (macro_addr[0]),
-    .wdata (lo_wdata),
-    .rdata (macro_rdata[0])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (macro_ce[0]),
+    .we          (macro_we[0]),
+    .addr        (macro_addr[0]),
+    .wdata       (lo_wdata),
+    .rdata       (macro_rdata[0])
   );
 
   ddc_sram_64x256 u_lo_table_1 (
-    .clk   (clk),
-    .ce    (macro_ce[1]),
-    .we    (macro_we[1]),
-    .addr  (macro_addr[1]),
-    .wdata (lo_wdata),
-    .rdata (macro_rdata[1])
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (macro_ce[1]),
+    .we          (macro_we[1]),
+    .addr        (macro_addr[1]),
+    .wdata       (lo_wdata),
+    .rdata       (macro_rdata[1])
   );
 
   // table access handshake
--- a/rtl/ddc_macro_clock_gate.sv
+++ b/rtl/ddc_macro_clock_gate.sv
@@ -0,0 +1,17 @@
+module ddc_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // a large low-threshold gate drives the macro pin directly, with no buffer
+  // behind it, so that the pin's slew and the branch's early arrival hold
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/ddc_out_fifo.sv
+++ b/rtl/ddc_out_fifo.sv
@@ -134,14 +134,15 @@
   logic [63:0] read_data;
 
   ddc_regfile_128x64 u_out_fifo_ram (
-    .write_clk  (core_clk),
-    .write_en   (write_en),
-    .write_addr (write_ptr[6:0]),
-    .write_data (push_data),
-    .read_clk   (acq_clk),
-    .read_en    (fetch),
-    .read_addr  (read_ptr[6:0]),
-    .read_data  (read_data)
+    .test_enable (scan_en),
+    .write_clk   (core_clk),
+    .write_en    (write_en),
+    .write_addr  (write_ptr[6:0]),
+    .write_data  (push_data),
+    .read_clk    (acq_clk),
+    .read_en     (fetch),
+    .read_addr   (read_ptr[6:0]),
+    .read_data   (read_data)
   );
 
   // read side synchronizers
--- a/rtl/ddc_regfile_128x64.sv
+++ b/rtl/ddc_regfile_128x64.sv
@@ -1,4 +1,5 @@
 module ddc_regfile_128x64 (
+  input  logic        test_enable,
   input  logic        write_clk,
   input  logic        write_en,
   input  logic [6:0]  write_addr,
@@ -9,16 +10,42 @@
   output logic [63:0] read_data
 );
 
+  // each port sees only the edges at which it is enabled
+  logic write_clock_enable;
+  logic read_clock_enable;
+  logic gated_write_clk;
+  logic gated_read_clk;
+
+  assign write_clock_enable = write_en;
+  assign read_clock_enable = read_en;
+
+  ddc_macro_clock_gate u_write_gate (
+    .clk         (write_clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_write_clk)
+  );
+
+  ddc_macro_clock_gate u_read_gate (
+    .clk         (read_clk),
+    .enable      (read_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (write_clk),
+    .wclk      (gated_write_clk),
     .wen_in    (write_en),
     .waddr_in  (write_addr),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (read_clk),
+    .rclk      (gated_read_clk),
     .ren_in    (read_en),
     .raddr_in  (read_addr),
     .rdata_out (read_data)
   );
 
+  enabled_write_edge_passes: assert property (@(posedge write_clk) write_en |-> write_clock_enable || test_enable);
+  enabled_read_edge_passes: assert property (@(posedge read_clk) read_en |-> read_clock_enable || test_enable);
+
 endmodule
--- a/rtl/ddc_sram_128x64.sv
+++ b/rtl/ddc_sram_128x64.sv
@@ -1,5 +1,6 @@
 module ddc_sram_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -7,8 +8,21 @@
   output logic [63:0] rdata
 );
 
+  // the macro sees only the edges at which it is enabled
+  logic clock_enable;
+  logic gated_clk;
+
+  assign clock_enable = ce;
+
+  ddc_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -16,4 +30,6 @@
     .rd_out  (rdata)
   );
 
+  enabled_edge_passes: assert property (@(posedge clk) ce |-> clock_enable || test_enable);
+
 endmodule
--- a/rtl/ddc_sram_256x32.sv
+++ b/rtl/ddc_sram_256x32.sv
@@ -1,5 +1,6 @@
 module ddc_sram_256x32 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,8 +8,21 @@
   output logic [31:0] rdata
 );
 
+  // the macro sees only the edges at which it is enabled
+  logic clock_enable;
+  logic gated_clk;
+
+  assign clock_enable = ce;
+
+  ddc_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -16,4 +30,6 @@
     .rd_out  (rdata)
   );
 
+  enabled_edge_passes: assert property (@(posedge clk) ce |-> clock_enable || test_enable);
+
 endmodule
--- a/rtl/ddc_sram_64x256.sv
+++ b/rtl/ddc_sram_64x256.sv
@@ -1,5 +1,6 @@
 module ddc_sram_64x256 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -7,8 +8,21 @@
   output logic [255:0] rdata
 );
 
+  // the macro sees only the edges at which it is enabled
+  logic clock_enable;
+  logic gated_clk;
+
+  assign clock_enable = ce;
+
+  ddc_macro_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
@@ -16,4 +30,6 @@
     .rd_out  (rdata)
   );
 
+  enabled_edge_passes: assert property (@(posedge clk) ce |-> clock_enable || test_enable);
+
 endmodule
