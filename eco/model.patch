--- a/tb/ddc_model_pkg.sv
+++ b/tb/ddc_model_pkg.sv
@@ -40,6 +40,10 @@
 
   localparam int H4 [10] = '{1, 3, 6, 10, 12, 12, 10, 6, 3, 1};
 
+  localparam int DROP_COUNT_MAX = 255;
+  localparam int CTL_RELEASE_LOST = 2;
+  localparam int CTL_RELEASE_UNSURE = 12;
+
   // arithmetic of the specification
   function automatic longint sext(longint value, int bits);
     return (value <<< (64 - bits)) >>> (64 - bits);
@@ -96,6 +100,13 @@
     bit [31:0] tap_stage;
     core_state_t core_state;
 
+    // drop count, as the words dropped at the FIFO write side
+    longint    drop_edges [$];
+    bit        drop_sure [$];
+    longint    clear_edges [$];
+    longint    ctl_release_edge;
+    longint    core_fall_edges [$];
+
     // tables, contents survive every reset
     bit [31:0] lo_table [2][64][8];
     bit        lo_known [2][64][8];
@@ -177,6 +188,10 @@
       foreach (lo_stage[p])
         lo_stage[p] = 0;
       tap_stage = 0;
+      drop_edges.delete();
+      drop_sure.delete();
+      clear_edges.delete();
+      ctl_release_edge = -100;
     endfunction
 
     function int rate();
@@ -334,6 +349,8 @@
         end
         ADDR_STATUS: begin
           result.resp = RESP_OKAY;
+          if (data[3])
+            clear_edges.push_back(core_edge);
           return result;
         end
         ADDR_DECIMATION, ADDR_TAP_COUNT, ADDR_CIC_SHIFT, ADDR_SCALE: begin
@@ -469,8 +486,8 @@
         ADDR_STATUS: begin
           result.data = {16'b0, 8'(swap_count), 4'b0, 1'b0, active_set, pending,
                          core_state == CORE_IN_RESET};
-          // OVERFLOW is checked by the runs that cause it
-          result.mask = 32'hFFFF_FFF7;
+          // OVERFLOW and DROP_COUNT are checked against drop_range()
+          result.mask = 32'hFF00_FFF7;
           if (core_state == CORE_UNSURE)
             result.mask[0] = 0;
         end
@@ -504,6 +521,75 @@
       return result;
     endfunction
 
+    // drop count
+
+    // a word dropped, or perhaps dropped, at the core edge at which it would have been written
+    function void drop(longint core_edge, bit surely);
+      drop_edges.push_back(core_edge);
+      drop_sure.push_back(surely);
+    endfunction
+
+    // ctl_rst_n rose after this core edge
+    function void ctl_release(longint core_edge);
+      ctl_release_edge = core_edge;
+    endfunction
+
+    // core_rst_n fell after this core edge
+    function void core_fall(longint core_edge);
+      core_fall_edges.push_back(core_edge);
+    endfunction
+
+    // the least and the most that DROP_COUNT may read in a read whose RVALID rises at this edge
+    function void drop_range(longint response_edge, output int low, output int high);
+      longint drop_edge;
+      bit sure;
+      bit gone;
+      low = 0;
+      high = 0;
+      foreach (drop_edges[k]) begin
+        drop_edge = drop_edges[k];
+        sure = drop_sure[k];
+        gone = 0;
+
+        // a drop shows 4 core cycles after its edge, and perhaps after 3
+        if (drop_edge > response_edge - 3)
+          continue;
+        if (drop_edge == response_edge - 3)
+          sure = 0;
+
+        // The release takes three or four ctl edges to reach the register file, so
+        // drops close to it may or may not count.
+        if (drop_edge <= ctl_release_edge + CTL_RELEASE_LOST)
+          continue;
+        if (drop_edge <= ctl_release_edge + CTL_RELEASE_UNSURE)
+          sure = 0;
+
+        // the last two edges before the core domain enters reset
+        foreach (core_fall_edges[f])
+          if (drop_edge >= core_fall_edges[f] && drop_edge <= core_fall_edges[f] + 2)
+            sure = 0;
+
+        // a clear keeps the drops that reach its own edge
+        foreach (clear_edges[c]) begin
+          if (clear_edges[c] >= response_edge)
+            continue;
+          if (drop_edge <= clear_edges[c] - 4)
+            gone = 1;
+          else if (drop_edge == clear_edges[c] - 3)
+            sure = 0;
+        end
+        if (gone)
+          continue;
+        high++;
+        if (sure)
+          low++;
+      end
+      if (low > DROP_COUNT_MAX)
+        low = DROP_COUNT_MAX;
+      if (high > DROP_COUNT_MAX)
+        high = DROP_COUNT_MAX;
+    endfunction
+
     // runs
 
     function void start_run(longint core_edge);
