--- a/tb/ddc_bench_pkg.sv
+++ b/tb/ddc_bench_pkg.sv
@@ -13,6 +13,9 @@
   localparam int SCAN_EDGES = 24;
   localparam int SCAN_HOLD_EDGES = 4;
   localparam real PI = 3.14159265358979323846;
+  localparam int FIFO_WORDS = 129;
+  localparam int POP_SEEN_CYCLES = 12;
+  localparam int CLEAR_DONE_CYCLES = 32;
 
   typedef enum int {GEN_RANDOM, GEN_TONES, GEN_ZERO} gen_t;
   typedef enum int {TAPS_LOWPASS, TAPS_SHIFTED, TAPS_DISTINCT} tap_style_t;
@@ -88,6 +91,27 @@
     bit            tready_random;
     realtime       seen_time [$];
     int            seen_index [$];
+    longint        seen_edge [$];
+
+    // FIFO entries, each judged written, dropped or either one core cycle after its entry edge
+    longint        entry_edges [$];
+    int            fifo_next;
+    int            fifo_base;
+    int            fifo_low;
+    int            fifo_high;
+    longint        run_sure_until [int];
+    longint        run_lost_after [int];
+    bit            clear_active;
+    bit            clear_restarted;
+    longint        clear_from;
+    bit            clear_from_either;
+    longint        clear_until_low;
+    longint        clear_until_high;
+
+    // DROP_COUNT bounds of the last STATUS read, and the write lead that places a clear
+    int            drop_low;
+    int            drop_high;
+    int            clear_lead;
 
     function new(virtual ddc_bench_if vif, string test_name, int seed, real period_ns);
       this.vif = vif;
@@ -114,6 +138,15 @@
       valid_always = 0;
       drop_period = 0;
       tready_random = 0;
+      fifo_next = 0;
+      fifo_base = 0;
+      fifo_low = 0;
+      fifo_high = 0;
+      clear_active = 0;
+      clear_restarted = 0;
+      drop_low = 0;
+      drop_high = 0;
+      clear_lead = 0;
       for (int b = 0; b < 4; b++) begin
         gen_mode[b] = GEN_RANDOM;
         valid_delay[b] = 2;
@@ -141,6 +174,7 @@
       r_seen = vif.s_axil_rvalid === 1'b1;
       drive_word();
       feed_models();
+      judge_entries();
       check_band_enable();
     endfunction
 
