--- a/tb/ddc_model_pkg.sv
+++ b/tb/ddc_model_pkg.sv
@@ -44,6 +44,15 @@
   localparam int CTL_RELEASE_LOST = 2;
   localparam int CTL_RELEASE_UNSURE = 12;
 
+  localparam int REVISION = 1;
+  localparam int CLIP_FLAG_EDGE = 31;
+  localparam int CLIP_READ_CYCLES = 3;
+  localparam int CLIP_CLEAR_CYCLES = 3;
+  localparam int CLIP_STOP_SURE = 5;
+  localparam int CLIP_STOP_LOST = 5;
+  localparam int CLIP_CORE_SURE = 3;
+  localparam int CLIP_CORE_LOST = 4;
+
   // arithmetic of the specification
   function automatic longint sext(longint value, int bits);
     return (value <<< (64 - bits)) >>> (64 - bits);
@@ -107,6 +116,17 @@
     longint    ctl_release_edge;
     longint    core_fall_edges [$];
 
+    // clip, as the output stage's flag edges of the outputs that saturate
+    longint    clip_edges [$];
+    bit        clip_sure [$];
+    int        clip_runs [$];
+    longint    clip_clears [$];
+    longint    clip_sure_until [int];
+    longint    clip_lost_after [int];
+    longint    rounded_high [2];
+    longint    rounded_low [2];
+    longint    sum_last [2];
+
     // tables, contents survive every reset
     bit [31:0] lo_table [2][64][8];
     bit        lo_known [2][64][8];
@@ -192,6 +212,11 @@
       drop_sure.delete();
       clear_edges.delete();
       ctl_release_edge = -100;
