`timescale 1ns/1ps

module clip_tb;

  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CONFIG = 16'h001C;
  localparam int REVISION = 1;

  // The register file is built with the unit count of the sources' top, which
  // the run script reads and defines. CONFIG is held to the count that the
  // plusarg gives, so a run with the wrong count fails.
  localparam int MAC_UNITS = `CLIP_MAC_UNITS;
  int          expected_units = 0;
  logic [31:0] expected_config;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        ctl_rst = 1'b1;

  logic               run = 1'b0;
  logic [15:0]        scale = '0;
  logic               bf_valid = 1'b0;
  logic               bf_first = 1'b0;
  logic signed [17:0] bf_y0_re = '0;
  logic signed [17:0] bf_y0_im = '0;
  logic signed [17:0] bf_y1_re = '0;
  logic signed [17:0] bf_y1_im = '0;
  logic [1:0]         clip_flags;

  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [15:0] cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  logic [3:0]  cmd_wstrb = '0;
  logic        cmd_done;
  logic        cmd_error;
  logic [31:0] cmd_rdata;

  ddc_output_stage u_output_stage (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (1'b0),
    .run        (run),
    .scale      (scale),
    .bf_valid   (bf_valid),
    .bf_first   (bf_first),
    .bf_y0_re   (bf_y0_re),
    .bf_y0_im   (bf_y0_im),
    .bf_y1_re   (bf_y1_re),
    .bf_y1_im   (bf_y1_im),
    .push       (),
    .push_data  (),
    .clip_flags (clip_flags)
  );

  ddc_regfile #(
    .MAC_UNITS (MAC_UNITS)
  ) u_regfile (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .scan_en        (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_wstrb      (cmd_wstrb),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_rdata      (cmd_rdata),
    .table_valid    (),
    .table_done     (1'b0),
    .table_error    (1'b0),
    .table_rdata    ('0),
    .core_in_reset  (1'b0),
    .swap_report    (1'b0),
    .overflow       (1'b0),
    .drop_flags     (2'b00),
    .clip_flags     (clip_flags),
    .enable         (),
    .retune_pending (),
    .active_set     (),
    .decimation     (),
    .tap_count      (),
    .cic_shift      (),
    .scale          (),
    .band_sel       (),
    .lane_rotate    (),
    .nco_freq       (),
    .nco_phase      ()
  );

  // Both clocks come from one process with blocking assignments, so that a
  // ctl_clk register sees the core_clk registers as they were before the
  // shared edge. Core edges are numbered, and the even ones are ctl_clk edges.
  int core_edge = -1;

  initial begin
    forever begin
      #0.41667ns;
      core_edge++;
      core_clk = 1'b1;
      ctl_clk = core_edge % 2 == 0;
      #0.41667ns;
      core_clk = 1'b0;
    end
  end

  // an output as the band filter presents it
  typedef struct {
    int re0;
    int re1;
    int im0;
    int im1;
    int gain;
  } output_t;

  // plans, by the core edge at which the block samples them
  output_t output_plan [int];
  bit      stop_plan [int];
  bit      core_reset_plan [int];
  bit      clear_plan [int];
  bit      flag_clear_plan [int];
  bit      reset_plan [int];
  bit      config_plan [int];
  int      read_plan [int];

  // flag edges of the outputs that saturate, from the arithmetic of the specification
  bit      clip_plan [int];

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    $display("clip: core edge %0d: %s", core_edge, reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
  endfunction

  function automatic longint rounded(longint sum, int gain);
    return (sum * gain + 32768) >>> 16;
  endfunction

  function automatic bit saturates(longint sum, int gain);
    return rounded(sum, gain) > 32767 || rounded(sum, gain) < -32768;
  endfunction

  // expected CLIP, as the register file holds it before each ctl_clk edge
  int expected = 0;
  int reads = 0;
  int clips = 0;
  int clips_in_reset = 0;

  always @(posedge core_clk) begin
    bit reached;
    output_t next;

    // register file at each ctl_clk edge
    if (core_edge % 2 == 0) begin
      if (cmd_valid && !ctl_rst) begin
        if (cmd_done !== 1'b1) begin
          fail($sformatf("command to 0x%04h not done", cmd_addr));
        end
        if (!cmd_write && cmd_addr == STATUS) begin
          reads++;
          if (read_plan.exists(core_edge) && read_plan[core_edge] != expected) begin
            fail($sformatf("the bench expects CLIP %0d where the plan says %0d", expected, read_plan[core_edge]));
          end
          if (cmd_rdata[4] !== 1'(expected)) begin
            fail($sformatf("CLIP reads %b, expected %0d", cmd_rdata[4], expected));
          end
        end
        if (!cmd_write && cmd_addr == CONFIG) begin
          reads++;
          if (cmd_rdata !== expected_config) begin
            fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", cmd_rdata, expected_config));
          end
        end
      end

      // flags of the two core edges before this one
      reached = clip_plan.exists(core_edge - 1) || clip_plan.exists(core_edge - 2);
      if (ctl_rst) begin
        clips_in_reset += reached;
        expected = 0;
      end else if (reached) begin
        expected = 1;
      end else if (cmd_valid && cmd_write && cmd_addr == STATUS && cmd_wstrb == 4'hF && cmd_wdata[4]) begin
        expected = 0;
      end
    end

    // drive the plans
    run <= !stop_plan.exists(core_edge + 1);
    core_rst <= core_reset_plan.exists(core_edge + 1);
    bf_valid <= output_plan.exists(core_edge + 1);
    bf_first <= 1'b0;
    if (output_plan.exists(core_edge + 1)) begin
      next = output_plan[core_edge + 1];
      bf_y0_re <= 18'(next.re0);
      bf_y1_re <= 18'(next.re1);
      bf_y0_im <= 18'(next.im0);
      bf_y1_im <= 18'(next.im1);
      scale <= 16'(next.gain);
    end
    if (core_edge % 2 == 0) begin
      ctl_rst <= reset_plan.exists(core_edge + 2);
      cmd_valid <= read_plan.exists(core_edge + 2) || clear_plan.exists(core_edge + 2) ||
                   flag_clear_plan.exists(core_edge + 2) || config_plan.exists(core_edge + 2);
      cmd_write <= clear_plan.exists(core_edge + 2) || flag_clear_plan.exists(core_edge + 2);
      cmd_addr <= config_plan.exists(core_edge + 2) ? CONFIG : STATUS;
      cmd_wdata <= clear_plan.exists(core_edge + 2) ? 32'h0000_0010 :
                   flag_clear_plan.exists(core_edge + 2) ? 32'h0000_0008 : '0;
      cmd_wstrb <= (clear_plan.exists(core_edge + 2) || flag_clear_plan.exists(core_edge + 2)) ? 4'hF : 4'h0;
    end
  end

  // planning, in core edges from a ctl_clk edge a few cycles ahead
  function automatic int plan_start();
    return core_edge + 6 - (core_edge % 2);
  endfunction

  // one output sampled at edge at, flagged two edges later if it saturates while running
  function automatic void plan_output(int at, longint sum_re, longint sum_im, int gain);
    output_t value;
    value.re0 = int'(sum_re / 2);
    value.re1 = int'(sum_re - sum_re / 2);
    value.im0 = int'(sum_im / 2);
    value.im1 = int'(sum_im - sum_im / 2);
    value.gain = gain;
    output_plan[at] = value;
    if ((saturates(sum_re, gain) || saturates(sum_im, gain)) && !stop_plan.exists(at) &&
        !stop_plan.exists(at + 1) && !core_reset_plan.exists(at) && !core_reset_plan.exists(at + 1)) begin
      clip_plan[at + 2] = 1'b1;
      clips++;
    end
  endfunction

  function automatic void plan_read(int at, int value);
    if (at % 2 != 0) begin
      fail($sformatf("read planned at core edge %0d, which is no ctl_clk edge", at));
    end
    read_plan[at] = value;
  endfunction

  function automatic void plan_clear(int at);
    if (at % 2 != 0) begin
      fail($sformatf("clear planned at core edge %0d, which is no ctl_clk edge", at));
    end
    clear_plan[at] = 1'b1;
  endfunction

  function automatic void plan_reset(int first, int last);
    for (int index = first; index <= last; index += 2) begin
      reset_plan[index] = 1'b1;
    end
  endfunction

  task automatic wait_edge(int index);
    while (core_edge < index) begin
      @(posedge core_clk);
    end
  endtask

  // the rounding edges: 65537 x 32767 is the largest product that stays inside
  // 16 bits and 65535 x 32768 the smallest that does not; -65537 x 32768 rounds
  // to -32768, and -76199 x 28183 is one below it
  longint edge_sums [4] = '{65537, 65535, -65537, -76199};
  int     edge_gains [4] = '{32767, 32768, 32768, 28183};
  bit     edge_clips [4] = '{1'b0, 1'b1, 1'b0, 1'b1};

  int start;

  initial begin
    if (!$value$plusargs("mac_units=%d", expected_units) || expected_units < 2 || expected_units > 3) begin
      $display("CLIP FAIL: +mac_units gives no unit count of 2 or 3");
      $fatal(1, "clip: no unit count");
    end
    expected_config = {24'd0, 4'(REVISION), 2'd0, 2'(expected_units)};
    $display("clip: MAC_UNITS %0d, register file built with %0d, CONFIG expected 0x%08h",
             expected_units, MAC_UNITS, expected_config);

    plan_reset(0, 16);
    for (int index = 0; index <= 16; index++) begin
      core_reset_plan[index] = 1'b1;
    end
    wait_edge(40);

    // REVISION, and the values at the rounding edges on pr and on pi alone
    start = plan_start();
    config_plan[start] = 1'b1;
    plan_read(start + 2, 0);
    wait_edge(start + 4);
    for (int part = 0; part < 2; part++) begin
      for (int k = 0; k < 4; k++) begin
        start = plan_start();
        plan_output(start, part ? 0 : edge_sums[k], part ? edge_sums[k] : 0, edge_gains[k]);
        plan_read(start + 6, int'(edge_clips[k]));
        plan_clear(start + 8);
        plan_read(start + 10, 0);
        wait_edge(start + 12);
      end
    end

    // read window, with the flag edge on a ctl_clk edge and between two
    start = plan_start();
    plan_output(start, 200000, 0, 65535);
    plan_read(start + 4, 0);
    plan_read(start + 6, 1);
    plan_clear(start + 8);
    plan_output(start + 11, 0, -200000, 65535);
    plan_read(start + 14, 0);
    plan_read(start + 16, 1);
    plan_clear(start + 18);
    plan_read(start + 20, 0);
    wait_edge(start + 22);

    // Clears at the ctl_clk edge that a flag reaches and at the next one, with
    // the flag edge on a ctl_clk edge (2 and 4 edges ahead of the clear) and
    // between two (1 and 3 edges ahead).
    for (int flag_edge = 2; flag_edge <= 3; flag_edge++) begin
      for (int late = 0; late < 2; late++) begin
        start = plan_start();
        plan_output(start + flag_edge - 2, 0, 200000, 65535);
        plan_clear(start + 4 + 2 * late);
        plan_read(start + 6 + 2 * late, late ? 0 : 1);
        plan_clear(start + 10);
        plan_read(start + 12, 0);
        wait_edge(start + 14);
      end
    end

    // both flags at one ctl_clk edge, meeting a clear
    start = plan_start();
    plan_output(start + 1, 200000, 0, 65535);
    plan_output(start + 2, -200000, 0, 65535);
    plan_clear(start + 4);
    plan_read(start + 6, 1);
    plan_clear(start + 8);
    plan_read(start + 10, 0);
    wait_edge(start + 12);

    // a clear of OVERFLOW alone keeps CLIP
    start = plan_start();
    plan_output(start, 200000, 0, 65535);
    flag_clear_plan[start + 8] = 1'b1;
    plan_read(start + 10, 1);
    plan_clear(start + 12);
    plan_read(start + 14, 0);
    wait_edge(start + 16);

    // The requantized value stays in its register after the output, so a flag
    // raised without a valid output would keep CLIP set.
    start = plan_start();
    plan_output(start, 200000, 200000, 65535);
    plan_clear(start + 20);
    plan_read(start + 40, 0);
    wait_edge(start + 42);

    // outputs presented while the run is stopped are not formed
    start = plan_start();
    for (int index = start; index < start + 12; index++) begin
      stop_plan[index] = 1'b1;
    end
    plan_output(start + 4, 200000, 0, 65535);
    plan_output(start + 7, 0, 200000, 65535);
    plan_read(start + 16, 0);
    wait_edge(start + 18);

    // a core reset alone keeps CLIP, and outputs presented during it are not formed
    start = plan_start();
    plan_output(start, 200000, 0, 65535);
    for (int index = start + 6; index < start + 16; index++) begin
      core_reset_plan[index] = 1'b1;
    end
    plan_read(start + 16, 1);
    plan_clear(start + 18);
    plan_output(start + 10, 200000, 0, 65535);
    plan_read(start + 22, 0);
    wait_edge(start + 24);

    // A ctl reset clears CLIP, flags that reach the last edge in reset are lost,
    // and a flag that reaches the first edge after it counts. Each reset ends
    // with a read in the first ctl_clk cycle after it.
    start = plan_start();
    plan_output(start, 200000, 0, 65535);
    plan_reset(start + 6, start + 14);
    plan_output(start + 10, 200000, 0, 65535);
    plan_output(start + 11, 0, 200000, 65535);
    plan_read(start + 16, 0);
    plan_read(start + 18, 0);
    wait_edge(start + 20);
    start = plan_start();
    plan_reset(start + 2, start + 10);
    plan_output(start + 8, 200000, 0, 65535);
    plan_read(start + 12, 0);
    plan_read(start + 14, 1);
    plan_clear(start + 16);
    plan_read(start + 18, 0);
    wait_edge(start + 20);

    if (reads != read_plan.size() + config_plan.size()) begin
      fail($sformatf("%0d reads checked of %0d planned", reads, read_plan.size() + config_plan.size()));
    end
    if (failures == 0) begin
      $display("CLIP PASS: %0d reads, %0d clipping outputs, %0d ctl_clk edges in reset reached by a flag",
               reads, clips, clips_in_reset);
      $finish;
    end else begin
      $display("CLIP FAIL: %s (%0d failures)", first_failure, failures);
      $fatal(1, "clip failed");
    end
  end

  initial begin
    #20us;
    $display("CLIP FAIL: time-out at core edge %0d", core_edge);
    $fatal(1, "clip time-out");
  end

endmodule
