--- a/rtl/ddc_band_filter.sv
+++ b/rtl/ddc_band_filter.sv
@@ -134,9 +134,11 @@
   assign history_wdata[1] = {odd_sample[1], even_sample[1]};
 
   // table channel
-  // the request and its target are sampled into core registers first, so
-  // that only core registers decide the grant at the macro pins. address
-  // and data are held by the loader while the request is raised.
+  // request and target are registered on core_clk. the loader holds address
+  // and data only while its request is raised, and a ctl reset clears them
+  // with the request, so a grant also needs the live request. no grant is
+  // made while the core's reset is asserted, so that every access that
+  // reaches a macro is acknowledged.
   logic        request_seen;
   logic        request_write;
   logic [3:0]  request_target;
@@ -166,7 +168,7 @@
     request_target <= 4'd1 << tab_sel;
   end
 
-  assign tab_open = request_seen && !tab_ack && !tab_busy;
+  assign tab_open = request_seen && tab_req && !rst && !tab_ack && !tab_busy;
   assign grant_taps[0] = tab_open && request_target[0] && !taps_ce[0];
   assign grant_taps[1] = tab_open && request_target[1] && !taps_ce[1];
   assign grant_nco = tab_open && request_target[2] && !(|nco_read);
@@ -238,14 +240,19 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       tab_busy <= 1'b0;
-      tab_ack <= 1'b0;
     end else begin
       tab_busy <= (|grant_taps) || grant_nco || grant_none;
-      if (tab_busy) begin
-        tab_ack <= 1'b1;
-      end else if (!request_seen) begin
-        tab_ack <= 1'b0;
-      end
+    end
+  end
+
+  // the acknowledge of an access granted just before the core's reset is
+  // kept through the reset until the loader drops its request, so that the
+  // loader answers OKAY for a macro access that was made
+  always_ff @(posedge clk) begin
+    if (tab_busy) begin
+      tab_ack <= 1'b1;
+    end else if (!request_seen && !tab_req) begin
+      tab_ack <= 1'b0;
     end
   end
 
--- a/rtl/ddc_lo_table.sv
+++ b/rtl/ddc_lo_table.sv
@@ -52,7 +52,10 @@
   logic table_access;
   logic table_snoop;
 
-  assign table_pending = armed && request && !lo_ack && !read_wait;
+  // the loader holds the write data only while its request is raised, so a
+  // grant also needs the live request, and none is made while the core's
+  // reset is asserted
+  assign table_pending = armed && request && lo_req && !rst && !lo_ack && !read_wait;
   assign data_path_busy = w_run && (w_set == request_set);
   assign data_path_same_word = data_path_busy && (w_index == request_addr);
 
@@ -102,22 +105,27 @@
     if (rst) begin
       armed <= 1'b0;
       read_wait <= 1'b0;
-      lo_ack <= 1'b0;
     end else begin
       if (!request) begin
         armed <= 1'b1;
       end
-      if (!request) begin
-        lo_ack <= 1'b0;
-      end else if (table_access && request_we) begin
-        lo_ack <= 1'b1;
-      end else if (read_wait) begin
-        lo_ack <= 1'b1;
-      end
       read_wait <= (table_access && !request_we) || table_snoop;
     end
   end
 
+  // the acknowledge of an access made just before the core's reset is kept
+  // through the reset until the loader drops its request, so that the
+  // loader answers OKAY for it
+  always_ff @(posedge clk) begin
+    if (!request && !lo_req) begin
+      lo_ack <= 1'b0;
+    end else if (table_access && request_we) begin
+      lo_ack <= 1'b1;
+    end else if (read_wait) begin
+      lo_ack <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (table_access || table_snoop) begin
       read_macro <= request_set;