+      clip_edges.delete();
+      clip_sure.delete();
+      clip_runs.delete();
+      clip_clears.delete();
+      clip_sure_until[run_number] = -(longint'(1) << 40);
     endfunction
 
     function int rate();
@@ -351,6 +376,8 @@
           result.resp = RESP_OKAY;
           if (data[3])
             clear_edges.push_back(core_edge);
+          if (data[4])
+            clip_clears.push_back(core_edge);
           return result;
         end
         ADDR_DECIMATION, ADDR_TAP_COUNT, ADDR_CIC_SHIFT, ADDR_SCALE: begin
@@ -495,10 +522,7 @@
         ADDR_TAP_COUNT: result.data = tap_count;
         ADDR_CIC_SHIFT: result.data = cic_shift;
         ADDR_SCALE: result.data = scale;
-        ADDR_CONFIG: begin
-          result.data = mac_units;
-          result.mask = 32'h3;
-        end
+        ADDR_CONFIG: result.data = {24'b0, 4'(REVISION), 2'b0, 2'(mac_units)};
         ADDR_BAND_SEL: result.data = band_sel[~active_set];
         ADDR_LANE_ROTATE: result.data = lane_rotate[~active_set];
         ADDR_NCO_FREQ_0: result.data = nco_freq[~active_set][0];
@@ -518,6 +542,10 @@
       end
       if (near_swap(core_edge) && address >= ADDR_BAND_SEL)
         result.mask = 0;
+      if (address == ADDR_STATUS) begin
+        result.data[4] = clip_read(core_edge, known);
+        result.mask[4] = known;
+      end
       return result;
     endfunction
 
@@ -537,6 +565,7 @@
     // core_rst_n fell after this core edge
     function void core_fall(longint core_edge);
       core_fall_edges.push_back(core_edge);
+      clip_stop(core_edge + CLIP_CORE_SURE, core_edge + CLIP_CORE_LOST);
     endfunction
 
     // the least and the most that DROP_COUNT may read in a read whose RVALID rises at this edge
@@ -590,6 +619,63 @@
         high = DROP_COUNT_MAX;
     endfunction
 
+    // clip
+
+    // an output that saturates pr or pi, at the core edge at which the output stage flags it
+    function void clip(longint flag_edge);
+      clip_edges.push_back(flag_edge);
+      clip_sure.push_back(1);
+      clip_runs.push_back(run_number);
+    endfunction
+
+    // outputs of the current run flagged after sure_until may be lost, and after lost_after are
+    function void clip_stop(longint sure_until, longint lost_after);
+      if (!clip_sure_until.exists(run_number) || clip_sure_until[run_number] > sure_until)
+        clip_sure_until[run_number] = sure_until;
+      if (!clip_lost_after.exists(run_number) || clip_lost_after[run_number] > lost_after)
+        clip_lost_after[run_number] = lost_after;
+    endfunction
+
+    // STATUS.CLIP in a read whose RVALID rises at this edge; known is 0 where either value is allowed
+    function bit clip_read(longint response_edge, output bit known);
+      longint flag_edge;
+      int run;
+      bit sure;
+      bit gone;
+      bit possible;
+      bit set;
+      possible = 0;
+      set = 0;
+      foreach (clip_edges[k]) begin
+        flag_edge = clip_edges[k];
+        run = clip_runs[k];
+        sure = clip_sure[k];
+        if (flag_edge > response_edge - CLIP_READ_CYCLES)
+          continue;
+        if (clip_lost_after.exists(run) && flag_edge > clip_lost_after[run])
+          continue;
+        if (clip_sure_until.exists(run) && flag_edge > clip_sure_until[run])
+          sure = 0;
+        if (flag_edge <= ctl_release_edge + CTL_RELEASE_LOST)
+          continue;
+        if (flag_edge <= ctl_release_edge + CTL_RELEASE_UNSURE)
+          sure = 0;
+
+        // a clear keeps the clips that reach its own ctl edge
+        gone = 0;
+        foreach (clip_clears[c])
+          if (clip_clears[c] < response_edge && flag_edge <= clip_clears[c] - CLIP_CLEAR_CYCLES)
+            gone = 1;
+        if (gone)
+          continue;
+        possible = 1;
+        if (sure)
+          set = 1;
+      end
+      known = set || !possible;
+      return set;
+    endfunction
+
     // runs
 
     function void start_run(longint core_edge);
@@ -602,6 +688,10 @@
       first_output = 0;
       x_count = 0;
       output_count = 0;
+      for (int q = 0; q < 2; q++) begin
+        rounded_high[q] = -(longint'(1) << 40);
+        rounded_low[q] = longint'(1) << 40;
+      end
       for (int c = 0; c < 2; c++) begin
         for (int l = 0; l < 4; l++)
           lo_previous[c][l] = 0;
@@ -619,8 +709,10 @@
 
     // the run takes words up to and including this edge
     function void stop_run(longint core_edge);
-      if (running && run_end < 0)
+      if (running && run_end < 0) begin
         run_end = core_edge;
+        clip_stop(core_edge + CLIP_STOP_SURE, core_edge + CLIP_STOP_LOST);
+      end
     endfunction
 
     function bit wants(longint core_edge);
@@ -752,6 +844,8 @@
       longint sum_im;
       longint product_re;
       longint product_im;
+      longint rounded_re;
+      longint rounded_im;
       bit [15:0] pr;
       bit [15:0] pi;
       n = x_count / 2 - 1;
@@ -759,8 +853,22 @@
         rotate_output(c, n, rotated_re[c], rotated_im[c]);
       sum_re = rotated_re[0] + rotated_re[1];
       sum_im = rotated_im[0] + rotated_im[1];
-      product_re = sat(rshift(sum_re * scale, 16), 16);
-      product_im = sat(rshift(sum_im * scale, 16), 16);
+      sum_last[0] = sum_re;
+      sum_last[1] = sum_im;
+      rounded_re = rshift(sum_re * scale, 16);
+      rounded_im = rshift(sum_im * scale, 16);
+      product_re = sat(rounded_re, 16);
+      product_im = sat(rounded_im, 16);
+      if (product_re != rounded_re || product_im != rounded_im)
+        clip(core_edge + 2 * rate() + CLIP_FLAG_EDGE);
+      if (rounded_re > rounded_high[0])
+        rounded_high[0] = rounded_re;
+      if (rounded_re < rounded_low[0])
+        rounded_low[0] = rounded_re;
+      if (rounded_im > rounded_high[1])
+        rounded_high[1] = rounded_im;
+      if (rounded_im < rounded_low[1])
+        rounded_low[1] = rounded_im;
       pr = product_re[15:0];
       pi = product_im[15:0];
       if (output_count % 2 == 0)
