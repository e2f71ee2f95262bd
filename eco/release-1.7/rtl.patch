--- a/rtl/ddc_band_filter.sv
+++ b/rtl/ddc_band_filter.sv
@@ -134,15 +134,16 @@
   assign history_wdata[1] = {odd_sample[1], even_sample[1]};
 
   // table channel
-  // the request and its target are sampled into core registers first, so
-  // that only core registers decide the grant at the macro pins. address
-  // and data are held by the loader while the request is raised.
+  // request and target are registered on core_clk. the loader holds address
+  // and data only while its request is raised, and a ctl reset clears them
+  // with the request, so a grant also needs the live request.
   logic        request_seen;
   logic        request_write;
   logic [3:0]  request_target;
   logic [1:0]  grant_taps;
   logic        grant_nco;
   logic        grant_none;
+  logic        grant_write;
   logic        tab_open;
   logic        tab_busy;
   logic [1:0]  taps_ce_pin;
@@ -166,11 +167,12 @@
     request_target <= 4'd1 << tab_sel;
   end
 
-  assign tab_open = request_seen && !tab_ack && !tab_busy;
+  assign tab_open = request_seen && tab_req && !tab_ack && !tab_busy;
   assign grant_taps[0] = tab_open && request_target[0] && !taps_ce[0];
   assign grant_taps[1] = tab_open && request_target[1] && !taps_ce[1];
   assign grant_nco = tab_open && request_target[2] && !(|nco_read);
   assign grant_none = tab_open && request_target[3];
+  assign grant_write = ((|grant_taps) || grant_nco || grant_none) && request_write;
 
   always_comb begin
     for (int c = 0; c < 2; c++) begin
@@ -238,14 +240,20 @@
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
+  // a write is acknowledged at the edge that stores it, and the acknowledge
+  // has no reset and holds until the loader drops its request. a write
+  // granted in the first cycle of a core reset is therefore still answered
+  // OKAY, since the loader sees the acknowledge with the reset.
+  always_ff @(posedge clk) begin
+    if (grant_write || tab_busy) begin
+      tab_ack <= 1'b1;
+    end else if (!request_seen && !tab_req) begin
+      tab_ack <= 1'b0;
     end
   end
 
--- a/rtl/ddc_lo_table.sv
+++ b/rtl/ddc_lo_table.sv
@@ -52,7 +52,9 @@
   logic table_access;
   logic table_snoop;
 
-  assign table_pending = armed && request && !lo_ack && !read_wait;
+  // the loader holds the write data only while its request is raised, so a
+  // grant also needs the live request
+  assign table_pending = armed && request && lo_req && !lo_ack && !read_wait;
   assign data_path_busy = w_run && (w_set == request_set);
   assign data_path_same_word = data_path_busy && (w_index == request_addr);
 
@@ -102,22 +104,27 @@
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
 
+  // the acknowledge has no reset and holds until the loader drops its
+  // request, so a write stored in the first cycle of a core reset is still
+  // answered OKAY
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
