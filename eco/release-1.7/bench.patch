--- a/tb/ddc_bench_pkg.sv
+++ b/tb/ddc_bench_pkg.sv
@@ -1558,6 +1558,7 @@
       expect_drops(0, "cleared after the core resets");
       disable_run();
       $display("core_reset: %0d stream words checked, %0d runs", board.accepted, model.run_number);
+      test_core_reset_response();
     endtask
 
     task test_ctl_reset();
@@ -1633,6 +1634,7 @@
       reg_write(ADDR_SCALE, 32'h2222);
       reg_check(ADDR_SCALE);
       $display("ctl_reset: %0d stream words checked", board.accepted);
+      test_ctl_reset_tables();
     endtask
 
     task test_acq_reset();
@@ -2132,6 +2134,431 @@
       $display("scan: %0d stream words checked", board.accepted);
     endtask
 
+    // table writes at a reset of one domain
+
+    int            write_lead;
+    int            cut_lead;
+    int            cut_table_taps;
+    int            cut_target;
+    bit [15:0]     cut_address;
+    bit [31:0]     cut_old [2];
+    bit [31:0]     cut_new [2];
+    string         cut_place;
+    int            cut_made;
+    int            cut_changed;
+    bit [15:0]     cut_changed_addresses [$];
+    int            response_okay;
+    int            response_slverr;
+
+    function bit [15:0] tap_address(int channel, int tap);
+      return (channel ? ADDR_TAPS_1 : ADDR_TAPS_0) + 16'(4 * tap);
+    endfunction
+
+    function bit tap_loaded(int tap);
+      return tap < cut_table_taps || tap == 90 || tap == 91;
+    endfunction
+
+    function bit nco_loaded(int index);
+      return index < 32 || index == 128 || index == 200;
+    endfunction
+
+    // the model's word of the copy that reads return
+    function bit [31:0] shadow_word(bit [15:0] address);
+      bit known;
+      return model.table_word(~model.active_set, address, known);
+    endfunction
+
+    function string response_name(bit [1:0] resp);
+      case (resp)
+        RESP_OKAY: return "OKAY";
+        RESP_SLVERR: return "SLVERR";
+        default: return $sformatf("response %0d", resp);
+      endcase
+    endfunction
+
+    task read_entry(input bit [15:0] address, output bit [31:0] data);
+      bit [1:0] resp;
+      longint response_edge;
+      longint accept_edge;
+      axi_read_raw(address, data, resp, response_edge, accept_edge);
+      if (resp !== RESP_OKAY)
+        fail($sformatf("read of %04h: %s, expected OKAY", address, response_name(resp)));
+    endtask
+
+    task wait_core_running();
+      bit [31:0] status;
+      int polls;
+      polls = 0;
+      do begin
+        reg_read(ADDR_STATUS, status);
+        if (++polls > 200) begin
+          fail("STATUS.CORE_RESET still reads 1");
+          return;
+        end
+      end while (status[0]);
+    endtask
+
+    // core_clk edges from a write presented before a ctl_clk edge to the edge that accepts it
+    task measure_write_lead();
+      bit [1:0] resp;
+      longint response_edge;
+      longint accept_edge;
+      longint start_edge;
+      do
+        @(negedge vif.core_clk);
+      while (vif.edge_count % 2 == 0);
+      start_edge = vif.edge_count + 1;
+      axi_write_raw(ADDR_DECIMATION, model.decimation, 4'hF, resp, response_edge, accept_edge);
+      write_lead = accept_edge - start_edge;
+      if (resp !== RESP_OKAY || write_lead % 2 != 1)
+        fail($sformatf("DECIMATION write accepted %0d core cycles after it was presented, %s", write_lead,
+                       response_name(resp)));
+    endtask
+
+    // AW and W presented together write_lead edges ahead, returning in the time step of the
+    // ctl_clk edge that accepts them
+    task present_write(input bit [15:0] address, input bit [31:0] data, input longint accept_edge);
+      int waited;
+      wait_edge(accept_edge - write_lead);
+      vif.s_axil_awaddr = address;
+      vif.s_axil_awvalid = 1;
+      vif.s_axil_wdata = data;
+      vif.s_axil_wstrb = 4'hF;
+      vif.s_axil_wvalid = 1;
+      waited = 0;
+      do begin
+        @(posedge vif.ctl_clk);
+        if (++waited > AXI_TIMEOUT) begin
+          fail($sformatf("write to %04h not accepted", address));
+          return;
+        end
+      end while (!(vif.s_axil_awready && vif.s_axil_wready));
+      if (vif.edge_count != accept_edge)
+        fail($sformatf("write to %04h accepted at edge %0d, intended %0d", address, vif.edge_count, accept_edge));
+    endtask
+
+    // ctl_rst_n falls half a core cycle after the edge that accepts the write and rises
+    // one ctl_clk period later, so the write is not answered
+    task write_cut_by_ctl_reset(input bit [15:0] address, input bit [31:0] data, input longint accept_edge);
+      present_write(address, data, accept_edge);
+      fork
+        ctl_reset(2, 4);
+        begin
+          @(negedge vif.core_clk);
+          vif.s_axil_awvalid = 0;
+          vif.s_axil_wvalid = 0;
+        end
+      join
+    endtask
+
+    // an entry that no access addressed, read from the copy that reads return
+    task check_kept(input bit [15:0] address, input string name);
+      bit [31:0] data;
+      bit [31:0] expected;
+      expected = shadow_word(address);
+      read_entry(address, data);
+      if (data === expected)
+        return;
+      cut_changed++;
+      cut_changed_addresses.push_back(address);
+      fail($sformatf("%s reads %08h, %08h before; no access addressed it (%s)", name, data, expected, cut_place));
+    endtask
+
+    // a tap is written back with its pair
+    task restore_entry(input bit [15:0] address);
+      bit [15:0] pair;
+      if (address >= ADDR_NCO_TABLE) begin
+        reg_write(address, shadow_word(address));
+        return;
+      end
+      pair = {address[15:3], 3'b000};
+      reg_write(pair, shadow_word(pair));
+      reg_write(pair + 16'd4, shadow_word(pair + 16'd4));
+    endtask
+
+    // The write of the last trial, read once copy 0 is the shadow again, holds its old or its
+    // new value. Changed entries are written back, so that each trial starts from the loaded tables.
+    task check_cut_write();
+      bit [31:0] data [2];
+      int words;
+      data[1] = 0;
+      words = cut_target < 2 ? 2 : 1;
+      for (int w = 0; w < words; w++)
+        read_entry(cut_address - 16'(4 * (words - 1 - w)), data[w]);
+      if (data[0] === cut_new[0] && (words == 1 || data[1] === cut_new[1])) begin
+        cut_made++;
+        if (words == 2)
+          model.tap_stage = cut_new[0];
+        model.write_table(cut_address, cut_new[words - 1]);
+      end else if (!(data[0] === cut_old[0] && (words == 1 || data[1] === cut_old[1]))) begin
+        fail($sformatf("%04h holds %08h %08h after the write cut by the ctl reset, neither the old %08h %08h nor the new %08h %08h (%s)",
+                       cut_address, data[0], data[1], cut_old[0], cut_old[1], cut_new[0], cut_new[1], cut_place));
+        cut_changed_addresses.push_back(cut_address);
+      end
+      for (int c = 0; c < 2; c++)
+        for (int t = 0; t < 2; t++)
+          check_kept(tap_address(c, t), $sformatf("tap %0d of copy 0 of channel %0d", t, c));
+      for (int i = 0; i < 4; i++)
+        check_kept(ADDR_NCO_TABLE + 16'(4 * i), $sformatf("NCO entry %0d", i));
+      while (cut_changed_addresses.size() > 0)
+        restore_entry(cut_changed_addresses.pop_front());
+    endtask
+
+    // Copy 1 active and a run on it, which a core reset restarts so that the edge cut_lead +
+    // offset core cycles after its start is a ctl_clk edge. The run reads NCO entry 128.
+    task restart_for_cut(input int offset);
+      if (!model.active_set) begin
+        reg_write(ADDR_NCO_PHASE_0, 32'h2000_0000);
+        reg_write(ADDR_NCO_PHASE_1, 32'h2000_0000);
+        reg_write(ADDR_CONTROL, 32'h2);
+      end
+      enable_run();
+      wait_cycles(12);
+      do
+        wait_cycles(1);
+      while (vif.edge_count % 2 != (offset + cut_lead + 1) % 2);
+      core_reset(4, 2);
+      wait_core_running();
+    endtask
+
+    // Targets 0 and 1 commit taps 90 and 91 of TAPS_0 and TAPS_1, target 2 writes NCO entry
+    // 200, each accepted offset core cycles into a frame of the run.
+    task cut_trial(input int target, input int offset);
+      longint accept_edge;
+      accept_edge = model.run_start + cut_lead + offset;
+      cut_target = target;
+      if (target < 2) begin
+        cut_place = $sformatf("commit of TAPS_%0d taps 90 and 91 accepted at word %0d of a run restarted by a core reset",
+                              target, cut_lead + offset);
+        cut_address = tap_address(target, 91);
+        cut_old[0] = shadow_word(cut_address - 16'd4);
+        cut_old[1] = shadow_word(cut_address);
+        cut_new[0] = ~cut_old[0];
+        cut_new[1] = ~cut_old[1];
+        reg_write(cut_address - 16'd4, cut_new[0]);
+        write_cut_by_ctl_reset(cut_address, cut_new[1], accept_edge);
+      end else begin
+        cut_place = $sformatf("NCO entry 200 accepted at word %0d of a run restarted by a core reset", cut_lead + offset);
+        cut_address = ADDR_NCO_TABLE + 16'(4 * 200);
+        cut_old[0] = shadow_word(cut_address);
+        cut_old[1] = 0;
+        cut_new[0] = ~cut_old[0];
+        cut_new[1] = 0;
+        write_cut_by_ctl_reset(cut_address, cut_new[0], accept_edge);
+      end
+    endtask
+
+    // every loaded entry of the copy that reads return, with the NCO table alongside copy 0
+    task compare_loaded(input int copy);
+      bit [31:0] data;
+      int differences;
+      differences = 0;
+      for (int c = 0; c < 2; c++)
+        for (int t = 0; t < 128; t++)
+          if (tap_loaded(t)) begin
+            read_entry(tap_address(c, t), data);
+            if (data !== shadow_word(tap_address(c, t))) begin
+              differences++;
+              fail($sformatf("tap %0d of copy %0d of channel %0d reads %08h, %08h loaded", t, copy, c, data,
+                             shadow_word(tap_address(c, t))));
+            end
+          end
+      if (copy == 0)
+        for (int i = 0; i < 4 * table_rows; i++)
+          if (nco_loaded(i)) begin
+            read_entry(ADDR_NCO_TABLE + 16'(4 * i), data);
+            if (data !== shadow_word(ADDR_NCO_TABLE + 16'(4 * i))) begin
+              differences++;
+              fail($sformatf("NCO entry %0d reads %08h, %08h loaded", i, data, shadow_word(ADDR_NCO_TABLE + 16'(4 * i))));
+            end
+          end
+      if (copy == 0)
+        $display("ctl_reset_tables: loaded entries of copy 0 and of the NCO table compared, %0d changed", differences);
+      else
+        $display("ctl_reset_tables: loaded entries of copy %0d compared, %0d changed", copy, differences);
+    endtask
+
+    task test_ctl_reset_tables();
+      // Writes are accepted 224 core cycles into a run, past its first 12 frames, in which
+      // the history fills and slots of the map may still leave the tap macros idle.
+      cut_lead = 224;
+      cut_table_taps = 32;
+      cut_made = 0;
+      cut_changed = 0;
+      reg_write(ADDR_DECIMATION, 3);
+      measure_write_lead();
+
+      // copy 1, which the runs read: LO words that share the staged lanes 0 to 6, and a lowpass
+      for (int p = 0; p < 7; p++)
+        reg_write(ADDR_LO_TABLE + 16'(4 * p), lo_tone(p < 4 ? 40.0 / 256.0 : 216.0 / 256.0, 0.0, p % 4));
+      for (int a = 0; a < table_rows; a++)
+        reg_write(ADDR_LO_TABLE + 16'(32 * a + 28), lo_tone(216.0 / 256.0, 0.0, 4 * a + 3));
+      for (int c = 0; c < 2; c++)
+        for (int t = 0; t < 128; t++)
+          if (tap_loaded(t))
+            reg_write(tap_address(c, t), t < even_taps() ? tap_value(TAPS_LOWPASS, c, t, even_taps()) :
+                                                           tap_value(TAPS_SHIFTED, c, t, 128));
+      for (int i = 0; i < 4 * table_rows; i++)
+        if (nco_loaded(i))
+          reg_write(ADDR_NCO_TABLE + 16'(4 * i), nco_entry(i));
+      reg_write(ADDR_NCO_PHASE_0, 32'h2000_0000);
+      reg_write(ADDR_NCO_PHASE_1, 32'h2000_0000);
+
+      // copy 1 active, copy 0 the shadow
+      reg_write(ADDR_CONTROL, 32'h2);
+      for (int c = 0; c < 2; c++)
+        for (int t = 0; t < 128; t++)
+          if (tap_loaded(t))
+            reg_write(tap_address(c, t), tap_value(TAPS_DISTINCT, c, t, 128));
+      set_tready(1);
+
+      // every offset of the write against the frame, for each target
+      for (int target = 0; target < 3; target++)
+        for (int offset = 0; offset < 2 * rate(); offset++) begin
+          restart_for_cut(offset);
+          if (target > 0 || offset > 0)
+            check_cut_write();
+          cut_trial(target, offset);
+        end
+
+      // copy 1 is the shadow after the ctl reset, then copy 0 again
+      compare_loaded(1);
+      reg_write(ADDR_CONTROL, 32'h2);
+      check_cut_write();
+      compare_loaded(0);
+      $display("ctl_reset_tables: %0d writes cut by a ctl reset, %0d made, %0d entries changed that no access addressed",
+               6 * rate(), cut_made, cut_changed);
+    endtask
+
+    // A table write with core_rst_n falling fall_delay core_clk edges after the edge that
+    // accepts it, about 300 ps after that edge, and rising 20 core cycles after the response.
+    task write_into_core_reset(input bit [15:0] address, input bit [31:0] data, input int fall_delay,
+                               output bit [1:0] resp);
+      longint accept_edge;
+      int waited;
+      accept_edge = vif.edge_count + write_lead + 2;
+      if (accept_edge % 2 == 0)
+        accept_edge++;
+      present_write(address, data, accept_edge);
+      resp = 2'b11;
+      fork
+        begin
+          repeat (fall_delay)
+            @(posedge vif.core_clk);
+          #(0.36 * period_ns);
+          vif.core_rst_n = 0;
+          core_fall_edge = vif.edge_count;
+          stop_runs(vif.edge_count + 1);
+          board.close_run(model.run_number, 0);
+          core_fall_effects();
+        end
+        begin
+          @(negedge vif.core_clk);
+          vif.s_axil_awvalid = 0;
+          vif.s_axil_wvalid = 0;
+          waited = 0;
+          do begin
+            @(posedge vif.ctl_clk);
+            if (++waited > AXI_TIMEOUT) begin
+              fail($sformatf("no write response for %04h", address));
+              break;
+            end
+          end while (!(vif.s_axil_bvalid && vif.s_axil_bready));
+          resp = vif.s_axil_bresp;
+        end
+      join
+      wait_cycles(20);
+      vif.core_rst_n = 1;
+      core_rise_edge = vif.edge_count + 1;
+      core_rise_effects();
+    endtask
+
+    // Target 0 writes NCO entry 37, target 1 commits taps 90 and 91 of TAPS_1 and target 2
+    // commits LO word 45. The write ends OKAY and made, or SLVERR and not made.
+    task response_trial(input int target, input int fall_delay);
+      bit [15:0] first;
+      bit [31:0] old_words [8];
+      bit [31:0] new_words [8];
+      bit [31:0] data [8];
+      bit [1:0] resp;
+      bit made;
+      bit kept;
+      int words;
+      string name;
+      string outcome;
+      case (target)
+        0: begin
+          first = ADDR_NCO_TABLE + 16'(4 * 37);
+          words = 1;
+          name = "NCO entry 37";
+        end
+        1: begin
+          first = tap_address(1, 90);
+          words = 2;
+          name = "commit of TAPS_1 taps 90 and 91";
+        end
+        default: begin
+          first = ADDR_LO_TABLE + 16'(32 * 45);
+          words = 8;
+          name = "commit of LO word 45";
+        end
+      endcase
+      for (int w = 0; w < words; w++) begin
+        old_words[w] = shadow_word(first + 16'(4 * w));
+        new_words[w] = old_words[w] ^ (32'h5A5A_0000 | 32'(fall_delay << 8) | 32'(w + 1));
+      end
+      for (int w = 0; w < words - 1; w++)
+        reg_write(first + 16'(4 * w), new_words[w]);
+      write_into_core_reset(first + 16'(4 * (words - 1)), new_words[words - 1], fall_delay, resp);
+      wait_core_running();
+
+      made = 1;
+      kept = 1;
+      for (int w = 0; w < words; w++) begin
+        read_entry(first + 16'(4 * w), data[w]);
+        made &= data[w] === new_words[w];
+        kept &= data[w] === old_words[w];
+      end
+      if (made)
+        outcome = "written";
+      else if (kept)
+        outcome = "unchanged";
+      else
+        outcome = "holding neither value";
+      $display("core_reset_response: %s accepted at edge A, core_rst_n falling after edge A+%0d: %s, %s", name,
+               fall_delay, response_name(resp), outcome);
+      if (resp == RESP_OKAY && made) begin
+        response_okay++;
+        model.write_table(first + 16'(4 * (words - 1)), new_words[words - 1]);
+      end else if (resp == RESP_SLVERR && kept)
+        response_slverr++;
+      else begin
+        fail($sformatf("%s with core_rst_n falling %0d core_clk edges after the edge that accepted it: %s and the entry %s; expected OKAY and written, or SLVERR and unchanged",
+                       name, fall_delay, response_name(resp), outcome));
+        if (!kept)
+          for (int w = 0; w < words; w++)
+            reg_write(first + 16'(4 * w), old_words[w]);
+      end
+    endtask
+
+    task test_core_reset_response();
+      response_okay = 0;
+      response_slverr = 0;
+      measure_write_lead();
+      reg_write(ADDR_NCO_TABLE + 16'(4 * 37), nco_entry(37));
+      reg_write(tap_address(1, 90), tap_value(TAPS_DISTINCT, 1, 90, 128));
+      reg_write(tap_address(1, 91), tap_value(TAPS_DISTINCT, 1, 91, 128));
+      for (int p = 0; p < 8; p++)
+        reg_write(ADDR_LO_TABLE + 16'(32 * 45 + 4 * p), lo_tone(p < 4 ? 40.0 / 256.0 : 216.0 / 256.0, 0.0, 180 + p % 4));
+
+      // ENABLE at 0, so every macro cycle is free
+      for (int target = 0; target < 3; target++)
+        for (int fall_delay = 0; fall_delay <= 8; fall_delay++)
+          response_trial(target, fall_delay);
+      $display("core_reset_response: 27 writes, %0d OKAY and written, %0d SLVERR and unchanged", response_okay,
+               response_slverr);
+    endtask
+
   endclass
 
 endpackage
