--- a/rtl/alkes_ddc.sv
+++ b/rtl/alkes_ddc.sv
@@ -151,6 +151,7 @@
   logic                  swap_report;
   logic                  overflow;
   logic [1:0]            drop_flags;
+  logic [1:0]            clip_flags;
   logic                  enable;
   logic                  retune_pending;
   logic                  active_set;
@@ -185,6 +186,7 @@
     .swap_report    (swap_report),
     .overflow       (overflow),
     .drop_flags     (drop_flags),
+    .clip_flags     (clip_flags),
     .enable         (enable),
     .retune_pending (retune_pending),
     .active_set     (active_set),
@@ -491,8 +493,9 @@
     .bf_y0_im  (bf_y0_im),
     .bf_y1_re  (bf_y1_re),
     .bf_y1_im  (bf_y1_im),
-    .push      (push),
-    .push_data (push_data)
+    .push       (push),
+    .push_data  (push_data),
+    .clip_flags (clip_flags)
   );
 
   ddc_out_fifo u_out_fifo (
--- a/rtl/ddc_output_stage.sv
+++ b/rtl/ddc_output_stage.sv
@@ -14,7 +14,8 @@
   input  logic signed [17:0] bf_y1_im,
 
   output logic               push,
-  output logic [63:0]        push_data
+  output logic [63:0]        push_data,
+  output logic [1:0]         clip_flags
 );
 
   // stage tags
@@ -131,6 +132,21 @@
     push_data <= {out_im, out_re, low_half};
   end
 
+  // Each clip is held for two core cycles, so that every ctl_clk edge sees
+  // the two core edges before it. The flags run on the ungated clock.
+  logic clip;
+  logic clip_seen;
+  logic clip_late;
+
+  assign clip = scaled_valid && (saturates(scaled_re) || saturates(scaled_im));
+
+  always_ff @(posedge clk) begin
+    clip_seen <= clip;
+    clip_late <= clip_seen;
+  end
+
+  assign clip_flags = {clip_late, clip_seen};
+
   // rounding shift by 16 and saturation to 16 bits
   function automatic logic [15:0] round_saturate(input logic signed [35:0] value);
     logic signed [35:0] rounded;
@@ -143,4 +159,10 @@
     return rounded[15:0];
   endfunction
 
+  function automatic logic saturates(input logic signed [35:0] value);
+    logic signed [35:0] rounded;
+    rounded = (value + 36'sd32768) >>> 16;
+    return (rounded > 36'sd32767) || (rounded < -36'sd32768);
+  endfunction
+
 endmodule
--- a/rtl/ddc_regfile.sv
+++ b/rtl/ddc_regfile.sv
@@ -23,6 +23,7 @@
   input  logic                  swap_report,
   input  logic                  overflow,
   input  logic [1:0]            drop_flags,
+  input  logic [1:0]            clip_flags,
 
   output logic                  enable,
   output logic                  retune_pending,
@@ -38,6 +39,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h414C_4B31;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CONTROL = 4'd1;
@@ -177,6 +179,19 @@
     end
   end
 
+  // sticky clip, a new clip wins over the clear
+  logic clip_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clip_flag <= 1'b0;
+    end else if (clip_flags[0] || clip_flags[1]) begin
+      clip_flag <= 1'b1;
+    end else if (register_write && (index == REG_STATUS) && cmd_wdata[4]) begin
+      clip_flag <= 1'b0;
+    end
+  end
+
   // drop count, saturating; drops at the clearing edge count after the clear
   logic       count_clear;
   logic [1:0] new_drops;
@@ -282,12 +297,12 @@
     case (index)
       REG_ID: register_rdata = BLOCK_ID;
       REG_CONTROL: register_rdata = {30'd0, retune_pending, enable};
-      REG_STATUS: register_rdata = {8'd0, drop_count, swap_count, 4'd0, overflow_flag, active_set, retune_pending, core_in_reset};
+      REG_STATUS: register_rdata = {8'd0, drop_count, swap_count, 3'd0, clip_flag, overflow_flag, active_set, retune_pending, core_in_reset};
       REG_DECIMATION: register_rdata = {28'd0, decimation};
       REG_TAP_COUNT: register_rdata = {25'd0, tap_count};
       REG_CIC_SHIFT: register_rdata = {28'd0, cic_shift};
       REG_SCALE: register_rdata = {16'd0, scale};
-      REG_CONFIG: register_rdata = {30'd0, 2'(MAC_UNITS)};
+      REG_CONFIG: register_rdata = {24'd0, REVISION, 2'd0, 2'(MAC_UNITS)};
       REG_BAND_SEL: register_rdata = {28'd0, band_sel[shadow]};
       REG_LANE_ROTATE: register_rdata = {28'd0, lane_rotate[shadow]};
       REG_NCO_FREQ_0: register_rdata = nco_freq[shadow][0];
