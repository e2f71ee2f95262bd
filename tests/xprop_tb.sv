`timescale 1ns/1ps

module xprop_tb;

  logic        core_clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        acq_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        acq_rst_n = 1'b0;
  logic [15:0] scan_out;
  logic [3:0]  band_enable;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic        m_axis_tvalid;

  alkes_ddc dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .acq_clk        (acq_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .acq_rst_n      (acq_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .band_data      ('0),
    .band_valid     ('0),
    .band_enable    (band_enable),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0)
  );

  // core_clk at 1.2 GHz, ctl_clk divided from it with aligned rising edges,
  // acq_clk at 800 MHz
  always #0.41667ns core_clk = ~core_clk;
  always @(posedge core_clk) ctl_clk <= ~ctl_clk;
  always #0.625ns acq_clk = ~acq_clk;

  // control outputs, by name
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{
    "band_enable", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
    "s_axil_rvalid", "m_axis_tvalid", "scan_out"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(m_axis_tvalid), $isunknown(s_axil_rvalid),
            $isunknown(s_axil_arready), $isunknown(s_axil_bvalid), $isunknown(s_axil_wready),
            $isunknown(s_axil_awready), $isunknown(band_enable)};
  endfunction

  bit                 checking = 1'b0;
  string              phase = "start";
  int                 samples = 0;
  int                 unknown_samples = 0;
  logic [OUTPUTS-1:0] reported = '0;

  // sampled between the edges of both fast clocks
  always @(negedge core_clk or negedge acq_clk) begin
    if (checking) begin
      logic [OUTPUTS-1:0] unknown;
      unknown = unknown_outputs();
      samples++;
      if (unknown != 0) begin
        unknown_samples++;
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index] && !reported[index]) begin
          $error("%s is unknown at %0t, %s", NAMES[index], $realtime, phase);
          reported[index] = 1'b1;
        end
      end
    end
  end

  task automatic wait_ctl(int cycles);
    repeat (cycles) @(posedge ctl_clk);
  endtask

  // Each reset is held for 8 ctl_clk cycles and the block then runs for 64,
  // which covers the two-stage synchronizers and the register behind them.
  task automatic reset_alone(string name);
    phase = {name, " alone in reset"};
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "ctl_rst_n":  ctl_rst_n = 1'b0;
      "acq_rst_n":  acq_rst_n = 1'b0;
    endcase
    wait_ctl(8);
    phase = {"after ", name, " alone"};
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    acq_rst_n = 1'b1;
    wait_ctl(64);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // the run must start from unknown state, or it proves nothing
    #0.1ns;
    if (unknown_outputs() == 0) begin
      $error("every control output is known before the first clock edge");
    end

    // all three resets together
    wait_ctl(8);
    checking = 1'b1;
    phase = "in the first reset";
    wait_ctl(8);
    phase = "after the first reset";
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    acq_rst_n = 1'b1;
    wait_ctl(64);

    reset_alone("core_rst_n");
    reset_alone("ctl_rst_n");
    reset_alone("acq_rst_n");

    if (reported == 0 && samples > 0) begin
      $display("XPROP PASS: no control output unknown in %0d samples in and after reset", samples);
    end else begin
      $display("XPROP FAIL: %0d samples with an unknown control output", unknown_samples);
    end
    $finish;
  end

endmodule
