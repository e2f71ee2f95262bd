diff -ru a/rtl/alkes_ddc.sv b/rtl/alkes_ddc.sv
--- a/rtl/alkes_ddc.sv
+++ b/rtl/alkes_ddc.sv
@@ -150,6 +150,7 @@
   logic                  core_in_reset;
   logic                  swap_report;
   logic                  overflow;
+  logic [1:0]            drop_flags;
   logic                  enable;
   logic                  retune_pending;
   logic                  active_set;
@@ -183,6 +184,7 @@
     .core_in_reset  (core_in_reset),
     .swap_report    (swap_report),
     .overflow       (overflow),
+    .drop_flags     (drop_flags),
     .enable         (enable),
     .retune_pending (retune_pending),
     .active_set     (active_set),
@@ -502,6 +504,7 @@
     .push          (push),
     .push_data     (push_data),
     .overflow      (overflow),
+    .drop_flags    (drop_flags),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tready (m_axis_tready)
diff -ru a/rtl/ddc_out_fifo.sv b/rtl/ddc_out_fifo.sv
--- a/rtl/ddc_out_fifo.sv
+++ b/rtl/ddc_out_fifo.sv
@@ -8,6 +8,7 @@
   input  logic        push,
   input  logic [63:0] push_data,
   output logic        overflow,
+  output logic [1:0]  drop_flags,
 
   output logic [63:0] m_axis_tdata,
   output logic        m_axis_tvalid,
@@ -84,6 +85,7 @@
   logic       write_en;
   logic       drop;
   logic       drop_delayed;
+  logic       drop_late;
 
   always_ff @(posedge core_clk) begin
     read_ptr_seen <= gray_to_binary(read_gray_sync);
@@ -114,6 +116,19 @@
     end
   end
 
+  // Each ctl edge adds both flags to the drop count. The pair holds the drops
+  // of exactly the two core edges before that ctl edge, so each drop is
+  // counted once even when two come in one ctl cycle.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      drop_late <= 1'b0;
+    end else begin
+      drop_late <= drop_delayed;
+    end
+  end
+
+  assign drop_flags = {drop_late, drop_delayed};
+
   // word store
   logic        fetch;
   logic [63:0] read_data;
diff -ru a/rtl/ddc_regfile.sv b/rtl/ddc_regfile.sv
--- a/rtl/ddc_regfile.sv
+++ b/rtl/ddc_regfile.sv
@@ -22,6 +22,7 @@
   input  logic                  core_in_reset,
   input  logic                  swap_report,
   input  logic                  overflow,
+  input  logic [1:0]            drop_flags,
 
   output logic                  enable,
   output logic                  retune_pending,
@@ -176,6 +177,26 @@
     end
   end
 
+  // drop count, saturating; drops at the clearing edge count after the clear
+  logic       count_clear;
+  logic [1:0] new_drops;
+  logic [8:0] drop_sum;
+  logic [7:0] drop_count;
+
+  assign count_clear = register_write && (index == REG_STATUS) && cmd_wdata[3];
+  assign new_drops = 2'(drop_flags[0]) + 2'(drop_flags[1]);
+  assign drop_sum = (count_clear ? 9'd0 : 9'(drop_count)) + 9'(new_drops);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_count <= '0;
+    end else if (drop_sum[8]) begin
+      drop_count <= 8'd255;
+    end else begin
+      drop_count <= drop_sum[7:0];
+    end
+  end
+
   // run settings
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -261,7 +282,7 @@
     case (index)
       REG_ID: register_rdata = BLOCK_ID;
       REG_CONTROL: register_rdata = {30'd0, retune_pending, enable};
-      REG_STATUS: register_rdata = {16'd0, swap_count, 4'd0, overflow_flag, active_set, retune_pending, core_in_reset};
+      REG_STATUS: register_rdata = {8'd0, drop_count, swap_count, 4'd0, overflow_flag, active_set, retune_pending, core_in_reset};
       REG_DECIMATION: register_rdata = {28'd0, decimation};
       REG_TAP_COUNT: register_rdata = {25'd0, tap_count};
       REG_CIC_SHIFT: register_rdata = {28'd0, cic_shift};
