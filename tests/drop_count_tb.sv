`timescale 1ns/1ps

module drop_count_tb;

  localparam logic [15:0] STATUS = 16'h0008;
  localparam int HELD_WORDS = 129;
  localparam int COUNT_LIMIT = 255;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        acq_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        ctl_rst = 1'b1;
  logic        acq_rst = 1'b1;

  logic        push = 1'b0;
  logic [63:0] push_data = '0;
  logic        overflow;
  logic [1:0]  drop_flags;
  logic        m_axis_tvalid;

  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [15:0] cmd_addr = '0;
  logic [31:0] cmd_wdata = '0;
  logic [3:0]  cmd_wstrb = '0;
  logic        cmd_done;
  logic        cmd_error;
  logic [31:0] cmd_rdata;

  ddc_out_fifo u_out_fifo (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .acq_clk       (acq_clk),
    .acq_rst       (acq_rst),
    .scan_en       (1'b0),
    .push          (push),
    .push_data     (push_data),
    .overflow      (overflow),
    .drop_flags    (drop_flags),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0)
  );

  ddc_regfile u_regfile (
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
    .overflow       (overflow),
    .drop_flags     (drop_flags),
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

  initial begin
    #0.3ns;
    forever #0.625ns acq_clk = ~acq_clk;
  end

  // plans, by the core edge at which the block samples them
  bit push_plan [int];
  bit clear_plan [int];
  bit reset_plan [int];
  int read_plan [int];

  // failures
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    $display("drop count: core edge %0d: %s", core_edge, reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    failures++;
  endfunction

  // expected count, from the drops seen at the push port
  int held = 0;
  int pending = 0;
  int expected = 0;
  int drops = 0;
  int drops_in_reset = 0;
  int reads = 0;

  always @(posedge core_clk) begin
    int sampled;

    // register file at each ctl_clk edge
    if (core_edge % 2 == 0) begin
      if (cmd_valid && !ctl_rst) begin
        if (cmd_done !== 1'b1 || cmd_error !== 1'b0) begin
          fail($sformatf("command to 0x%04h ended with done %b, error %b", cmd_addr, cmd_done, cmd_error));
        end
        if (!cmd_write && cmd_addr == STATUS) begin
          sampled = int'(cmd_rdata[23:16]);
          reads++;
          if (read_plan.exists(core_edge) && read_plan[core_edge] != expected) begin
            fail($sformatf("the bench expects %0d drops where the plan says %0d", expected, read_plan[core_edge]));
          end
          if ($isunknown({cmd_rdata[23:16], cmd_rdata[3]})) begin
            fail($sformatf("STATUS reads 0x%08h, with unknown bits", cmd_rdata));
          end else if (sampled != expected) begin
            fail($sformatf("DROP_COUNT reads %0d, expected %0d", sampled, expected));
          end
          if (cmd_rdata[3] != (sampled != 0)) begin
            fail($sformatf("OVERFLOW reads %b with DROP_COUNT %0d", cmd_rdata[3], sampled));
          end
        end
      end

      if (ctl_rst) begin
        drops_in_reset += pending;
        expected = 0;
      end else if (cmd_valid && cmd_write && cmd_addr == STATUS && cmd_wstrb == 4'hF && cmd_wdata[3]) begin
        expected = pending;
      end else begin
        expected = expected + pending > COUNT_LIMIT ? COUNT_LIMIT : expected + pending;
      end
      pending = 0;
    end

    // FIFO write side, with TREADY held low
    if (push) begin
      if (held < HELD_WORDS) begin
        held++;
      end else begin
        drops++;
        pending++;
      end
    end

    // drive the plans
    push <= push_plan.exists(core_edge + 1);
    push_data <= 64'(core_edge + 1);
    if (core_edge % 2 == 0) begin
      ctl_rst <= reset_plan.exists(core_edge + 2);
      cmd_valid <= read_plan.exists(core_edge + 2) || clear_plan.exists(core_edge + 2);
      cmd_write <= clear_plan.exists(core_edge + 2);
      cmd_addr <= STATUS;
      cmd_wdata <= clear_plan.exists(core_edge + 2) ? 32'h0000_0008 : '0;
      cmd_wstrb <= clear_plan.exists(core_edge + 2) ? 4'hF : 4'h0;
    end
  end

  // planning, in core edges from a ctl_clk edge a few cycles ahead
  function automatic int plan_start();
    return core_edge + 6 - (core_edge % 2);
  endfunction

  function automatic void plan_pushes(int first, int count);
    for (int index = first; index < first + count; index++) begin
      push_plan[index] = 1'b1;
    end
  endfunction

  function automatic void plan_read(int at, int count);
    if (at % 2 != 0) begin
      fail($sformatf("read planned at core edge %0d, which is no ctl_clk edge", at));
    end
    read_plan[at] = count;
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

  int start;

  initial begin
    plan_reset(0, 16);

    // resets, then the clear handshake of the FIFO
    wait_edge(16);
    core_rst <= 1'b0;
    @(posedge acq_clk);
    acq_rst <= 1'b0;
    wait_edge(400);

    // fill: 128 words in the FIFO and one in the output register
    start = plan_start();
    for (int word = 0; word < HELD_WORDS; word++) begin
      plan_pushes(start + 3 * word, 1);
    end
    wait_edge(start + 3 * HELD_WORDS + 40);
    start = plan_start();
    plan_read(start, 0);
    wait_edge(start + 2);
    if (m_axis_tvalid !== 1'b1) begin
      fail("no word in the output register after the fill");
    end

    // pairs on neighbouring core edges, a pair split over two ctl_clk edges,
    // and a read at the edge that a pair reaches
    start = plan_start();
    plan_pushes(start, 2);
    plan_pushes(start + 4, 2);
    plan_pushes(start + 8, 10);
    plan_read(start + 24, 14);
    plan_pushes(start + 31, 2);
    plan_read(start + 40, 16);
    plan_pushes(start + 50, 2);
    plan_read(start + 52, 16);
    plan_read(start + 56, 18);
    wait_edge(start + 58);

    // clears that meet two drops, one drop, none, and drops of the edge before
    start = plan_start();
    plan_pushes(start, 2);
    plan_clear(start + 2);
    plan_read(start + 8, 2);
    plan_pushes(start + 11, 1);
    plan_clear(start + 12);
    plan_read(start + 16, 1);
    plan_clear(start + 20);
    plan_read(start + 24, 0);
    plan_pushes(start + 28, 2);
    plan_clear(start + 32);
    plan_read(start + 36, 0);
    plan_clear(start + 40);
    plan_pushes(start + 40, 2);
    plan_read(start + 46, 2);
    wait_edge(start + 48);

    // saturation: 254 + 2 gives 255, further drops keep it, and a clear
    // meeting two drops from 255 leaves 2
    start = plan_start();
    plan_clear(start);
    plan_pushes(start + 2, 254);
    plan_read(start + 262, 254);
    plan_pushes(start + 264, 2);
    plan_read(start + 270, 255);
    plan_pushes(start + 272, 2);
    plan_pushes(start + 277, 1);
    plan_read(start + 282, 255);
    plan_pushes(start + 286, 2);
    plan_clear(start + 288);
    plan_read(start + 292, 2);
    wait_edge(start + 294);

    // ctl reset held over ten ctl_clk edges, each reached by two drops, and a
    // read in the first cycle after the reset
    start = plan_start();
    plan_pushes(start, 20);
    plan_reset(start + 2, start + 20);
    plan_read(start + 22, 0);
    plan_pushes(start + 24, 2);
    plan_read(start + 30, 2);
    wait_edge(start + 32);

    // drops across the release: those reaching the last two edges in reset
    // are lost, and those from the first edge after it are counted
    start = plan_start();
    plan_reset(start + 2, start + 10);
    plan_pushes(start + 6, 10);
    plan_read(start + 12, 0);
    plan_read(start + 16, 4);
    plan_read(start + 20, 6);
    wait_edge(start + 22);

    if (reads != read_plan.size()) begin
      fail($sformatf("%0d STATUS reads checked of %0d planned", reads, read_plan.size()));
    end
    if (failures == 0) begin
      $display("DROP COUNT PASS: %0d STATUS reads, %0d drops, %0d of them reaching the register file in reset",
               reads, drops, drops_in_reset);
      $finish;
    end else begin
      $display("DROP COUNT FAIL: %s (%0d failures)", first_failure, failures);
      $fatal(1, "drop count failed");
    end
  end

  initial begin
    #20us;
    $display("DROP COUNT FAIL: time-out at core edge %0d", core_edge);
    $fatal(1, "drop count time-out");
  end

endmodule