@@ -150,6 +184,7 @@
       if (vif.acq_rst_n === 1'b1 && vif.m_axis_tvalid === 1'b1 && vif.m_axis_tready === 1'b1) begin
         seen_index.push_back(board.observe(vif.m_axis_tdata, vif.edge_count));
         seen_time.push_back($realtime);
+        seen_edge.push_back(vif.edge_count);
       end
     endfunction
 
@@ -281,6 +316,8 @@
         return;
       model.feed(fed_edge, data_log[fed_edge % LOG_SIZE], valid_log[fed_edge % LOG_SIZE]);
       board.collect(model);
+      while (entry_edges.size() < board.edges.size())
+        entry_edges.push_back(model.fifo_entry_edge(board.edges[entry_edges.size()]));
       foreach (probes[i]) begin
         probes[i].feed(fed_edge, data_log[fed_edge % LOG_SIZE], valid_log[fed_edge % LOG_SIZE]);
         while (probes[i].out_words.size() > 0) begin
@@ -319,6 +356,97 @@
         fail($sformatf("band_enable %b, expected %b since edge %0d", vif.band_enable, expected, enable_change_edge));
     endfunction
 
+    // FIFO entries and drops
+
+    function void judge_entries();
+      while (fifo_next < entry_edges.size() && entry_edges[fifo_next] < vif.edge_count) begin
+        judge_entry(fifo_next, entry_edges[fifo_next]);
+        fifo_next++;
+      end
+    endfunction
+
+    function void judge_entry(int index, longint entry);
+      int run;
+      bit arrives;
+      int pops_low;
+      int pops_high;
+      bit full;
+      bit maybe_full;
+      run = board.runs[index];
+      if (run_lost_after.exists(run) && entry > run_lost_after[run])
+        return;
+      arrives = !(run_sure_until.exists(run) && entry > run_sure_until[run]);
+
+      // a FIFO clear drops what arrives until the write side writes again
+      if (clear_active && entry >= clear_from) begin
+        if (entry < clear_until_low) begin
+          model.drop(entry, arrives && !(clear_from_either && entry == clear_from));
+          return;
+        end
+        if (!clear_restarted) begin
+          clear_restarted = 1;
+          fifo_base = index;
+          fifo_low = 0;
+          fifo_high = 0;
+        end
+        if (entry <= clear_until_high) begin
+          model.drop(entry, 0);
+          fifo_high++;
+          return;
+        end
+        clear_active = 0;
+      end
+
+      // The write side sees a beat leave some cycles after it is accepted, so a
+      // FIFO at its limit around then may take the word or drop it.
+      pops_low = 0;
+      pops_high = 0;
+      foreach (seen_index[k])
+        if (seen_index[k] >= fifo_base) begin
+          if (seen_edge[k] + POP_SEEN_CYCLES <= entry)
+            pops_low++;
+          if (seen_edge[k] < entry)
+            pops_high++;
+        end
+      full = fifo_low - pops_high >= FIFO_WORDS;
+      maybe_full = fifo_high - pops_low >= FIFO_WORDS;
+      if (maybe_full)
+        model.drop(entry, arrives && full);
+      if (!full)
+        fifo_high++;
+      if (arrives && !maybe_full)
+        fifo_low++;
+    endfunction
+
+    // a FIFO clear whose drops start at an edge, and whose end is given later
+    function void fifo_clear_start(longint drop_from, bit either);
+      if (!(clear_active && clear_until_low == NEVER)) begin
+        clear_from = drop_from;
+        clear_from_either = either;
+      end
+      clear_active = 1;
+      clear_restarted = 0;
+      clear_until_low = NEVER;
+      clear_until_high = NEVER;
+    endfunction
+
+    function void fifo_clear_end(longint low, longint high);
+      clear_until_low = low;
+      clear_until_high = high;
+    endfunction
+
+    function void check_drop_count(bit [31:0] status, longint response_edge);
+      int count;
+      judge_entries();
+      count = status[23:16];
+      model.drop_range(response_edge, drop_low, drop_high);
+      if (status[3] !== (count != 0))
+        fail($sformatf("STATUS reads %08h: OVERFLOW %0d with DROP_COUNT %0d", status, status[3], count));
+      if (count < drop_low || count > drop_high)
+        fail($sformatf("DROP_COUNT %0d in the read answered at edge %0d, expected %0d to %0d", count,
+                       response_edge, drop_low, drop_high));
+    endfunction
+
     // register port master
 
     task axi_write_raw(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
@@ -438,6 +566,8 @@
       if (!expected.either && resp !== expected.resp)
         fail($sformatf("write %08h to %04h (strobe %h): response %0d, expected %0d", data, address, strobe,
                        resp, expected.resp));
+      if (address == ADDR_CONTROL && model.run_end >= 0 && !run_sure_until.exists(model.run_number))
+        run_sure_until[model.run_number] = model.run_end;
     endfunction
 
     function void model_read(bit [15:0] address, bit [31:0] data, bit [1:0] resp, longint response_edge,
@@ -452,6 +582,8 @@
       else if ((data & expected.mask) !== (expected.data & expected.mask))
         fail($sformatf("read of %04h: %08h, expected %08h (mask %08h)", address, data, expected.data,
                        expected.mask));
+      if (address == ADDR_STATUS && resp === RESP_OKAY)
+        check_drop_count(data, response_edge);
     endfunction
 
     task serve(input request_t request);
@@ -640,6 +772,28 @@
         fail($sformatf("%0d stream words overdue by more than %0d core cycles", late, latency_bound()));
     endtask
 
+    // the core domain enters reset two or three edges after the pin falls, and its
+    // write side requests a FIFO clear
+    function void core_fall_effects();
+      if (!run_sure_until.exists(model.run_number) || run_sure_until[model.run_number] > core_fall_edge - 1)
+        run_sure_until[model.run_number] = core_fall_edge - 1;
+      run_lost_after[model.run_number] = core_fall_edge + 2;
+      model.core_fall(core_fall_edge);
+      fifo_clear_start(core_fall_edge + 3, 0);
+    endfunction
+
+    // the clear ends once the core is out of reset and acq_clk runs
+    function void core_rise_effects();
+      if (vif.acq_running)
+        fifo_clear_end(core_rise_edge, core_rise_edge + CLEAR_DONE_CYCLES);
+    endfunction
+
+    task restart_acq_clock();
+      vif.acq_running = 1;
+      if (clear_active && clear_until_low == NEVER)
+        fifo_clear_end(vif.edge_count, vif.edge_count + CLEAR_DONE_CYCLES);
+    endtask
+
     task core_reset(input int low_cycles, input int stale_words);
       @(negedge vif.core_clk);
 
@@ -650,6 +804,7 @@
         core_fall_edge = vif.edge_count;
         stop_runs(vif.edge_count + 1);
         board.close_run(model.run_number, stale_words);
+        core_fall_effects();
         #(period_ns / 8.0);
         vif.core_rst_n = 1;
         core_rise_edge = vif.edge_count + 1;
@@ -658,10 +813,12 @@
         core_fall_edge = vif.edge_count;
         stop_runs(vif.edge_count + 1);
         board.close_run(model.run_number, stale_words);
+        core_fall_effects();
         wait_cycles(low_cycles);
         vif.core_rst_n = 1;
         core_rise_edge = vif.edge_count + 1;
       end
+      core_rise_effects();
       if (model.enable)
         start_runs(core_rise_edge + 6);
     endtask
@@ -669,6 +826,8 @@
     task ctl_reset(input int low_cycles, input int stale_words);
       @(negedge vif.core_clk);
       vif.ctl_rst_n = 0;
+      if (!run_sure_until.exists(model.run_number))
+        run_sure_until[model.run_number] = vif.edge_count;
       stop_runs(vif.edge_count + 10);
       board.close_run(model.run_number, stale_words);
       model.ctl_reset();
@@ -677,6 +836,7 @@
       enable_quiet_until = vif.edge_count + 12;
       wait_cycles(low_cycles);
       vif.ctl_rst_n = 1;
+      model.ctl_release(vif.edge_count);
     endtask
 
     task set_tready(input bit value);
@@ -685,6 +845,99 @@
       vif.m_axis_tready = value;
     endtask
 
+    // drop count cases
+
+    // to the falling core_clk edge after a rising edge still ahead
+    task wait_edge(input longint target);
+      do
+        @(negedge vif.core_clk);
+      while (vif.edge_count < target);
+      if (vif.edge_count != target)
+        fail($sformatf("edge %0d had passed", target));
+    endtask
+
+    task wait_word(input int index);
+      int waited;
+      waited = 0;
+      while (entry_edges.size() <= index) begin
+        wait_cycles(1);
+        if (++waited > 8000) begin
+          fail($sformatf("word %0d never formed", index));
+          return;
+        end
+      end
+    endtask
+
+    // a STATUS write presented at an even core edge gives the lead that places a clear
+    task measure_clear_lead();
+      do
+        @(negedge vif.core_clk);
+      while (vif.edge_count % 2 == 0);
+      reg_write(ADDR_STATUS, 32'h8);
+      clear_lead = write_turnaround;
+    endtask
+
+    // a write of 1 to STATUS bit 3 answered offset core cycles after a word's entry edge
+    task clear_near_word(input int index, input int offset);
+      longint target;
+      wait_word(index);
+      target = entry_edges[index] + offset;
+      wait_edge(target - clear_lead - 1);
+      reg_write(ADDR_STATUS, 32'h8);
+      if (b_rise_edge != target)
+        fail($sformatf("clear answered at edge %0d, intended %0d", b_rise_edge, target));
+    endtask
+
+    // a STATUS read, where the case leaves the model one DROP_COUNT value
+    task expect_drops(input int expected, input string what);
+      bit [31:0] status;
+      reg_read(ADDR_STATUS, status);
+      $display("%s: DROP_COUNT %0d, OVERFLOW %0d at edge %0d", what, status[23:16], status[3], read_response_edge);
+      if (drop_low != expected || drop_high != expected)
+        fail($sformatf("%s: the model allows DROP_COUNT %0d to %0d, the case expects %0d", what, drop_low,
+                       drop_high, expected));
+    endtask
+
+    task read_after_word(input int index, input int expected, input string what);
+      wait_word(index);
+      wait_edge(entry_edges[index] + 1);
+      expect_drops(expected, what);
+    endtask
+
+    // Clears around drops, one word apart. The drop shows in the next read for an offset
+    // of 2 or less, and it is cleared for 4 or more.
+    task clear_phases(input int first, input int offsets [3]);
+      bit [31:0] status;
+      foreach (offsets[k]) begin
+        clear_near_word(first + 2 * k, offsets[k]);
+        if (offsets[k] != 3)
+          expect_drops(offsets[k] <= 2 ? 1 : 0, $sformatf("clear at %0d from a drop", offsets[k]));
+        else begin
+          reg_read(ADDR_STATUS, status);
+          $display("clear at 3 from a drop: DROP_COUNT %0d, OVERFLOW %0d", status[23:16], status[3]);
+        end
+      end
+    endtask
+
+    // acq_rst_n low for some core cycles, and the FIFO clear that it starts
+    task acq_reset_pulse(input int low_cycles, output bit presented);
+      ddc_fifo_clear clear;
+      clear = new();
+      @(negedge vif.acq_clk);
+      presented = vif.m_axis_tvalid === 1'b1;
+      clear.request(core_edge_from(acq_edge_after($realtime, CLEAR_REQUEST_ACQ_EDGE)));
+      vif.acq_rst_n = 0;
+      fifo_clear_start(clear.drop_from, 1);
+      if (presented)
+        board.drop_next();
+      board.gap_credit = 1;
+      wait_cycles(low_cycles);
+      @(negedge vif.acq_clk);
+      clear.withdraw(core_edge_from(acq_edge_after($realtime, CLEAR_WITHDRAW_ACQ_EDGE)));
+      vif.acq_rst_n = 1;
+      fifo_clear_end(clear.write_from, clear.write_from);
+    endtask
+
     // FIFO clear after an acq reset
 
     // the k-th rising acq_clk edge after a time
@@ -698,7 +951,7 @@
     endfunction
 
     function longint entry_edge(int index);
-      return model.fifo_entry_edge(board.edges[index]);
+      return entry_edges[index];
     endfunction
 
     // the first word of the run that enters the FIFO at or after an edge, or -1
@@ -763,6 +1016,7 @@
       expect_value(ADDR_STATUS, 32'h0, 32'h8);
       board.gap_credit = 1;
       acq_pin_timed(0, start_offset, clear, fall_time);
+      fifo_clear_start(clear.drop_from, 1);
       fall_edge = vif.edge_count;
       seen_before = seen_index.size();
 
@@ -773,6 +1027,7 @@
         overflow_values.push_back(status[3]);
       end
       acq_pin_timed(1, end_offset, clear, rise_time);
+      fifo_clear_end(clear.write_from, clear.write_from);
       if (rise_time - fall_time < CLEAR_LONG_ACQ_CYCLES * ACQ_PERIOD_NS)
         fail("acq reset shorter than the clear bound assumes");
       wait_cycles(300);
@@ -923,6 +1178,7 @@
       vif.ctl_rst_n = 1;
       vif.core_rst_n = 1;
       core_rise_edge = vif.edge_count + 1;
+      model.ctl_release(vif.edge_count);
       @(negedge vif.acq_clk);
       vif.acq_rst_n = 1;
       wait_cycles(12);
@@ -1170,7 +1426,7 @@
       end
 
       reg_write(ADDR_NCO_TABLE, nco_entry(0));
-      load_lo_constant({16'h1800, 16'h6000}, {16'hE000, 16'h5000});
+      load_lo_constant({16'h17FF, 16'h67FF}, {16'hE7FF, 16'h57FF});
       load_taps(TAPS_DISTINCT, 32);
       write_shadow(4'h4, 4'h0, 32'h0, 32'h0, 32'h0, 32'h0);
       reg_write(ADDR_CONTROL, 32'h2);
@@ -1190,6 +1446,13 @@
       end
       wait_cycles(64 + 192 * 8 + 600);
       check_delivered();
+
+      // Every LO word is 2047 above a multiple of 4096, so samples of 1 and 3 leave
+      // products just under the rounding step of the mixer, on every lane.
+      set_tones(0, 0.0, 2.0, 0.0, 0.0, 1);
+      set_tones(1, 0.0, 2.0, 0.0, 0.0, 1);
+      wait_cycles(600);
+      check_delivered();
       disable_run();
       if (probe_differences[0] == 0)
         fail($sformatf("the run does not see tap %0d", taps - 1));
@@ -1200,6 +1463,7 @@
 
     task test_core_reset();
       bit [31:0] data;
+      int first;
       load_nco_table();
       setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                  32'h0300_0000, 32'h4000_0000, 32'h0, 32'h0);
@@ -1223,6 +1487,7 @@
 
       // a pulse shorter than one core period
       core_reset(0, 2);
+      reg_check(ADDR_STATUS);
       wait_cycles(800);
       check_delivered();
       reg_check(ADDR_STATUS);
@@ -1233,14 +1498,23 @@
       vif.acq_running = 0;
       wait_cycles(20);
       core_reset(30, 2);
+      reg_check(ADDR_STATUS);
       board.allow_start_gap(model.run_number);
+
+      // a second reset whose pin falls one edge before a drop, which may go uncounted
+      first = entry_edges.size();
+      wait_word(first + 2);
+      wait_edge(entry_edges[first + 2] - 2);
+      core_reset(30, 2);
+      reg_check(ADDR_STATUS);
+      board.allow_start_gap(model.run_number);
+      if (drop_low < 2)
+        fail($sformatf("%0d drops before the core reset, expected at least 2", drop_low));
       wait_cycles(300);
-      vif.acq_running = 1;
+      restart_acq_clock();
       wait_cycles(800);
       check_delivered();
       expect_value(ADDR_STATUS, 32'h8, 32'h8);
-      reg_write(ADDR_STATUS, 32'h8);
-      expect_value(ADDR_STATUS, 32'h0, 32'h8);
 
       // after an odd number of swaps the reset keeps the active set
       request_retune();
@@ -1251,6 +1525,7 @@
       wait_cycles(300);
       expect_value(ADDR_STATUS, 32'h0000_0304, 32'h0000_FF07);
       core_reset(25, 2);
+      reg_check(ADDR_STATUS);
       wait_cycles(600);
       expect_value(ADDR_STATUS, 32'h0000_0304, 32'h0000_FF07);
       check_delivered();
@@ -1261,6 +1536,7 @@
         wait_cycles(1);
       wait_cycles(100);
       core_reset(30, 1);
+      reg_check(ADDR_STATUS);
       wait_cycles(40);
       set_tready(1);
       wait_cycles(800);
@@ -1275,14 +1551,18 @@
       enable_run();
       wait_cycles(40 * 128 + 400);
       core_reset(20, 2);
+      reg_check(ADDR_STATUS);
       wait_cycles(30 * 128 + 800);
       check_delivered();
+      reg_write(ADDR_STATUS, 32'h8);
+      expect_drops(0, "cleared after the core resets");
       disable_run();
       $display("core_reset: %0d stream words checked, %0d runs", board.accepted, model.run_number);
     endtask
 
     task test_ctl_reset();
       bit [31:0] data;
+      bit presented;
       load_nco_table();
       setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                  32'h0400_0000, 32'h0, 32'h0, 32'h0);
@@ -1297,14 +1577,22 @@
       enable_run();
       wait_cycles(800);
 
+      // drops of an acq reset, for the ctl reset to clear
+      acq_reset_pulse(100, presented);
+      reg_check(ADDR_STATUS);
+      wait_cycles(200);
+      reg_check(ADDR_STATUS);
+      if (drop_low == 0)
+        fail("no drop counted before the ctl reset");
+
       // staged LO lanes are lost with the reset
       for (int p = 0; p < 7; p++)
         reg_write(ADDR_LO_TABLE + 16'(32 * 10 + 4 * p), 32'h1111_1111 * (p + 1));
 
       ctl_reset(20, 4);
+      expect_drops(0, "first read after the ctl reset");
       reg_check(ADDR_ID);
       reg_check(ADDR_CONTROL);
-      reg_check(ADDR_STATUS);
       reg_check(ADDR_DECIMATION);
       reg_check(ADDR_TAP_COUNT);
       reg_check(ADDR_CIC_SHIFT);
@@ -1338,6 +1626,7 @@
         begin
           wait (vif.ctl_rst_n === 1'b0);
           wait (vif.ctl_rst_n === 1'b1);
+          reg_check(ADDR_STATUS);
           reg_check(ADDR_SCALE);
         end
       join
@@ -1349,6 +1638,7 @@
     task test_acq_reset();
       bit [31:0] status;
       bit presented;
+      int held;
       load_nco_table();
       setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                  32'h0, 32'h0200_0000, 32'h0, 32'h0);
@@ -1358,24 +1648,26 @@
       enable_run();
       wait_cycles(800);
 
+      // words waiting in the FIFO are lost with the clear, and are not drops
       set_tready(0);
       while (vif.m_axis_tvalid !== 1'b1)
         wait_cycles(1);
-      wait_cycles(40);
-      @(negedge vif.acq_clk);
-      presented = vif.m_axis_tvalid;
-      vif.acq_rst_n = 0;
-      if (presented)
-        board.drop_next();
-      board.gap_credit = 1;
-      wait_cycles(200);
-      @(negedge vif.acq_clk);
-      vif.acq_rst_n = 1;
+      wait_cycles(300);
+      held = fifo_low;
+      foreach (seen_index[k])
+        if (seen_index[k] >= fifo_base)
+          held--;
+      acq_reset_pulse(200, presented);
       reg_read(ADDR_STATUS, status);
       if (!status[3])
         fail("OVERFLOW not set by words formed during the acq reset");
       set_tready(1);
       wait_cycles(200);
+      reg_read(ADDR_STATUS, status);
+      $display("acq reset: %0d words lost with the FIFO, %0d drops counted", held, status[23:16]);
+      if (held < 8 || drop_low < 4)
+        fail($sformatf("%0d words in the FIFO and %0d drops at the acq reset, expected 8 and 4 or more", held,
+                       drop_low));
       reg_write(ADDR_STATUS, 32'h8);
       expect_value(ADDR_STATUS, 32'h0, 32'h8);
       wait_cycles(800);
@@ -1598,10 +1890,10 @@
     endtask
 
     task test_backpressure();
-      bit [31:0] status;
       int start_index;
       int start_seen;
       int kept;
+      int first;
       load_nco_table();
       setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                  32'h0100_0000, 32'h0, 32'h0, 32'h0);
@@ -1619,36 +1911,71 @@
       check_delivered();
 
       // hold TREADY low until the FIFO overflows
-      expect_value(ADDR_STATUS, 32'h0, 32'h8);
+      measure_clear_lead();
+      expect_drops(0, "before the stall");
       set_tready(0);
       start_index = board.next;
       start_seen = seen_index.size();
       board.gap_credit = 1;
-      wait_cycles(32 * 129 + 1600);
-      reg_read(ADDR_STATUS, status);
-      if (!status[3])
-        fail("OVERFLOW not set with the FIFO full");
+      first = start_index + FIFO_WORDS;
+      read_after_word(first, 1, "first drop of the stall");
+
+      // ENABLE starts a run at an odd core edge, so its words are dropped at even edges
+      // and the clears, at odd edges, fall at odd offsets.
+      clear_phases(first + 2, '{-1, 1, 3});
+
+      // from a clear between two drops to 255, and no wrap
+      clear_near_word(first + 8, 15);
+      read_after_word(first + 108, 100, "100 drops");
+      read_after_word(first + 262, 254, "254 drops");
+      read_after_word(first + 263, 255, "255 drops");
+      read_after_word(first + 264, 255, "256 drops");
+      read_after_word(first + 266, 255, "258 drops");
 
-      // cleared while words are still dropped, it is set again by the next one
+      // the narrowest span, with the FIFO still full
+      disable_run();
+      wait_cycles(100);
       reg_write(ADDR_STATUS, 32'h8);
-      wait_cycles(80);
-      reg_read(ADDR_STATUS, status);
-      if (!status[3])
-        fail("OVERFLOW not set again by words dropped after a clear");
+      expect_drops(0, "cleared with the FIFO full");
+      reg_write(ADDR_DECIMATION, 9);
+      reg_write(ADDR_TAP_COUNT, even_taps() - 1);
+      enable_run();
+      read_after_word(entry_edges.size(), 1, "first drop at R = 512");
+      read_after_word(entry_edges.size(), 2, "second drop at R = 512");
+      disable_run();
+
       set_tready(1);
-      wait_cycles(1200);
-      check_delivered();
-      if (board.gaps != 1)
-        fail($sformatf("%0d gaps in the stream, expected one", board.gaps));
+      wait_cycles(600);
       kept = 0;
       for (int k = start_seen; k < seen_index.size() && seen_index[k] == start_index + kept; k++)
         kept++;
-      $display("backpressure: %0d words held through the stall, %0d lost", kept,
-               seen_index.size() > start_seen + kept ? seen_index[start_seen + kept] - start_index - kept : 0);
-      if (kept != 129)
-        fail($sformatf("%0d words held through the stall, expected 129 (FIFO and output register)", kept));
+      $display("backpressure: %0d words held through the stall", kept);
+      if (kept != FIFO_WORDS)
+        fail($sformatf("%0d words held through the stall, expected %0d (FIFO and output register)", kept,
+                       FIFO_WORDS));
+
+      // Drops at odd core edges come from a run that a core reset starts at an even
+      // edge. With acq_clk stopped the FIFO clear waits, and every word is dropped.
+      reg_write(ADDR_DECIMATION, 3);
+      reg_write(ADDR_TAP_COUNT, 127);
+      enable_run();
+      wait_cycles(200);
+      vif.acq_running = 0;
+      wait_cycles(20);
+      do
+        @(negedge vif.core_clk);
+      while (vif.edge_count % 2 == 0);
+      core_reset(31, 2);
+      board.allow_start_gap(model.run_number);
+      expect_drops(2, "after a core reset");
+      clear_phases(entry_edges.size(), '{0, 2, 4});
+      restart_acq_clock();
+      wait_cycles(800);
+      check_delivered();
+      if (board.gaps != 1)
+        fail($sformatf("%0d gaps in the stream, expected one after the core reset", board.gaps));
       reg_write(ADDR_STATUS, 32'h8);
-      expect_value(ADDR_STATUS, 32'h0, 32'h8);
+      expect_drops(0, "cleared");
       disable_run();
     endtask
 
@@ -1760,6 +2087,10 @@
       core_fall_edge = vif.edge_count;
       core_rise_edge = NEVER;
       enable_quiet_until = vif.edge_count + 12;
+
+      // words entering after the clocks stopped are lost, since every domain resets
+      run_lost_after[model.run_number] = vif.edge_count - 1;
+      fifo_clear_start(vif.edge_count, 0);
       #(SCAN_PERIOD_NS / 2.0);
       vif.scan_mode = 0;
       vif.core_running = 1;
@@ -1768,6 +2099,8 @@
       vif.ctl_rst_n = 1;
       vif.core_rst_n = 1;
       core_rise_edge = vif.edge_count + 1;
+      model.ctl_release(vif.edge_count);
+      core_rise_effects();
       @(negedge vif.acq_clk);
       vif.acq_rst_n = 1;
       wait_cycles(12);
