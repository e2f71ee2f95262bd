`timescale 1ns/1ps

package ddc_bench_pkg;

  import ddc_model_pkg::*;

  localparam int LAG = 4;
  localparam int LOG_SIZE = 1024;
  localparam int AXI_TIMEOUT = 4000;
  localparam int NEVER = 1 << 30;
  localparam real ACQ_PERIOD_NS = 1.25;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SCAN_EDGES = 24;
  localparam int SCAN_HOLD_EDGES = 4;
  localparam real PI = 3.14159265358979323846;

  typedef enum int {GEN_RANDOM, GEN_TONES, GEN_ZERO} gen_t;
  typedef enum int {TAPS_LOWPASS, TAPS_SHIFTED, TAPS_DISTINCT} tap_style_t;
  typedef enum int {REQUEST_WRITE, REQUEST_READ, REQUEST_COLLIDE} request_kind_t;

  typedef struct {
    request_kind_t kind;
    bit [15:0]     address;
    bit [31:0]     data;
    bit [3:0]      strobe;
    bit [15:0]     read_address;
    bit            read_first;
  } request_t;

  class ddc_bench;

    virtual ddc_bench_if vif;

    // bench state
    string         test_name;
    int            seed;
    real           period_ns;
    longint unsigned rng_state;
    int            bench_errors;
    int            mac_units;
    ddc_model      model;
    ddc_model      probes [$];
    int            probe_index [$];
    int            probe_differences [$];
    ddc_scoreboard board;

    longint        core_fall_edge;
    longint        core_rise_edge;
    longint        b_rise_edge;
    longint        r_rise_edge;
    bit            b_seen;
    bit            r_seen;
    longint        write_turnaround;
    bit [31:0]     read_reply;
    longint        read_accept_edge;
    longint        read_response_edge;

    // loop bounds of the table loaders are variables, so the simulator does not unroll them
    int            table_rows;
    int            table_lanes;

    bit [3:0]      enable_expected;
    longint        enable_change_edge;
    longint        enable_quiet_until;

    // input generation
    gen_t          gen_mode [4];
    real           tone_freq [4][2];
    real           tone_amp [4][2];
    int            noise_amp [4];
    int            valid_delay [4];
    int            enable_age [4];
    bit            valid_always;
    int            drop_period;
    longint        impulse_edge [$];
    int            impulse_band [$];
    int            impulse_lane [$];
    int            impulse_value [$];
    bit [159:0]    data_log [LOG_SIZE];
    bit [3:0]      valid_log [LOG_SIZE];

    // clock edges that time the FIFO clear
    realtime       acq_edge_time;
    realtime       last_edge_time;
    real           core_period;

    // stream sink
    bit            tready_random;
    realtime       seen_time [$];
    int            seen_index [$];

    function new(virtual ddc_bench_if vif, string test_name, int seed, real period_ns);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      this.period_ns = period_ns;
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      bench_errors = 0;
      core_fall_edge = 0;
      core_rise_edge = NEVER;
      b_seen = 0;
      r_seen = 0;
      b_rise_edge = 0;
      r_rise_edge = 0;
      write_turnaround = 8;
      table_rows = 64;
      table_lanes = 8;
      enable_expected = 0;
      enable_change_edge = 0;
      enable_quiet_until = NEVER;
      acq_edge_time = 0;
      last_edge_time = 0;
      core_period = period_ns;
      valid_always = 0;
      drop_period = 0;
      tready_random = 0;
      for (int b = 0; b < 4; b++) begin
        gen_mode[b] = GEN_RANDOM;
        valid_delay[b] = 2;
        enable_age[b] = 0;
        noise_amp[b] = 0;
        for (int k = 0; k < 2; k++) begin
          tone_freq[b][k] = 0.0;
          tone_amp[b][k] = 0.0;
        end
      end
      model = new("model", 2);
      board = new();
    endfunction

    // called on every falling core_clk edge
    function void core_negedge();
      if (vif.edge_time > last_edge_time && vif.edge_time - last_edge_time < 1.5 * period_ns)
        core_period = vif.edge_time - last_edge_time;
      last_edge_time = vif.edge_time;
      if (vif.s_axil_bvalid === 1'b1 && !b_seen)
        b_rise_edge = vif.edge_count;
      b_seen = vif.s_axil_bvalid === 1'b1;
      if (vif.s_axil_rvalid === 1'b1 && !r_seen)
        r_rise_edge = vif.edge_count;
      r_seen = vif.s_axil_rvalid === 1'b1;
      drive_word();
      feed_models();
      check_band_enable();
    endfunction

    // stream sink, on every rising acq_clk edge
    function void acq_posedge();
      acq_edge_time = $realtime;
      if (vif.acq_rst_n === 1'b1 && vif.m_axis_tvalid === 1'b1 && vif.m_axis_tready === 1'b1) begin
        seen_index.push_back(board.observe(vif.m_axis_tdata, vif.edge_count));
        seen_time.push_back($realtime);
      end
    endfunction

    function void acq_negedge();
      if (tready_random)
        vif.m_axis_tready = random32() % 3 != 0;
    endfunction

    function int error_count();
      int errors;
      errors = bench_errors + model.errors + board.errors;
      foreach (probes[i])
        errors += probes[i].errors;
      return errors;
    endfunction

    task run();
      power_on();
      $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);
      case (test_name)
        "workload": test_workload();
        "spans": test_spans();
        "retune": test_retune();
        "rotate": test_rotate();
        "impulse": test_impulse();
        "core_reset": test_core_reset();
        "ctl_reset": test_ctl_reset();
        "acq_reset": test_acq_reset();
        "regs": test_regs();
        "backpressure": test_backpressure();
        "offset_limit": test_offset_limit();
        "scan": test_scan();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_cycles(200);
      $display("test %s: %0d stream words", test_name, board.accepted);
    endtask

    function void fail(string text);
      bench_errors++;
      $display("ERROR: at edge %0d: %s", vif.edge_count, text);
    endfunction

    function int unsigned random32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function int round_real(real value);
      return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    endfunction

    function int clamp(int value, int low, int high);
      return value < low ? low : (value > high ? high : value);
    endfunction

    function real fraction(real value);
      return value - $floor(value);
    endfunction

    function int rate();
      return model.rate();
    endfunction

    function longint latency_bound();
      return 8 * rate() + 256;
    endfunction

    function int even_taps();
      int taps;
      taps = 8 * mac_units;
      return taps + taps % 2;
    endfunction

    // converter and model feed

    function int sample_value(int band, longint sample);
      real value;
      case (gen_mode[band])
        GEN_RANDOM:
          return random_range(-512, 511);
        GEN_TONES: begin
          value = 0.0;
          for (int k = 0; k < 2; k++)
            value += tone_amp[band][k] * $cos(2.0 * PI * fraction(tone_freq[band][k] * real'(sample)));
          return clamp(round_real(value) + random_range(-noise_amp[band], noise_amp[band]), -512, 511);
        end
        default:
          return 0;
      endcase
    endfunction

    function void drive_word();
      longint next_edge;
      bit [159:0] data;
      bit [3:0] valid;
      int value;
      next_edge = vif.edge_count + 1;
      for (int b = 0; b < 4; b++) begin
        enable_age[b] = (vif.band_enable[b] === 1'b1) ? enable_age[b] + 1 : 0;
        valid[b] = valid_always || enable_age[b] > valid_delay[b];
        if (drop_period > 0 && random32() % drop_period == 0)
          valid[b] = 0;
        for (int l = 0; l < 4; l++) begin
          value = sample_value(b, 4 * next_edge + l);
          data[40 * b + 10 * l +: 10] = value[9:0];
        end
      end
      for (int k = 0; k < impulse_edge.size(); k++)
        if (impulse_edge[k] == next_edge)
          data[40 * impulse_band[k] + 10 * impulse_lane[k] +: 10] = impulse_value[k][9:0];
      vif.band_data = data;
      vif.band_valid = valid;
      data_log[next_edge % LOG_SIZE] = data;
      valid_log[next_edge % LOG_SIZE] = valid;
    endfunction

    function void feed_models();
      longint fed_edge;
      bit [63:0] probe_word;
      fed_edge = vif.edge_count - LAG;
      if (fed_edge < 1)
        return;
      model.feed(fed_edge, data_log[fed_edge % LOG_SIZE], valid_log[fed_edge % LOG_SIZE]);
      board.collect(model);
      foreach (probes[i]) begin
        probes[i].feed(fed_edge, data_log[fed_edge % LOG_SIZE], valid_log[fed_edge % LOG_SIZE]);
        while (probes[i].out_words.size() > 0) begin
          probe_word = probes[i].out_words.pop_front();
          void'(probes[i].out_edges.pop_front());
          void'(probes[i].out_runs.pop_front());
          if (probe_index[i] < board.words.size() && board.words[probe_index[i]] != probe_word)
            probe_differences[i]++;
          probe_index[i]++;
        end
      end
    endfunction

    function bit core_up();
      return vif.core_rst_n === 1'b1 && vif.edge_count >= core_rise_edge + 3;
    endfunction

    function core_state_t core_state_now();
      if (vif.core_rst_n !== 1'b1)
        return (vif.edge_count >= core_fall_edge + 8) ? CORE_IN_RESET : CORE_UNSURE;
      if (vif.edge_count < core_rise_edge + 10)
        return CORE_UNSURE;
      return CORE_RUNNING;
    endfunction

    function void check_band_enable();
      bit [3:0] expected;
      model.advance(vif.edge_count);
      expected = core_up() ? model.enabled_bands() : 4'b0;
      if (expected != enable_expected) begin
        enable_expected = expected;
        enable_change_edge = vif.edge_count;
      end
      if (vif.edge_count >= enable_change_edge + 4 && vif.edge_count >= enable_quiet_until &&
          vif.band_enable !== expected)
        fail($sformatf("band_enable %b, expected %b since edge %0d", vif.band_enable, expected, enable_change_edge));
    endfunction

    // register port master

    task axi_write_raw(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                       output bit [1:0] resp, output longint response_edge, output longint accept_edge);
      bit address_done;
      bit data_done;
      int waited;
      longint start_edge;
      @(negedge vif.core_clk);
      start_edge = vif.edge_count;
      vif.s_axil_awaddr = address;
      vif.s_axil_awvalid = 1;
      vif.s_axil_wdata = data;
      vif.s_axil_wstrb = strobe;
      vif.s_axil_wvalid = 1;
      address_done = 0;
      data_done = 0;
      waited = 0;
      resp = 2'b11;
      response_edge = 0;
      accept_edge = 0;
      while (!(address_done && data_done)) begin
        @(posedge vif.ctl_clk);
        if (vif.s_axil_awvalid && vif.s_axil_awready)
          address_done = 1;
        if (vif.s_axil_wvalid && vif.s_axil_wready)
          data_done = 1;
        accept_edge = vif.edge_count;
        @(negedge vif.core_clk);
        if (address_done)
          vif.s_axil_awvalid = 0;
        if (data_done)
          vif.s_axil_wvalid = 0;
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("write to %04h not accepted", address));
          vif.s_axil_awvalid = 0;
          vif.s_axil_wvalid = 0;
          return;
        end
      end
      waited = 0;
      do begin
        @(posedge vif.ctl_clk);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("no write response for %04h", address));
          return;
        end
      end while (!(vif.s_axil_bvalid && vif.s_axil_bready));
      resp = vif.s_axil_bresp;
      response_edge = b_rise_edge;
      write_turnaround = response_edge - start_edge;
    endtask

    task axi_read_raw(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp,
                      output longint response_edge, output longint accept_edge);
      bit address_done;
      int waited;
      @(negedge vif.core_clk);
      vif.s_axil_araddr = address;
      vif.s_axil_arvalid = 1;
      address_done = 0;
      waited = 0;
      data = 0;
      resp = 2'b11;
      response_edge = 0;
      accept_edge = 0;
      while (!address_done) begin
        @(posedge vif.ctl_clk);
        if (vif.s_axil_arvalid && vif.s_axil_arready)
          address_done = 1;
        accept_edge = vif.edge_count;
        @(negedge vif.core_clk);
        if (address_done)
          vif.s_axil_arvalid = 0;
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("read of %04h not accepted", address));
          vif.s_axil_arvalid = 0;
          return;
        end
      end
      waited = 0;
      do begin
        @(posedge vif.ctl_clk);
        if (++waited > AXI_TIMEOUT) begin
          fail($sformatf("no read response for %04h", address));
          return;
        end
      end while (!(vif.s_axil_rvalid && vif.s_axil_rready));
      data = vif.s_axil_rdata;
      resp = vif.s_axil_rresp;
      response_edge = r_rise_edge;
    endtask

    function core_state_t merge_state(core_state_t first, core_state_t last);
      if (first != last || first == CORE_UNSURE)
        return CORE_UNSURE;
      return first;
    endfunction

    function void check_table_time(bit [15:0] address, bit [1:0] resp, longint accept_edge,
                                   longint response_edge);
      if (model.is_table(address) && address >= ADDR_TAPS_0 && resp == RESP_OKAY &&
          response_edge - accept_edge > 2 * rate() + 16)
        fail($sformatf("table access %04h took %0d core cycles, more than 2R + 16", address,
                       response_edge - accept_edge));
    endfunction

    function void model_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] resp,
                              longint response_edge, core_state_t state);
      access_t expected;
      model.core_state = state;
      expected = model.write(address, data, strobe, response_edge);
      foreach (probes[i]) begin
        probes[i].core_state = state;
        void'(probes[i].write(address, data, strobe, response_edge));
      end
      if (!expected.either && resp !== expected.resp)
        fail($sformatf("write %08h to %04h (strobe %h): response %0d, expected %0d", data, address, strobe,
                       resp, expected.resp));
    endfunction

    function void model_read(bit [15:0] address, bit [31:0] data, bit [1:0] resp, longint response_edge,
                             longint accept_edge, core_state_t state);
      access_t expected;
      model.core_state = state;
      expected = model.read(address, response_edge, accept_edge);
      if (expected.either && resp == RESP_SLVERR)
        return;
      if (resp !== expected.resp)
        fail($sformatf("read of %04h: response %0d, expected %0d", address, resp, expected.resp));
      else if ((data & expected.mask) !== (expected.data & expected.mask))
        fail($sformatf("read of %04h: %08h, expected %08h (mask %08h)", address, data, expected.data,
                       expected.mask));
    endfunction

    task serve(input request_t request);
      bit [1:0] write_resp;
      bit [1:0] read_resp;
      bit [31:0] read_data;
      longint write_edge;
      longint read_edge;
      longint write_accept;
      longint read_accept;
      core_state_t state;
      state = core_state_now();

      // band_enable may follow a register write before its response
      if (request.kind != REQUEST_READ)
        enable_quiet_until = NEVER;
      fork
        if (request.kind != REQUEST_READ) begin
          if (request.kind == REQUEST_COLLIDE && request.read_first)
            @(posedge vif.ctl_clk);
          axi_write_raw(request.address, request.data, request.strobe, write_resp, write_edge, write_accept);
        end
        if (request.kind != REQUEST_WRITE)
          axi_read_raw(request.read_address, read_data, read_resp, read_edge, read_accept);
      join
      state = merge_state(state, core_state_now());
      if (request.kind != REQUEST_WRITE && request.read_first) begin
        model_read(request.read_address, read_data, read_resp, read_edge, read_accept, state);
        check_table_time(request.read_address, read_resp, read_accept, read_edge);
      end
      if (request.kind != REQUEST_READ) begin
        enable_quiet_until = write_edge + 4;
        model_write(request.address, request.data, request.strobe, write_resp, write_edge, state);
        check_table_time(request.address, write_resp, write_accept, write_edge);
      end
      if (request.kind != REQUEST_WRITE && !request.read_first) begin
        model_read(request.read_address, read_data, read_resp, read_edge, read_accept, state);
        check_table_time(request.read_address, read_resp, read_accept, read_edge);
      end
      read_reply = read_data;
      read_accept_edge = read_accept;
      read_response_edge = read_edge;
    endtask

    task reg_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
      request_t request;
      request.kind = REQUEST_WRITE;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.read_address = 0;
      request.read_first = 0;
      serve(request);
    endtask

    task reg_read(input bit [15:0] address, output bit [31:0] data);
      request_t request;
      request.kind = REQUEST_READ;
      request.address = 0;
      request.data = 0;
      request.strobe = 0;
      request.read_address = address;
      request.read_first = 0;
      serve(request);
      data = read_reply;
    endtask

    task reg_check(input bit [15:0] address);
      bit [31:0] data;
      reg_read(address, data);
    endtask

    task expect_value(input bit [15:0] address, input bit [31:0] value, input bit [31:0] mask);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    endtask

    // write and read presented together, or the read one ctl cycle first
    task collide(input bit [15:0] write_address, input bit [31:0] data, input bit [15:0] read_address,
                 input bit read_first);
      request_t request;
      request.kind = REQUEST_COLLIDE;
      request.address = write_address;
      request.data = data;
      request.strobe = 4'hF;
      request.read_address = read_address;
      request.read_first = read_first;
      serve(request);
    endtask

    // runs and resets

    task wait_cycles(input int cycles);
      repeat (cycles) @(negedge vif.core_clk);
    endtask

    function void start_runs(longint start_edge);
      model.start_run(start_edge);
      foreach (probes[i])
        probes[i].start_run(start_edge);
    endfunction

    function void stop_runs(longint end_edge);
      model.stop_run(end_edge);
      foreach (probes[i])
        probes[i].stop_run(end_edge);
    endfunction

    task enable_run();
      reg_write(ADDR_CONTROL, 32'h1);
    endtask

    task disable_run();
      reg_write(ADDR_CONTROL, 32'h0);
    endtask

    task request_retune();
      reg_write(ADDR_CONTROL, {30'b0, 1'b1, model.enable});
    endtask

    task wait_retune_done();
      bit [31:0] status;
      int polls;
      polls = 0;
      do begin
        wait_cycles(16);
        reg_read(ADDR_STATUS, status);
        if (++polls > 400) begin
          fail("retune still pending");
          return;
        end
      end while (status[1]);
    endtask

    // LO reads through the swap, while the data path reads the same tables
    task read_lo_while_pending();
      bit [31:0] status;
      int reads;
      reads = 0;
      do begin
        reg_check(ADDR_LO_TABLE + 16'(4 * (reads % 512)));
        reg_read(ADDR_STATUS, status);
        reads++;
      end while (status[1] && reads < 1000);
      $display("%0d LO reads while a retune was pending", reads);
    endtask

    // a table read presented lead cycles before ACTIVE_SET toggles, accepted before and answered after
    task read_across_toggle(input bit [15:0] address, input int lead);
      bit [31:0] data;
      bit [31:0] old_shadow;
      bit [31:0] new_shadow;
      bit known;
      longint toggle_edge;
      int waited;
      waited = 0;
      while (!model.swap_scheduled) begin
        wait_cycles(1);
        if (++waited > 2000) begin
          fail("no swap scheduled for a read across the toggle");
          return;
        end
      end
      toggle_edge = model.clear_edge;
      old_shadow = model.table_word(~model.active_set, address, known);
      new_shadow = model.table_word(model.active_set, address, known);
      if (old_shadow == new_shadow)
        fail($sformatf("both copies hold %08h at %04h", old_shadow, address));
      wait_cycles(int'(toggle_edge - lead - vif.edge_count));
      reg_read(address, data);
      $display("read of %04h accepted at edge %0d, answered at %0d, ACTIVE_SET toggled at %0d: %08h",
               address, read_accept_edge, read_response_edge, toggle_edge, data);
      if (read_accept_edge >= toggle_edge || read_response_edge <= toggle_edge)
        fail($sformatf("read of %04h not in flight when ACTIVE_SET toggled", address));
      if (data !== old_shadow)
        fail($sformatf("read of %04h across the toggle: %08h, expected %08h from the copy that was the shadow",
                       address, data, old_shadow));
    endtask

    task check_delivered();
      int late;
      late = board.overdue(vif.edge_count, latency_bound());
      if (late > 0)
        fail($sformatf("%0d stream words overdue by more than %0d core cycles", late, latency_bound()));
    endtask

    task core_reset(input int low_cycles, input int stale_words);
      @(negedge vif.core_clk);

      // a pulse inside the low phase, sampled by no edge
      if (low_cycles == 0) begin
        #(period_ns / 8.0);
        vif.core_rst_n = 0;
        core_fall_edge = vif.edge_count;
        stop_runs(vif.edge_count + 1);
        board.close_run(model.run_number, stale_words);
        #(period_ns / 8.0);
        vif.core_rst_n = 1;
        core_rise_edge = vif.edge_count + 1;
      end else begin
        vif.core_rst_n = 0;
        core_fall_edge = vif.edge_count;
        stop_runs(vif.edge_count + 1);
        board.close_run(model.run_number, stale_words);
        wait_cycles(low_cycles);
        vif.core_rst_n = 1;
        core_rise_edge = vif.edge_count + 1;
      end
      if (model.enable)
        start_runs(core_rise_edge + 6);
    endtask

    task ctl_reset(input int low_cycles, input int stale_words);
      @(negedge vif.core_clk);
      vif.ctl_rst_n = 0;
      stop_runs(vif.edge_count + 10);
      board.close_run(model.run_number, stale_words);
      model.ctl_reset();
      foreach (probes[i])
        probes[i].ctl_reset();
      enable_quiet_until = vif.edge_count + 12;
      wait_cycles(low_cycles);
      vif.ctl_rst_n = 1;
    endtask

    task set_tready(input bit value);
      tready_random = 0;
      @(negedge vif.acq_clk);
      vif.m_axis_tready = value;
    endtask

    // FIFO clear after an acq reset

    // the k-th rising acq_clk edge after a time
    function realtime acq_edge_after(realtime moment, int k);
      return acq_edge_time + ACQ_PERIOD_NS * ($floor((moment - acq_edge_time) / ACQ_PERIOD_NS + 1.0e-6) + k);
    endfunction

    // the first rising core_clk edge at or after a time
    function longint core_edge_from(realtime moment);
      return vif.edge_count + longint'($ceil((moment - vif.edge_time) / core_period - 1.0e-6));
    endfunction

    function longint entry_edge(int index);
      return model.fifo_entry_edge(board.edges[index]);
    endfunction

    // the first word of the run that enters the FIFO at or after an edge, or -1
    function int first_entry_from(longint core_edge);
      int found;
      found = -1;
      for (int k = board.words.size() - 1; k >= 0 && board.runs[k] == model.run_number; k--) begin
        if (entry_edge(k) < core_edge)
          break;
        found = k;
      end
      return found;
    endfunction

    // Changes acq_rst_n at the first falling acq_clk edge at which the change puts a
    // word's FIFO entry at the given offset from the end of the clear that it decides.
    task acq_pin_timed(input bit level, input int offset, input ddc_fifo_clear clear, output realtime pin_time);
      longint decided;
      int index;
      for (int tries = 0; tries < 400; tries++) begin
        @(negedge vif.acq_clk);
        if (level) begin
          clear.withdraw(core_edge_from(acq_edge_after($realtime, CLEAR_WITHDRAW_ACQ_EDGE)));
          decided = clear.write_from;
        end else begin
          clear.request(core_edge_from(acq_edge_after($realtime, CLEAR_REQUEST_ACQ_EDGE)));
          decided = clear.drop_from;
        end
        index = first_entry_from(decided + offset);
        if (index >= 0 && entry_edge(index) == decided + offset) begin
          vif.acq_rst_n = level;
          pin_time = $realtime;
          return;
        end
      end
      fail($sformatf("no acq_clk edge puts a FIFO entry at offset %0d from edge %0d", offset, decided));
      vif.acq_rst_n = level;
      pin_time = $realtime;
    endtask

    // An acq reset whose fall puts a word at start_offset from the first dropped entry
    // and whose rise puts one at end_offset from the first written entry after it.
    task acq_reset_window(input int start_offset, input int end_offset);
      ddc_fifo_clear clear;
      realtime fall_time;
      realtime rise_time;
      longint fall_edge;
      longint response_edges [$];
      bit overflow_values [$];
      bit [31:0] status;
      bit value;
      int seen_before;
      int first_drop;
      longint drop_early;
      longint drop_late;
      int first_kept;
      int seen_first;
      longint rise_seen;

      clear = new();
      reg_write(ADDR_STATUS, 32'h8);
      expect_value(ADDR_STATUS, 32'h0, 32'h8);
      board.gap_credit = 1;
      acq_pin_timed(0, start_offset, clear, fall_time);
      fall_edge = vif.edge_count;
      seen_before = seen_index.size();

      // OVERFLOW polled from the fall on
      while (vif.edge_count < fall_edge + 100) begin
        reg_read(ADDR_STATUS, status);
        response_edges.push_back(read_response_edge);
        overflow_values.push_back(status[3]);
      end
      acq_pin_timed(1, end_offset, clear, rise_time);
      if (rise_time - fall_time < CLEAR_LONG_ACQ_CYCLES * ACQ_PERIOD_NS)
        fail("acq reset shorter than the clear bound assumes");
      wait_cycles(300);

      // the first dropped word sets OVERFLOW
      first_drop = first_entry_from(clear.drop_from);
      if (first_drop < 0) begin
        fail("no word entered the FIFO during the acq reset");
        return;
      end
      drop_early = entry_edge(first_drop);
      drop_late = clear.entry(drop_early) == ENTRY_EITHER ? entry_edge(first_drop + 1) : drop_early;
      rise_seen = -1;
      foreach (response_edges[k]) begin
        if (rise_seen < 0 && overflow_values[k])
          rise_seen = response_edges[k];
        if (clear.overflow_read(drop_early, drop_late, response_edges[k], value) && overflow_values[k] != value)
          fail($sformatf("STATUS.OVERFLOW %0d in the read answered at edge %0d, first drop at edge %0d",
                         overflow_values[k], response_edges[k], drop_late));
      end

      // words entering from the end of the clear on are delivered, all before them are lost
      first_kept = first_entry_from(clear.write_from);
      seen_first = seen_index.size() > seen_before ? seen_index[seen_before] : -1;
      $display("acq reset: entries dropped from edge %0d to %0d, word %0d entered at %0d and set OVERFLOW, first read as 1 at edge %0d",
               clear.drop_from, clear.write_from, first_drop, drop_early, rise_seen);
      $display("acq reset: words %0d to %0d lost, word %0d entered at edge %0d and was the first delivered",
               seen_before > 0 ? seen_index[seen_before - 1] + 1 : 0, seen_first - 1, seen_first,
               seen_first >= 0 ? entry_edge(seen_first) : -1);
      if (first_kept < 0 || !(seen_first == first_kept ||
          (clear.entry(entry_edge(first_kept)) == ENTRY_EITHER && seen_first == first_kept + 1)))
        fail($sformatf("first word after the acq reset is %0d, expected %0d (entering at edge %0d)", seen_first,
                       first_kept, first_kept >= 0 ? entry_edge(first_kept) : -1));
    endtask

    // table and register loading

    function bit [31:0] lo_tone(real cycles, real phase, int sample);
      real angle;
      int cosine;
      int sine;
      angle = 2.0 * PI * fraction(cycles * real'(sample)) + phase;
      cosine = clamp(round_real(32767.0 * $cos(angle)), -32768, 32767);
      sine = clamp(-round_real(32767.0 * $sin(angle)), -32768, 32767);
      return {sine[15:0], cosine[15:0]};
    endfunction

    task load_lo_tones(input real cycles0, input real cycles1, input real phase0, input real phase1);
      for (int a = 0; a < table_rows; a++)
        for (int p = 0; p < table_lanes; p++)
          reg_write(ADDR_LO_TABLE + 16'(32 * a + 4 * p),
                    lo_tone(p < 4 ? cycles0 : cycles1, p < 4 ? phase0 : phase1, 4 * a + p % 4));
    endtask

    task load_lo_constant(input bit [31:0] value0, input bit [31:0] value1);
      for (int a = 0; a < table_rows; a++)
        for (int p = 0; p < table_lanes; p++)
          reg_write(ADDR_LO_TABLE + 16'(32 * a + 4 * p), p < 4 ? value0 : value1);
    endtask

    function bit [31:0] tap_value(tap_style_t style, int channel, int tap, int count);
      real centre;
      real x;
      real shape;
      int re;
      int im;
      case (style)
        TAPS_DISTINCT: begin
          re = (tap % 2 ? -1 : 1) * (2400 + 173 * tap) + 61 * channel;
          im = 1300 - 89 * tap - 47 * channel;
        end
        default: begin
          centre = (count - 1) / 2.0;
          x = (tap - centre) / (count / 5.0 + 1.0);
          shape = (x == 0.0) ? 1.0 : $sin(PI * x) / (PI * x);
          shape *= 0.54 - 0.46 * $cos(2.0 * PI * (tap + 1) / (count + 1));
          re = round_real(shape * 60000.0 / (count / 5.0 + 1.0));
          im = round_real(shape * 9000.0 / (count / 5.0 + 1.0) * (style == TAPS_SHIFTED ? 1.0 : -0.5));
          if (channel == 1)
            im = -im;
        end
      endcase
      re = clamp(re, -32768, 32767);
      im = clamp(im, -32768, 32767);
      return {im[15:0], re[15:0]};
    endfunction

    task load_taps(input tap_style_t style, input int count);
      for (int c = 0; c < 2; c++)
        for (int t = 0; t < count; t++)
          reg_write((c ? ADDR_TAPS_1 : ADDR_TAPS_0) + 16'(4 * t), tap_value(style, c, t, count));
    endtask

    function bit [31:0] nco_entry(int index);
      int cosine;
      int sine;
      cosine = clamp(round_real(32767.0 * $cos(2.0 * PI * index / 1024.0)), -32768, 32767);
      sine = clamp(round_real(32767.0 * $sin(2.0 * PI * index / 1024.0)), -32768, 32767);
      return {sine[15:0], cosine[15:0]};
    endfunction

    task load_nco_table();
      for (int i = 0; i < 4 * table_rows; i++)
        reg_write(ADDR_NCO_TABLE + 16'(4 * i), nco_entry(i));
    endtask

    task write_shadow(input bit [3:0] band_select, input bit [3:0] lane_rotate,
                      input bit [31:0] freq0, input bit [31:0] freq1,
                      input bit [31:0] phase0, input bit [31:0] phase1);
      reg_write(ADDR_BAND_SEL, band_select);
      reg_write(ADDR_LANE_ROTATE, lane_rotate);
      reg_write(ADDR_NCO_FREQ_0, freq0);
      reg_write(ADDR_NCO_FREQ_1, freq1);
      reg_write(ADDR_NCO_PHASE_0, phase0);
      reg_write(ADDR_NCO_PHASE_1, phase1);
    endtask

    task set_tones(input int band, input real freq0, input real amp0, input real freq1, input real amp1,
                   input int noise);
      gen_mode[band] = GEN_TONES;
      tone_freq[band][0] = freq0;
      tone_amp[band][0] = amp0;
      tone_freq[band][1] = freq1;
      tone_amp[band][1] = amp1;
      noise_amp[band] = noise;
    endtask

    // a tune on the coarse grid with a lowpass tap set, made active at once
    task setup_tune(input real cycles0, input real cycles1, input tap_style_t style, input int taps,
                    input bit [3:0] band_select, input bit [3:0] lane_rotate,
                    input bit [31:0] freq0, input bit [31:0] freq1,
                    input bit [31:0] phase0, input bit [31:0] phase1);
      load_lo_tones(cycles0, cycles1, 0.0, 0.7);
      load_taps(style, taps);
      write_shadow(band_select, lane_rotate, freq0, freq1, phase0, phase1);
      reg_write(ADDR_CONTROL, 32'h2);
    endtask

    task power_on();
      bit [31:0] data;
      bit [1:0] resp;
      longint response_edge;
      longint accept_edge;
      vif.core_rst_n = 0;
      vif.ctl_rst_n = 0;
      vif.acq_rst_n = 0;
      wait_cycles(10);
      vif.ctl_rst_n = 1;
      vif.core_rst_n = 1;
      core_rise_edge = vif.edge_count + 1;
      @(negedge vif.acq_clk);
      vif.acq_rst_n = 1;
      wait_cycles(12);
      vif.check_unknown = 1;
      enable_quiet_until = 0;
      axi_read_raw(ADDR_CONFIG, data, resp, response_edge, accept_edge);
      mac_units = data[1:0];
      if (resp != RESP_OKAY || (mac_units != 2 && mac_units != 3)) begin
        fail($sformatf("CONFIG reads %08h with response %0d", data, resp));
        mac_units = 2;
      end
      model.mac_units = mac_units;
      $display("MAC_UNITS %0d, taps at R = 8: %0d", mac_units, 8 * mac_units - 1);
    endtask

    // tests

    task test_workload();
      int first;
      int count;
      real sum_x;
      real sum_y;
      real sum_xx;
      real sum_xy;
      real slope;
      real clocks_per_output;
      longint start_edge;
      realtime start_time;
      real measured_period;
      load_nco_table();
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0123_4567, 32'hFEDC_BA98, 32'h1000_0000, 32'h3000_0000);
      for (int b = 0; b < 4; b++)
        gen_mode[b] = GEN_RANDOM;
      set_tready(1);
      start_edge = vif.edge_count;
      start_time = vif.edge_time;
      enable_run();
      wait_cycles(4800);
      check_delivered();

      // rate from a line fit of arrival time against word index
      first = 0;
      while (first < seen_index.size() && seen_index[first] < 10)
        first++;
      count = seen_index.size() - first;
      if (count < 50) begin
        fail($sformatf("only %0d stream words in the workload", seen_index.size()));
        return;
      end
      sum_x = 0.0;
      sum_y = 0.0;
      sum_xx = 0.0;
      sum_xy = 0.0;
      for (int k = first; k < seen_index.size(); k++) begin
        sum_x += seen_index[k];
        sum_y += seen_time[k];
        sum_xx += real'(seen_index[k]) * seen_index[k];
        sum_xy += real'(seen_index[k]) * seen_time[k];
      end
      slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
      measured_period = (vif.edge_time - start_time) / real'(vif.edge_count - start_edge);
      clocks_per_output = slope / measured_period / 2.0;
      $display("stream words %0d, latency %0d to %0d core cycles", board.accepted, board.latency_min,
               board.latency_max);
      if (board.latency_max - board.latency_min > 4)
        fail($sformatf("latency varies from %0d to %0d core cycles", board.latency_min, board.latency_max));
      $display("FIGURE clocks_per_output %0.2f", clocks_per_output);
      $display("FIGURE input_samples_per_clock %0.2f", 16.0 * rate() / clocks_per_output);
      disable_run();
    endtask

    task test_spans();
      load_nco_table();
      setup_tune(56.0 / 256.0, 200.0 / 256.0, TAPS_LOWPASS, 128, 4'h4, 4'h0,
                 32'h0200_0000, 32'hFF00_0000, 32'h0, 32'h4000_0000);
      set_tones(0, 56.2 / 256.0, 300.0, 57.0 / 256.0, 100.0, 40);
      set_tones(1, 199.5 / 256.0, 250.0, 201.0 / 256.0, 150.0, 40);
      drop_period = 97;
      set_tready(1);

      reg_write(ADDR_DECIMATION, 6);
      enable_run();
      wait_cycles(20 * 128);

      // a shadow tune loaded and read back under traffic, then a retune on the 2R boundary
      load_lo_tones(60.0 / 256.0, 196.0 / 256.0, 0.2, 0.9);
      load_taps(TAPS_SHIFTED, 128);
      write_shadow(4'h4, 4'h0, 32'hFE00_0000, 32'h0100_0000, 32'h2000_0000, 32'h0);
      for (int k = 0; k < 8; k++) begin
        reg_check(ADDR_LO_TABLE + 16'(32 * (7 * k) + 4 * k));
        reg_check(ADDR_TAPS_0 + 16'(4 * (15 * k)));
        reg_check(ADDR_TAPS_1 + 16'(4 * (15 * k + 1)));
        reg_check(ADDR_NCO_TABLE + 16'(4 * (31 * k)));
      end
      request_retune();
      wait_retune_done();
      wait_cycles(20 * 128 + 800);
      check_delivered();
      disable_run();
      if (model.swap_words.size() != 1 || model.swap_words[0] % 128 != 0)
        fail("no retune on a 128-word boundary at R = 64");
      wait_cycles(400);

      reg_write(ADDR_DECIMATION, 9);
      reg_write(ADDR_CIC_SHIFT, 3);
      enable_run();
      wait_cycles(10 * 1024 + 4400);
      check_delivered();
      disable_run();
      $display("spans: %0d stream words checked", board.accepted);
    endtask

    task test_retune();
      longint boundary;
      longint decision;
      longint now_word;
      int period;
      load_nco_table();

      // tunes A and B, A active and B in the shadow
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0, 32'h4000_0000, 32'h0, 32'h1000_0000);
      load_lo_tones(44.0 / 256.0, 212.0 / 256.0, 0.3, 1.1);
      load_taps(TAPS_SHIFTED, even_taps());
      write_shadow(4'h4, 4'h0, 32'h0800_0000, 32'hF800_0000, 32'h0, 32'h0);

      // a tone at the crossover of bands 0 and 1, and tones in bands 2 and 3
      set_tones(0, 0.2475, 380.0, 0.0, 0.0, 8);
      set_tones(1, 0.0025, 380.0, 0.0, 0.0, 8);
      set_tones(2, 0.1711, 300.0, 0.33, 90.0, 8);
      set_tones(3, 0.8123, 300.0, 0.61, 90.0, 8);
      set_tready(1);
      enable_run();
      wait_cycles(600);

      for (int k = 0; k < 4; k++) begin
        request_retune();
        if (k == 1)
          read_lo_while_pending();

        // reads in flight when ACTIVE_SET toggles. The data path reads the same LO copy and
        // fetches word 32 about 32 cycles after the toggle, and the LO read waits for that fetch.
        if (k == 2)
          read_across_toggle(ADDR_TAPS_0 + 16'd12, 6);
        if (k == 3)
          read_across_toggle(ADDR_LO_TABLE + 16'(32 * 32 + 4), 6);

        wait_retune_done();
        wait_cycles(200);
        write_shadow(4'h4, 4'h0, k % 2 ? 32'h0800_0000 : 32'h0, k % 2 ? 32'hF800_0000 : 32'h4000_0000,
                     32'h1357_0000 * k, 32'h0C00_0000 * k);
        $display("retune %0d taken at word %0d", k + 1, model.swap_words[model.swap_words.size() - 1]);
      end

      // bands 0 and 1 to bands 1 and 2, with a new lane rotation
      write_shadow(4'h9, 4'h7, 32'h0100_0000, 32'h0, 32'h0, 32'h0);
      request_retune();
      wait_retune_done();
      $display("band pair (1, 2) taken at word %0d", model.swap_words[model.swap_words.size() - 1]);
      wait_cycles(300);

      // band 3 becomes valid only after the next decision edge
      valid_delay[3] = 40;
      write_shadow(4'hE, 4'h2, 32'h0, 32'h2000_0000, 32'h0, 32'h0);
      period = model.boundary_period();
      now_word = vif.edge_count - model.run_start;
      boundary = period * ((now_word + 16 + 60 + period - 1) / period);
      decision = model.run_start + boundary - 16;
      wait_cycles(int'(decision - 10 - write_turnaround - vif.edge_count));
      request_retune();
      if (model.request_edge >= decision)
        fail($sformatf("RETUNE response at edge %0d, after the decision edge %0d", model.request_edge, decision));
      wait_retune_done();
      if (model.swap_words[model.swap_words.size() - 1] != boundary + period)
        fail($sformatf("delayed band_valid case not exercised: swap at word %0d, intended %0d",
                       model.swap_words[model.swap_words.size() - 1], boundary + period));
      else
        $display("band pair (2, 3) waited for band_valid: word %0d instead of %0d", boundary + period, boundary);
      wait_cycles(400);
      check_delivered();
      if (board.gaps != 0)
        fail("stream words missing across a retune");
      disable_run();
      $display("retune: %0d stream words checked, %0d swaps", board.accepted, model.swap_count);
    endtask

    task test_rotate();
      // LO at fs/4 and a tone 37.5 MHz above it
      load_nco_table();
      setup_tune(64.0 / 256.0, 64.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'hD,
                 32'h0, 32'h0, 32'h0, 32'h0);
      load_lo_tones(64.0 / 256.0, 64.0 / 256.0, 0.0, 0.0);
      load_taps(TAPS_SHIFTED, even_taps());
      write_shadow(4'h4, 4'h7, 32'h0, 32'h0, 32'h0, 32'h0);
      set_tones(0, 66.0 / 256.0, 420.0, 0.0, 0.0, 4);
      set_tones(1, 66.0 / 256.0, 420.0, 61.0 / 256.0, 60.0, 4);
      gen_mode[2] = GEN_RANDOM;
      gen_mode[3] = GEN_RANDOM;
      drop_period = 211;
      set_tready(1);
      enable_run();
      wait_cycles(400);

      // NCO and tap traffic under the run, rewriting the same contents
      for (int i = 0; i < 4 * table_rows; i++) begin
        reg_write(ADDR_NCO_TABLE + 16'(4 * i), nco_entry(i));
        if (i % 16 == 5)
          reg_check(ADDR_NCO_TABLE + 16'(4 * (255 - i)));
      end
      load_taps(TAPS_SHIFTED, even_taps());
      for (int t = 0; t < 8; t++)
        reg_check(ADDR_TAPS_1 + 16'(4 * t));
      wait_cycles(400);
      check_delivered();
      disable_run();
      wait_cycles(200);

      reg_write(ADDR_CONTROL, 32'h2);
      write_shadow(4'h4, 4'h5, 32'h0, 32'h0, 32'h0, 32'h0);
      enable_run();
      wait_cycles(1200);
      check_delivered();

      // rotation changes with a retune under traffic
      request_retune();
      wait_retune_done();
      wait_cycles(800);
      check_delivered();
      disable_run();
      $display("rotate: %0d stream words checked", board.accepted);
    endtask

    task test_impulse();
      int taps;
      ddc_model probe;
      taps = 8 * mac_units - 1;
      // probes with one tap fewer and one tap more must differ from the model
      for (int k = 0; k < 2; k++) begin
        probe = new($sformatf("probe%0d", k), mac_units);
        probe.tap_limit_override = k == 0 ? taps - 1 : taps + 1;
        probes.push_back(probe);
        probe_index.push_back(board.words.size());
        probe_differences.push_back(0);
      end

      reg_write(ADDR_NCO_TABLE, nco_entry(0));
      load_lo_constant({16'h1800, 16'h6000}, {16'hE000, 16'h5000});
      load_taps(TAPS_DISTINCT, 32);
      write_shadow(4'h4, 4'h0, 32'h0, 32'h0, 32'h0, 32'h0);
      reg_write(ADDR_CONTROL, 32'h2);
      reg_write(ADDR_SCALE, 32'hC000);
      reg_write(ADDR_CIC_SHIFT, 2);
      for (int b = 0; b < 4; b++)
        gen_mode[b] = GEN_ZERO;
      valid_always = 1;
      set_tready(1);

      enable_run();
      for (int k = 0; k < 8; k++) begin
        impulse_edge.push_back(model.run_start + 64 + 192 * k + k % 3);
        impulse_band.push_back(k % 2);
        impulse_lane.push_back(k % 4);
        impulse_value.push_back(k % 3 == 0 ? -512 : 511 - 37 * k);
      end
      wait_cycles(64 + 192 * 8 + 600);
      check_delivered();
      disable_run();
      if (probe_differences[0] == 0)
        fail($sformatf("the run does not see tap %0d", taps - 1));
      if (probe_differences[1] == 0)
        fail($sformatf("the run does not see a tap beyond %0d", taps - 1));
      $display("impulse: %0d taps per band checked, %0d stream words", taps, board.accepted);
    endtask

    task test_core_reset();
      bit [31:0] data;
      load_nco_table();
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0300_0000, 32'h4000_0000, 32'h0, 32'h0);
      load_lo_tones(48.0 / 256.0, 208.0 / 256.0, 0.5, 0.0);
      load_taps(TAPS_SHIFTED, even_taps());
      write_shadow(4'h4, 4'h0, 32'h0, 32'hF000_0000, 32'h2000_0000, 32'h0);
      set_tones(0, 0.16, 300.0, 0.17, 100.0, 30);
      set_tones(1, 0.84, 300.0, 0.83, 100.0, 30);
      gen_mode[2] = GEN_RANDOM;
      gen_mode[3] = GEN_RANDOM;
      set_tready(1);
      enable_run();
      wait_cycles(800);

      // mid-traffic, with accesses in the first cycle after
      core_reset(40, 2);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_NCO_TABLE + 16'd20);
      wait_cycles(800);
      check_delivered();

      // a pulse shorter than one core period
      core_reset(0, 2);
      wait_cycles(800);
      check_delivered();
      reg_check(ADDR_STATUS);

      // acq_clk stopped through the reset, so the new run's words are dropped
      reg_write(ADDR_STATUS, 32'h8);
      expect_value(ADDR_STATUS, 32'h0, 32'h8);
      vif.acq_running = 0;
      wait_cycles(20);
      core_reset(30, 2);
      board.allow_start_gap(model.run_number);
      wait_cycles(300);
      vif.acq_running = 1;
      wait_cycles(800);
      check_delivered();
      expect_value(ADDR_STATUS, 32'h8, 32'h8);
      reg_write(ADDR_STATUS, 32'h8);
      expect_value(ADDR_STATUS, 32'h0, 32'h8);

      // after an odd number of swaps the reset keeps the active set
      request_retune();
      wait_retune_done();
      write_shadow(4'h4, 4'h0, 32'h0300_0000, 32'h4000_0000, 32'h5000_0000, 32'h0);
      request_retune();
      wait_retune_done();
      wait_cycles(300);
      expect_value(ADDR_STATUS, 32'h0000_0304, 32'h0000_FF07);
      core_reset(25, 2);
      wait_cycles(600);
      expect_value(ADDR_STATUS, 32'h0000_0304, 32'h0000_FF07);
      check_delivered();

      // a presented beat waits through the reset until it is accepted
      set_tready(0);
      while (vif.m_axis_tvalid !== 1'b1)
        wait_cycles(1);
      wait_cycles(100);
      core_reset(30, 1);
      wait_cycles(40);
      set_tready(1);
      wait_cycles(800);
      check_delivered();

      // R = 64 with 127 taps, where nothing from before the reset may enter an output
      disable_run();
      reg_write(ADDR_DECIMATION, 6);
      load_taps(TAPS_LOWPASS, 128);
      write_shadow(4'h4, 4'h0, 32'h0, 32'h0800_0000, 32'h0, 32'h0);
      reg_write(ADDR_CONTROL, 32'h2);
      enable_run();
      wait_cycles(40 * 128 + 400);
      core_reset(20, 2);
      wait_cycles(30 * 128 + 800);
      check_delivered();
      disable_run();
      $display("core_reset: %0d stream words checked, %0d runs", board.accepted, model.run_number);
    endtask

    task test_ctl_reset();
      bit [31:0] data;
      load_nco_table();
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0400_0000, 32'h0, 32'h0, 32'h0);
      load_lo_tones(36.0 / 256.0, 220.0 / 256.0, 0.0, 0.0);
      load_taps(TAPS_SHIFTED, even_taps());
      write_shadow(4'h6, 4'h1, 32'h0, 32'h0, 32'h0, 32'h0);
      set_tones(0, 0.15, 300.0, 0.0, 0.0, 30);
      set_tones(1, 0.86, 300.0, 0.0, 0.0, 30);
      gen_mode[2] = GEN_RANDOM;
      gen_mode[3] = GEN_RANDOM;
      set_tready(1);
      enable_run();
      wait_cycles(800);

      // staged LO lanes are lost with the reset
      for (int p = 0; p < 7; p++)
        reg_write(ADDR_LO_TABLE + 16'(32 * 10 + 4 * p), 32'h1111_1111 * (p + 1));

      ctl_reset(20, 4);
      reg_check(ADDR_ID);
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_STATUS);
      reg_check(ADDR_DECIMATION);
      reg_check(ADDR_TAP_COUNT);
      reg_check(ADDR_CIC_SHIFT);
      reg_check(ADDR_SCALE);
      reg_check(ADDR_BAND_SEL);
      reg_check(ADDR_LANE_ROTATE);
      reg_check(ADDR_NCO_FREQ_0);
      reg_check(ADDR_NCO_FREQ_1);
      reg_check(ADDR_NCO_PHASE_0);
      reg_check(ADDR_NCO_PHASE_1);
      wait_cycles(400);

      reg_write(ADDR_LO_TABLE + 16'(32 * 10 + 28), 32'h7777_7777);
      for (int p = 0; p < 8; p++)
        reg_check(ADDR_LO_TABLE + 16'(32 * 10 + 4 * p));
      for (int p = 0; p < 8; p++)
        reg_write(ADDR_LO_TABLE + 16'(32 * 10 + 4 * p), lo_tone(p < 4 ? 40.0 / 256.0 : 216.0 / 256.0,
                  p < 4 ? 0.0 : 0.7, 40 + p % 4));

      // a new run on the reset values and table set 0
      enable_run();
      wait_cycles(800);
      check_delivered();
      disable_run();

      // a reset with an access presented in its first cycle
      enable_run();
      wait_cycles(300);
      fork
        ctl_reset(8, 4);
        begin
          wait (vif.ctl_rst_n === 1'b0);
          wait (vif.ctl_rst_n === 1'b1);
          reg_check(ADDR_SCALE);
        end
      join
      reg_write(ADDR_SCALE, 32'h2222);
      reg_check(ADDR_SCALE);
      $display("ctl_reset: %0d stream words checked", board.accepted);
    endtask

    task test_acq_reset();
      bit [31:0] status;
      bit presented;
      load_nco_table();
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0, 32'h0200_0000, 32'h0, 32'h0);
      for (int b = 0; b < 4; b++)
        gen_mode[b] = GEN_RANDOM;
      set_tready(1);
      enable_run();
      wait_cycles(800);

      set_tready(0);
      while (vif.m_axis_tvalid !== 1'b1)
        wait_cycles(1);
      wait_cycles(40);
      @(negedge vif.acq_clk);
      presented = vif.m_axis_tvalid;
      vif.acq_rst_n = 0;
      if (presented)
        board.drop_next();
      board.gap_credit = 1;
      wait_cycles(200);
      @(negedge vif.acq_clk);
      vif.acq_rst_n = 1;
      reg_read(ADDR_STATUS, status);
      if (!status[3])
        fail("OVERFLOW not set by words formed during the acq reset");
      set_tready(1);
      wait_cycles(200);
      reg_write(ADDR_STATUS, 32'h8);
      expect_value(ADDR_STATUS, 32'h0, 32'h8);
      wait_cycles(800);
      check_delivered();
      if (!presented)
        fail("no beat was presented at the acq reset");

      // both ends of the clear, each met by a word entering the FIFO
      acq_reset_window(1, -1);
      acq_reset_window(-1, 1);
      check_delivered();
      disable_run();
      $display("acq_reset: %0d stream words checked, %0d gap", board.accepted, board.gaps);
    endtask

    task test_regs();
      bit [31:0] data;
      bit [1:0] resp;
      longint response_edge;
      longint accept_edge;
      bit [15:0] unmapped [10] = '{16'h0038, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC,
                                   16'h2200, 16'h23FC, 16'h2600, 16'h3400, 16'hFFFC};

      // reset values
      expect_value(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      expect_value(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
      expect_value(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
      expect_value(ADDR_DECIMATION, 32'h3, 32'hFFFF_FFFF);
      expect_value(ADDR_TAP_COUNT, 32'h7F, 32'hFFFF_FFFF);
      expect_value(ADDR_CIC_SHIFT, 32'h4, 32'hFFFF_FFFF);
      expect_value(ADDR_SCALE, 32'h4000, 32'hFFFF_FFFF);
      expect_value(ADDR_BAND_SEL, 32'h4, 32'hFFFF_FFFF);
      expect_value(ADDR_LANE_ROTATE, 32'h0, 32'hFFFF_FFFF);
      expect_value(ADDR_NCO_FREQ_0, 32'h0, 32'hFFFF_FFFF);
      expect_value(ADDR_NCO_FREQ_1, 32'h0, 32'hFFFF_FFFF);
      expect_value(ADDR_NCO_PHASE_0, 32'h0, 32'hFFFF_FFFF);
      expect_value(ADDR_NCO_PHASE_1, 32'h0, 32'hFFFF_FFFF);
      reg_check(ADDR_CONFIG);

      // read and write
      for (int d = 3; d <= 9; d++) begin
        reg_write(ADDR_DECIMATION, d);
        reg_check(ADDR_DECIMATION);
      end
      reg_write(ADDR_TAP_COUNT, 32'h55);
      reg_write(ADDR_CIC_SHIFT, 32'hA);
      reg_write(ADDR_SCALE, 32'hBEEF);
      write_shadow(4'hB, 4'hD, 32'h8765_4321, 32'h1234_5678, 32'hA5A5_5A5A, 32'h0F0F_F0F0);
      for (bit [15:0] a = ADDR_ID; a <= ADDR_NCO_PHASE_1; a += 4)
        reg_check(a);

      // errors
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_ID, 32'hFFFF_FFFF);
      reg_write(ADDR_CONFIG, 32'h0);
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      reg_write(ADDR_SCALE, 32'h1111, 4'h7);
      reg_write(ADDR_TAP_COUNT, 32'h11, 4'h0);
      reg_write(ADDR_NCO_FREQ_0, 32'h1111_1111, 4'hE);
      reg_write(ADDR_NCO_TABLE, 32'h1111_1111, 4'h1);
      reg_write(ADDR_DECIMATION, 0);
      reg_write(ADDR_DECIMATION, 2);
      reg_write(ADDR_DECIMATION, 10);
      reg_write(ADDR_DECIMATION, 15);
      foreach (unmapped[k]) begin
        reg_write(unmapped[k], 32'hFFFF_FFFF);
        reg_check(unmapped[k]);
      end
      for (bit [15:0] a = ADDR_ID; a <= ADDR_NCO_PHASE_1; a += 4)
        reg_check(a);

      // staging
      for (int p = 0; p < 8; p++)
        reg_write(ADDR_LO_TABLE + 16'(32 * 3 + 4 * p), 32'h0101_0101 * (p + 1));
      for (int p = 0; p < 8; p++)
        reg_write(ADDR_LO_TABLE + 16'(32 * 5 + 4 * p), 32'h1000_0001 * (p + 1));
      for (int p = 0; p < 7; p++)
        reg_write(ADDR_LO_TABLE + 16'(32 * 5 + 4 * p), 32'hCAFE_0000 + p);
      for (int p = 0; p < 8; p++) begin
        reg_check(ADDR_LO_TABLE + 16'(32 * 3 + 4 * p));
        reg_check(ADDR_LO_TABLE + 16'(32 * 5 + 4 * p));
      end
      reg_write(ADDR_LO_TABLE + 16'(32 * 9 + 28), 32'hBEEF_0007);
      for (int p = 0; p < 8; p++)
        reg_check(ADDR_LO_TABLE + 16'(32 * 9 + 4 * p));
      reg_write(ADDR_TAPS_0 + 16'd0, 32'h0001_0002);
      reg_write(ADDR_TAPS_0 + 16'd4, 32'h0003_0004);
      reg_write(ADDR_TAPS_0 + 16'd16, 32'h0005_0006);
      reg_check(ADDR_TAPS_0 + 16'd16);
      reg_write(ADDR_TAPS_0 + 16'd20, 32'h0007_0008);
      reg_write(ADDR_TAPS_1 + 16'd40, 32'h0009_000A);
      reg_write(ADDR_TAPS_1 + 16'd44, 32'h000B_000C);
      for (int t = 0; t < 12; t++) begin
        reg_check(ADDR_TAPS_0 + 16'(4 * t));
        reg_check(ADDR_TAPS_1 + 16'(4 * t));
      end
      reg_write(ADDR_NCO_TABLE + 16'd0, nco_entry(0));
      reg_write(ADDR_NCO_TABLE + 16'h3FC, 32'h1234_5678);
      reg_check(ADDR_NCO_TABLE + 16'd0);
      reg_check(ADDR_NCO_TABLE + 16'h3FC);

      // collisions: write first when both are first seen together
      reg_write(ADDR_SCALE, 32'h1234);
      collide(ADDR_SCALE, 32'h4321, ADDR_SCALE, 0);
      collide(ADDR_SCALE, 32'h5678, ADDR_SCALE, 1);
      collide(ADDR_LO_TABLE + 16'(32 * 20 + 28), 32'h7654_3210, ADDR_LO_TABLE + 16'(32 * 20 + 28), 0);
      reg_check(ADDR_SCALE);

      // RETUNE with ENABLE low swaps at once
      load_nco_table();
      reg_write(ADDR_DECIMATION, 3);
      reg_write(ADDR_TAP_COUNT, 127);
      reg_write(ADDR_CIC_SHIFT, 4);
      reg_write(ADDR_SCALE, 32'h4000);
      load_lo_tones(40.0 / 256.0, 216.0 / 256.0, 0.0, 0.0);
      load_taps(TAPS_LOWPASS, even_taps());
      write_shadow(4'h4, 4'h0, 32'h0, 32'h0, 32'h0, 32'h0);
      reg_write(ADDR_CONTROL, 32'h2);
      expect_value(ADDR_STATUS, 32'h0000_0104, 32'h0000_FF07);
      for (bit [15:0] a = ADDR_BAND_SEL; a <= ADDR_NCO_PHASE_1; a += 4)
        reg_check(a);
      load_lo_tones(44.0 / 256.0, 212.0 / 256.0, 0.0, 0.0);
      load_taps(TAPS_SHIFTED, even_taps());

      // E registers while enabled
      set_tones(0, 0.16, 300.0, 0.0, 0.0, 20);
      set_tones(1, 0.84, 300.0, 0.0, 0.0, 20);
      set_tones(2, 0.31, 300.0, 0.0, 0.0, 20);
      set_tones(3, 0.71, 300.0, 0.0, 0.0, 20);
      set_tready(1);
      enable_run();
      reg_write(ADDR_DECIMATION, 4);
      reg_write(ADDR_TAP_COUNT, 12);
      reg_write(ADDR_CIC_SHIFT, 5);
      reg_write(ADDR_SCALE, 32'h1000);
      for (bit [15:0] a = ADDR_DECIMATION; a <= ADDR_SCALE; a += 4)
        reg_check(a);

      // a retune held pending by bands 2 and 3 that never become valid
      valid_delay[2] = NEVER;
      valid_delay[3] = NEVER;
      write_shadow(4'hE, 4'h9, 32'h0123_4567, 32'h89AB_CDEF, 32'h1357_9BDF, 32'h2468_ACE0);
      reg_write(ADDR_SCALE, 32'h7777);
      for (bit [15:0] a = ADDR_BAND_SEL; a <= ADDR_NCO_PHASE_1; a += 4)
        reg_check(a);
      request_retune();
      reg_check(ADDR_CONTROL);
      reg_check(ADDR_STATUS);
      reg_write(ADDR_BAND_SEL, 32'h4);
      reg_write(ADDR_LANE_ROTATE, 32'h5);
      reg_write(ADDR_NCO_FREQ_0, 32'h1);
      reg_write(ADDR_NCO_PHASE_1, 32'h1);
      reg_write(ADDR_LO_TABLE, 32'h1);
      reg_write(ADDR_LO_TABLE + 16'd28, 32'h1);
      reg_write(ADDR_TAPS_0, 32'h1);
      reg_write(ADDR_TAPS_1 + 16'd4, 32'h1);
      reg_write(ADDR_NCO_TABLE + 16'h200, 32'h1);
      reg_check(ADDR_NCO_TABLE + 16'h200);
      for (bit [15:0] a = ADDR_BAND_SEL; a <= ADDR_NCO_PHASE_1; a += 4)
        reg_check(a);
      reg_check(ADDR_LO_TABLE);
      reg_check(ADDR_TAPS_0);
      request_retune();
      wait_cycles(300);
      reg_check(ADDR_STATUS);

      // bands 2 and 3 become valid, and one swap follows
      valid_delay[2] = 2;
      valid_delay[3] = 2;
      wait_retune_done();
      wait_cycles(200);
      reg_check(ADDR_STATUS);
      check_delivered();

      // ENABLE cleared while a retune is pending swaps with that write
      valid_delay[0] = NEVER;
      valid_delay[1] = NEVER;
      write_shadow(4'h4, 4'h6, 32'h0F0F_0001, 32'h7000_0003, 32'h0000_0005, 32'hFFFF_0007);
      for (bit [15:0] a = ADDR_BAND_SEL; a <= ADDR_NCO_PHASE_1; a += 4)
        reg_check(a);
      request_retune();
      wait_cycles(200);
      reg_check(ADDR_STATUS);
      disable_run();
      reg_check(ADDR_STATUS);
      reg_check(ADDR_CONTROL);
      valid_delay[0] = 2;
      valid_delay[1] = 2;

      // table accesses during a core reset
      @(negedge vif.core_clk);
      vif.core_rst_n = 0;
      core_fall_edge = vif.edge_count;
      wait_cycles(20);
      reg_check(ADDR_STATUS);
      for (int p = 0; p < 8; p++)
        reg_write(ADDR_LO_TABLE + 16'(32 * 30 + 4 * p), 32'hDEAD_0000 + p);
      reg_write(ADDR_TAPS_0 + 16'd8, 32'hDEAD_0001);
      reg_write(ADDR_TAPS_0 + 16'd12, 32'hDEAD_0002);
      reg_write(ADDR_NCO_TABLE + 16'd4, 32'hDEAD_0003);
      reg_check(ADDR_LO_TABLE + 16'(32 * 30));
      reg_check(ADDR_TAPS_0 + 16'd8);
      reg_check(ADDR_NCO_TABLE + 16'd4);
      reg_check(ADDR_ID);
      reg_write(ADDR_SCALE, 32'h3333);
      reg_check(ADDR_SCALE);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_check(ADDR_STATUS);
      @(negedge vif.core_clk);
      vif.core_rst_n = 1;
      core_rise_edge = vif.edge_count + 1;
      wait_cycles(20);
      for (int p = 0; p < 8; p++)
        reg_check(ADDR_LO_TABLE + 16'(32 * 30 + 4 * p));
      reg_check(ADDR_TAPS_0 + 16'd8);
      reg_check(ADDR_TAPS_0 + 16'd12);
      reg_check(ADDR_NCO_TABLE + 16'd4);
      reg_check(ADDR_STATUS);
      $display("regs: %0d stream words checked", board.accepted);
    endtask

    task test_backpressure();
      bit [31:0] status;
      int start_index;
      int start_seen;
      int kept;
      load_nco_table();
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0100_0000, 32'h0, 32'h0, 32'h0);
      for (int b = 0; b < 4; b++)
        gen_mode[b] = GEN_RANDOM;
      set_tready(1);
      enable_run();
      wait_cycles(300);

      // random TREADY
      tready_random = 1;
      wait_cycles(1500);
      set_tready(1);
      wait_cycles(300);
      check_delivered();

      // hold TREADY low until the FIFO overflows
      expect_value(ADDR_STATUS, 32'h0, 32'h8);
      set_tready(0);
      start_index = board.next;
      start_seen = seen_index.size();
      board.gap_credit = 1;
      wait_cycles(32 * 129 + 1600);
      reg_read(ADDR_STATUS, status);
      if (!status[3])
        fail("OVERFLOW not set with the FIFO full");

      // cleared while words are still dropped, it is set again by the next one
      reg_write(ADDR_STATUS, 32'h8);
      wait_cycles(80);
      reg_read(ADDR_STATUS, status);
      if (!status[3])
        fail("OVERFLOW not set again by words dropped after a clear");
      set_tready(1);
      wait_cycles(1200);
      check_delivered();
      if (board.gaps != 1)
        fail($sformatf("%0d gaps in the stream, expected one", board.gaps));
      kept = 0;
      for (int k = start_seen; k < seen_index.size() && seen_index[k] == start_index + kept; k++)
        kept++;
      $display("backpressure: %0d words held through the stall, %0d lost", kept,
               seen_index.size() > start_seen + kept ? seen_index[start_seen + kept] - start_index - kept : 0);
      if (kept != 129)
        fail($sformatf("%0d words held through the stall, expected 129 (FIFO and output register)", kept));
      reg_write(ADDR_STATUS, 32'h8);
      expect_value(ADDR_STATUS, 32'h0, 32'h8);
      disable_run();
    endtask

    task test_offset_limit();
      // 1.704 MHz off the grid is the reachable offset at R = 64, and the NCO moves it to the centre
      load_nco_table();
      reg_write(ADDR_DECIMATION, 6);
      setup_tune(16.0 / 256.0, 240.0 / 256.0, TAPS_LOWPASS, 128, 4'h4, 4'h0,
                 32'hD178_2D38, 32'h2E87_D2C8, 32'h0, 32'h0);
      set_tones(0, (300.0 + 1.704) / 4800.0, 480.0, (300.0 + 1.704 + 6.0) / 4800.0, 30.0, 4);
      set_tones(1, (4500.0 - 1.704) / 4800.0, 480.0, 0.0, 0.0, 4);
      set_tready(1);
      enable_run();
      wait_cycles(40 * 128 + 800);
      check_delivered();
      disable_run();
      $display("offset_limit: %0d stream words checked", board.accepted);
    endtask

    // scan mode

    task stop_clocks();
      // stop with ctl_clk low, so that no clock mux output rises when scan_mode changes
      do
        @(negedge vif.core_clk);
      while (vif.ctl_clk !== 1'b0);
      vif.core_running = 0;
      vif.acq_running = 0;
      #(2.0 * period_ns);
    endtask

    // Enters scan mode with the functional clocks stopped and some reset pins asserted
    // (core, ctl, acq from bit 0), so that no reset has acted when scan_mode rises.
    task scan_entry(input bit [2:0] pins);
      bit [63:0] held;
      bit [3:0] enables;
      bit [31:0] control;
      bit [1:0] resp;
      int queued;
      int accept_edge;
      int response_edge;
      int beats;

      set_tready(0);
      while (vif.m_axis_tvalid !== 1'b1)
        wait_cycles(1);
      wait_cycles(100);
      stop_clocks();
      queued = first_entry_from(vif.edge_count + 1);
      held = vif.m_axis_tdata;
      enables = vif.band_enable;
      if (enables == 0 || queued < 0)
        fail("no bands enabled or no words queued before scan mode");
      vif.core_rst_n = !pins[0];
      vif.ctl_rst_n = !pins[1];
      vif.acq_rst_n = !pins[2];
      #(SCAN_PERIOD_NS / 2.0);
      vif.scan_mode = 1;
      vif.s_axil_araddr = ADDR_CONTROL;
      vif.s_axil_arvalid = 1;
      board.gap_credit = 0;
      accept_edge = 0;
      response_edge = 0;
      beats = 0;
      for (int k = 1; k <= SCAN_EDGES; k++) begin
        #(SCAN_PERIOD_NS / 2.0);

        // outputs before edge k
        if (vif.band_enable !== enables)
          fail($sformatf("band_enable %b before scan_clk edge %0d, %b at entry", vif.band_enable, k, enables));
        if (k <= SCAN_HOLD_EDGES + 1 && (vif.m_axis_tvalid !== 1'b1 || vif.m_axis_tdata !== held))
          fail($sformatf("stream beat %016h not held before scan_clk edge %0d", held, k));
        if (vif.m_axis_tvalid === 1'b1 && vif.m_axis_tready === 1'b1) begin
          void'(board.observe(vif.m_axis_tdata, vif.edge_count));
          beats++;
        end
        if (vif.s_axil_arvalid === 1'b1 && vif.s_axil_arready === 1'b1)
          accept_edge = k;
        if (vif.s_axil_rvalid === 1'b1 && response_edge == 0) begin
          response_edge = k;
          control = vif.s_axil_rdata;
          resp = vif.s_axil_rresp;
        end

        vif.scan_clk = 1;
        #(SCAN_PERIOD_NS / 2.0);
        vif.scan_clk = 0;
        if (accept_edge > 0)
          vif.s_axil_arvalid = 0;
        vif.m_axis_tready = k >= SCAN_HOLD_EDGES;
      end
      $display("scan mode with reset pins %b asserted: CONTROL read accepted at scan_clk edge %0d, answered at %0d, %0d stream beats",
               pins, accept_edge, response_edge, beats);
      if (accept_edge == 0 || response_edge == 0)
        fail("CONTROL read not served in scan mode");
      else if (resp !== RESP_OKAY || control[0] !== 1'b1)
        fail($sformatf("CONTROL reads %08h with response %0d in scan mode, ENABLE expected 1", control, resp));
      if (board.next < queued)
        fail($sformatf("words %0d to %0d were queued at scan entry and not delivered", board.next, queued - 1));

      // back to functional mode through a reset of every domain
      vif.s_axil_arvalid = 0;
      vif.core_rst_n = 0;
      vif.ctl_rst_n = 0;
      vif.acq_rst_n = 0;
      stop_runs(vif.edge_count);
      board.close_run(model.run_number, 0);
      model.ctl_reset();
      core_fall_edge = vif.edge_count;
      core_rise_edge = NEVER;
      enable_quiet_until = vif.edge_count + 12;
      #(SCAN_PERIOD_NS / 2.0);
      vif.scan_mode = 0;
      vif.core_running = 1;
      vif.acq_running = 1;
      wait_cycles(10);
      vif.ctl_rst_n = 1;
      vif.core_rst_n = 1;
      core_rise_edge = vif.edge_count + 1;
      @(negedge vif.acq_clk);
      vif.acq_rst_n = 1;
      wait_cycles(12);

      // the tables survive, so the loaded copy is made active again
      write_shadow(4'h4, 4'h0, 32'h0200_0000, 32'h0, 32'h0, 32'h0);
      reg_write(ADDR_CONTROL, 32'h2);
      set_tready(1);
      enable_run();
      wait_cycles(600);
      check_delivered();
    endtask

    task test_scan();
      load_nco_table();
      setup_tune(40.0 / 256.0, 216.0 / 256.0, TAPS_LOWPASS, even_taps(), 4'h4, 4'h0,
                 32'h0200_0000, 32'h0, 32'h0, 32'h0);
      for (int b = 0; b < 4; b++)
        gen_mode[b] = GEN_RANDOM;
      set_tready(1);
      enable_run();
      wait_cycles(600);
      check_delivered();
      scan_entry(3'b100);
      scan_entry(3'b001);
      scan_entry(3'b010);
      scan_entry(3'b111);
      disable_run();
      $display("scan: %0d stream words checked", board.accepted);
    endtask

  endclass

endpackage
