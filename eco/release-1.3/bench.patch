--- a/tb/ddc_bench_pkg.sv
+++ b/tb/ddc_bench_pkg.sv
@@ -113,6 +113,10 @@
     int            drop_high;
     int            clear_lead;
 
+    // the read lead that places a STATUS read, and the cases of CLIP met
+    int            read_lead;
+    int            clip_cases [string];
+
     function new(virtual ddc_bench_if vif, string test_name, int seed, real period_ns);
       this.vif = vif;
       this.test_name = test_name;
@@ -147,6 +151,7 @@
       drop_low = 0;
       drop_high = 0;
       clear_lead = 0;
+      read_lead = 0;
       for (int b = 0; b < 4; b++) begin
         gen_mode[b] = GEN_RANDOM;
         valid_delay[b] = 2;
@@ -209,7 +214,11 @@
         "spans": test_spans();
         "retune": test_retune();
         "rotate": test_rotate();
-        "impulse": test_impulse();
+        "impulse": begin
+          test_clip_power_on();
+          test_impulse();
+          test_clip();
+        end
         "core_reset": test_core_reset();
         "ctl_reset": test_ctl_reset();
         "acq_reset": test_acq_reset();
@@ -1995,6 +2004,354 @@
       $display("offset_limit: %0d stream words checked", board.accepted);
     endtask
 
+    // clip cases
+
+    // a STATUS read presented at an even core edge gives the lead that places a read
+    task measure_read_lead();
+      bit [31:0] status;
+      longint start_edge;
+      do
+        @(negedge vif.core_clk);
+      while (vif.edge_count % 2 == 0);
+      start_edge = vif.edge_count + 1;
+      reg_read(ADDR_STATUS, status);
+      read_lead = read_response_edge - start_edge;
+    endtask
+
+    task read_status_at(input longint target, output bit [31:0] status);
+      wait_edge(target - read_lead - 1);
+      reg_read(ADDR_STATUS, status);
+      if (read_response_edge != target)
+        fail($sformatf("read answered at edge %0d, intended %0d", read_response_edge, target));
+    endtask
+
+    task clear_clip_at(input longint target);
+      wait_edge(target - clear_lead - 1);
+      reg_write(ADDR_STATUS, 32'h10);
+      if (b_rise_edge != target)
+        fail($sformatf("clear answered at edge %0d, intended %0d", b_rise_edge, target));
+    endtask
+
+    task disable_at(input longint target);
+      wait_edge(target - clear_lead - 1);
+      disable_run();
+      if (b_rise_edge != target)
+        fail($sformatf("ENABLE cleared at edge %0d, intended %0d", b_rise_edge, target));
+    endtask
+
+    // the last STATUS read against the value that the case expects, which the model must also give
+    function void judge_clip(bit [31:0] status, bit expected, string what);
+      bit known;
+      bit value;
+      value = model.clip_read(read_response_edge, known);
+      $display("%s: CLIP %0d at edge %0d", what, status[4], read_response_edge);
+      if (!known || value != expected)
+        fail($sformatf("%s: the model allows CLIP %s, the case expects %0d", what,
+                       known ? (value ? "1" : "0") : "0 or 1", expected));
+      if (status[4] !== expected)
+        fail($sformatf("%s: STATUS reads %08h, CLIP expected %0d", what, status, expected));
+    endfunction
+
+    task expect_clip(input bit expected, input string what);
+      bit [31:0] status;
+      reg_read(ADDR_STATUS, status);
+      judge_clip(status, expected, what);
+    endtask
+
+    // the flag edge of the first clip after an edge, as soon as the model forms it
+    task next_clip(input longint after, output longint flag_edge);
+      int waited;
+      waited = 0;
+      flag_edge = -1;
+      while (flag_edge < 0) begin
+        foreach (model.clip_edges[k])
+          if (flag_edge < 0 && model.clip_edges[k] > after)
+            flag_edge = model.clip_edges[k];
+        if (flag_edge >= 0)
+          return;
+        wait_cycles(1);
+        if (++waited > 4000) begin
+          fail($sformatf("no clip formed after edge %0d", after));
+          flag_edge = vif.edge_count;
+          return;
+        end
+      end
+    endtask
+
+    function int clips_between(longint first, longint last);
+      int count;
+      count = 0;
+      foreach (model.clip_edges[k])
+        if (model.clip_edges[k] >= first && model.clip_edges[k] <= last)
+          count++;
+      return count;
+    endfunction
+
+    // the largest SCALE at which a steady sum still requantizes inside 16 bits
+    function int scale_limit(longint sum);
+      int value;
+      for (value = 65535; value > 0; value--)
+        if (sat(rshift(sum * value, 16), 16) == rshift(sum * value, 16))
+          break;
+      return value;
+    endfunction
+
+    // a run on constant levels of bands 0 and 1, long enough to settle
+    task level_run(input int level0, input int level1, input int scale_value);
+      reg_write(ADDR_SCALE, scale_value);
+      set_tones(0, 0.0, level0, 0.0, 0.0, 0);
+      set_tones(1, 0.0, level1, 0.0, 0.0, 0);
+      enable_run();
+      wait_cycles(400);
+      disable_run();
+      wait_cycles(100);
+    endtask
+
+    // pr (part 0) or pi (part 1) of the run just made reached exactly this rounded value
+    function void expect_rounded(int part, bit high, longint value, string what);
+      longint reached;
+      reached = high ? model.rounded_high[part] : model.rounded_low[part];
+      $display("%s: %s reaches %0d before saturation, %s from %0d to %0d", what, part ? "pi" : "pr", reached,
+               part ? "pr" : "pi", model.rounded_low[1 - part], model.rounded_high[1 - part]);
+      if (reached != value)
+        fail($sformatf("%s: %s reaches %0d, the case wants %0d", what, part ? "pi" : "pr", reached, value));
+      if (model.rounded_high[1 - part] > 32767 || model.rounded_low[1 - part] < -32768)
+        fail($sformatf("%s: %s saturates as well", what, part ? "pr" : "pi"));
+    endfunction
+
+    // Eight words of 511 on every lane of bands 0 and 1, from a word that starts an
+    // output at least lead edges ahead. Through one tap at CIC_SHIFT 3 this gives one
+    // output with a sum of about 43500 and none above 1200, so SCALE 0xFFFF clips it alone.
+    function void clip_burst(int lead);
+      longint first;
+      first = vif.edge_count + lead;
+      first += (2 * rate() - (first - model.run_start) % (2 * rate())) % (2 * rate());
+      for (int w = 0; w < 8; w++)
+        for (int b = 0; b < 2; b++)
+          for (int l = 0; l < 4; l++) begin
+            impulse_edge.push_back(first + w);
+            impulse_band.push_back(b);
+            impulse_lane.push_back(l);
+            impulse_value.push_back(511);
+          end
+    endfunction
+
+    function bit ctl_edge(longint core_edge);
+      return core_edge % 2 == b_rise_edge % 2;
+    endfunction
+
+    // an impulse that clips one output, with that output's flag edge
+    task single_clip(output longint flag_edge, output string place);
+      int count;
+      clip_burst(40);
+      next_clip(vif.edge_count, flag_edge);
+      place = ctl_edge(flag_edge) ? "on a ctl edge" : "between ctl edges";
+      clip_cases[place] = 1;
+      wait_cycles(20);
+      count = clips_between(flag_edge, flag_edge + 100);
+      if (count != 1)
+        fail($sformatf("%0d clips from one impulse", count));
+    endtask
+
+    // Reads and clears aimed at the flag edge of one clip each. The last ctl_clk edge
+    // at or before two edges after the clip is the last that reads it as 0, and the
+    // last at which a clear keeps it.
+    task clip_window(input string phase);
+      longint flag_edge;
+      longint last_before;
+      bit [31:0] status;
+      string place;
+
+      single_clip(flag_edge, place);
+      last_before = ctl_edge(flag_edge + 2) ? flag_edge + 2 : flag_edge + 1;
+      read_status_at(last_before, status);
+      judge_clip(status, 0, $sformatf("%s, read %0d after a clip %s", phase, last_before - flag_edge, place));
+      wait_cycles(100);
+      reg_write(ADDR_STATUS, 32'h10);
+
+      single_clip(flag_edge, place);
+      last_before = ctl_edge(flag_edge + 2) ? flag_edge + 2 : flag_edge + 1;
+      read_status_at(last_before + 2, status);
+      judge_clip(status, 1, $sformatf("%s, read %0d after a clip %s", phase, last_before + 2 - flag_edge, place));
+      wait_cycles(100);
+      reg_write(ADDR_STATUS, 32'h10);
+
+      single_clip(flag_edge, place);
+      last_before = ctl_edge(flag_edge + 2) ? flag_edge + 2 : flag_edge + 1;
+      clear_clip_at(last_before);
+      expect_clip(1, $sformatf("%s, clear %0d after a clip %s", phase, last_before - flag_edge, place));
+      wait_cycles(100);
+      reg_write(ADDR_STATUS, 32'h10);
+
+      single_clip(flag_edge, place);
+      last_before = ctl_edge(flag_edge + 2) ? flag_edge + 2 : flag_edge + 1;
+      clear_clip_at(last_before + 2);
+      expect_clip(0, $sformatf("%s, clear %0d after a clip %s", phase, last_before + 2 - flag_edge, place));
+      wait_cycles(100);
+      expect_clip(0, $sformatf("%s, no clip since the clear", phase));
+    endtask
+
+    // ENABLE cleared so that the clipping output is requantized before the run
+    // ends, or just too late, then CLIP cleared while ENABLE is 0
+    task clip_at_stop(input bit kept, input string phase);
+      longint flag_edge;
+      longint stop_edge;
+      string place;
+      clip_burst(40);
+      next_clip(vif.edge_count, flag_edge);
+      place = ctl_edge(flag_edge) ? "on a ctl edge" : "between ctl edges";
+      stop_edge = flag_edge - CLIP_STOP_SURE;
+      if (!ctl_edge(stop_edge))
+        stop_edge++;
+      if (!kept)
+        stop_edge -= 2;
+      disable_at(stop_edge);
+      wait_cycles(100);
+      expect_clip(kept, $sformatf("%s, ENABLE cleared %0d before a clip %s", phase, flag_edge - stop_edge, place));
+      reg_write(ADDR_STATUS, 32'h10);
+      expect_clip(0, $sformatf("%s, cleared with ENABLE at 0", phase));
+    endtask
+
+    // a run started by a core reset, so that its words take the other ctl_clk phase
+    task restart_by_core_reset(input int stale_words);
+      do
+        @(negedge vif.core_clk);
+      while (vif.edge_count % 2 == b_rise_edge % 2);
+      core_reset(20, stale_words);
+      board.allow_start_gap(model.run_number);
+    endtask
+
+    // CONFIG of release 1.3, and CLIP after power-on
+    task test_clip_power_on();
+      expect_value(ADDR_CONFIG, {24'b0, 4'(REVISION), 2'b0, 2'(mac_units)}, 32'hFFFF_FFFF);
+      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
+      expect_value(ADDR_CONFIG, {24'b0, 4'(REVISION), 2'b0, 2'(mac_units)}, 32'hFFFF_FFFF);
+      expect_clip(0, "after power-on");
+    endtask
+
+    task test_clip();
+      bit [31:0] status;
+      bit presented;
+      int levels [4][2] = '{'{400, 400}, '{-400, -400}, '{400, -400}, '{-400, 400}};
+      string names [4] = '{"pr high", "pr low", "pi high", "pi low"};
+      longint sums [4];
+      int limits [4];
+
+      expect_clip(0, "after the impulse test");
+
+      // Each channel sees its band through a constant LO and one real tap. Equal levels on
+      // bands 0 and 1 then drive only zr, and opposite levels only zi.
+      reg_write(ADDR_NCO_TABLE, nco_entry(0));
+      load_lo_constant({16'h7FFF, 16'h7FFF}, {16'h8001, 16'h7FFF});
+      for (int c = 0; c < 2; c++)
+        for (int t = 0; t < even_taps(); t++)
+          reg_write((c ? ADDR_TAPS_1 : ADDR_TAPS_0) + 16'(4 * t), t == 0 ? 32'h7FFF : 32'h0);
+      write_shadow(4'h4, 4'h0, 32'h0, 32'h0, 32'h0, 32'h0);
+      reg_write(ADDR_CONTROL, 32'h2);
+      reg_write(ADDR_CIC_SHIFT, 3);
+      valid_always = 1;
+      set_tready(1);
+
+      // steady sums at the reset SCALE, then the last SCALE inside 16 bits and the first beyond
+      for (int k = 0; k < 4; k++) begin
+        level_run(levels[k][0], levels[k][1], 'h4000);
+        sums[k] = model.sum_last[k / 2];
+        limits[k] = scale_limit(sums[k]);
+        $display("%s: steady sum %0d, SCALE limit %0d", names[k], sums[k], limits[k]);
+      end
+      expect_clip(0, "steady sums at SCALE 0x4000");
+      for (int k = 0; k < 4; k++) begin
+        level_run(levels[k][0], levels[k][1], limits[k]);
+        expect_rounded(k / 2, k % 2 == 0, k % 2 ? -32768 : 32767, $sformatf("%s at SCALE %0d", names[k], limits[k]));
+        expect_clip(0, $sformatf("%s, last value inside 16 bits", names[k]));
+        level_run(levels[k][0], levels[k][1], limits[k] + 1);
+        expect_rounded(k / 2, k % 2 == 0, k % 2 ? -32769 : 32768, $sformatf("%s at SCALE %0d", names[k], limits[k] + 1));
+        expect_clip(1, $sformatf("%s, first value beyond 16 bits", names[k]));
+        reg_write(ADDR_STATUS, 32'h10);
+        expect_clip(0, $sformatf("%s, cleared", names[k]));
+      end
+
+      // CLIP and OVERFLOW clear apart, and an acq reset keeps CLIP
+      for (int k = 0; k < 2; k++) begin
+        reg_write(ADDR_SCALE, limits[0] + 1);
+        set_tones(0, 0.0, 400.0, 0.0, 0.0, 0);
+        set_tones(1, 0.0, 400.0, 0.0, 0.0, 0);
+        enable_run();
+        wait_cycles(300);
+        acq_reset_pulse(100, presented);
+        wait_cycles(200);
+        disable_run();
+        wait_cycles(100);
+        expect_clip(1, "clips and drops");
+        if (drop_low == 0)
+          fail("no drop from the acq reset");
+        reg_write(ADDR_STATUS, k == 0 ? 32'h10 : 32'h8);
+        expect_clip(k, k == 0 ? "CLIP cleared alone" : "OVERFLOW cleared alone");
+        if (k == 0 ? drop_low == 0 : drop_high != 0)
+          fail(k == 0 ? "OVERFLOW cleared with CLIP" : "OVERFLOW kept by its clear");
+        reg_write(ADDR_STATUS, 32'h18);
+        expect_clip(0, "both cleared");
+        expect_drops(0, "both cleared");
+      end
+
+      // Single clips from bursts, on the phase that ENABLE gives. A small level keeps the
+      // words at the end of a run apart from those at the start of the next.
+      set_tones(0, 0.0, 2.0, 0.0, 0.0, 0);
+      set_tones(1, 0.0, 2.0, 0.0, 0.0, 0);
+      reg_write(ADDR_CIC_SHIFT, 3);
+      reg_write(ADDR_SCALE, 'hFFFF);
+      measure_clear_lead();
+      measure_read_lead();
+      $display("leads: write %0d, read %0d core cycles", clear_lead, read_lead);
+      enable_run();
+      wait_cycles(200);
+      clip_window("after ENABLE");
+      clip_at_stop(1, "after ENABLE");
+      enable_run();
+      wait_cycles(200);
+      clip_at_stop(0, "after ENABLE");
+
+      // a core reset in mid-traffic keeps CLIP, and its run takes the other phase
+      enable_run();
+      wait_cycles(200);
+      clip_burst(10);
+      wait_cycles(150);
+      restart_by_core_reset(4);
+      expect_clip(1, "first read after a core reset");
+      wait_cycles(200);
+      reg_write(ADDR_STATUS, 32'h10);
+      clip_window("after a core reset");
+      restart_by_core_reset(2);
+      wait_cycles(200);
+      clip_at_stop(1, "after a core reset");
+      enable_run();
+      restart_by_core_reset(2);
+      wait_cycles(200);
+      clip_at_stop(0, "after a core reset");
+      if (clip_cases.size() != 2)
+        fail("clips met on one ctl_clk phase only");
+
+      // a ctl reset in mid-traffic clears CLIP and REVISION stays
+      set_tones(0, 0.0, 400.0, 0.0, 0.0, 0);
+      set_tones(1, 0.0, 400.0, 0.0, 0.0, 0);
+      enable_run();
+      wait_cycles(300);
+      expect_clip(1, "clipping before a ctl reset");
+      fork
+        ctl_reset(20, 4);
+        begin
+          wait (vif.ctl_rst_n === 1'b0);
+          wait (vif.ctl_rst_n === 1'b1);
+          reg_read(ADDR_STATUS, status);
+          judge_clip(status, 0, "first read after a ctl reset");
+        end
+      join
+      expect_value(ADDR_CONFIG, {24'b0, 4'(REVISION), 2'b0, 2'(mac_units)}, 32'hFFFF_FFFF);
+      wait_cycles(300);
+      expect_clip(0, "after a ctl reset");
+      $display("clip: %0d stream words checked", board.accepted);
+    endtask
+
     // scan mode
 
     task stop_clocks();
