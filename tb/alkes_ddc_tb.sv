`timescale 1ns/1ps

module alkes_ddc_tb;

  import ddc_bench_pkg::*;

  ddc_bench_if bus ();

  alkes_ddc dut (
    .core_clk       (bus.core_clk),
    .ctl_clk        (bus.ctl_clk),
    .acq_clk        (bus.acq_clk),
    .scan_clk       (bus.scan_clk),
    .core_rst_n     (bus.core_rst_n),
    .ctl_rst_n      (bus.ctl_rst_n),
    .acq_rst_n      (bus.acq_rst_n),
    .scan_mode      (bus.scan_mode),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out),
    .band_data      (bus.band_data),
    .band_valid     (bus.band_valid),
    .band_enable    (bus.band_enable),
    .s_axil_awaddr  (bus.s_axil_awaddr),
    .s_axil_awvalid (bus.s_axil_awvalid),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (bus.s_axil_wdata),
    .s_axil_wstrb   (bus.s_axil_wstrb),
    .s_axil_wvalid  (bus.s_axil_wvalid),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (bus.s_axil_bready),
    .s_axil_araddr  (bus.s_axil_araddr),
    .s_axil_arvalid (bus.s_axil_arvalid),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (bus.s_axil_rready),
    .m_axis_tdata   (bus.m_axis_tdata),
    .m_axis_tvalid  (bus.m_axis_tvalid),
    .m_axis_tready  (bus.m_axis_tready)
  );

  ddc_protocol_checks checks (
    .ctl_clk        (bus.ctl_clk),
    .ctl_rst_n      (bus.ctl_rst_n),
    .acq_clk        (bus.acq_clk),
    .acq_rst_n      (bus.acq_rst_n),
    .check_unknown  (bus.check_unknown),
    .s_axil_awaddr  (bus.s_axil_awaddr),
    .s_axil_awvalid (bus.s_axil_awvalid),
    .s_axil_awready (bus.s_axil_awready),
    .s_axil_wdata   (bus.s_axil_wdata),
    .s_axil_wstrb   (bus.s_axil_wstrb),
    .s_axil_wvalid  (bus.s_axil_wvalid),
    .s_axil_wready  (bus.s_axil_wready),
    .s_axil_bresp   (bus.s_axil_bresp),
    .s_axil_bvalid  (bus.s_axil_bvalid),
    .s_axil_bready  (bus.s_axil_bready),
    .s_axil_araddr  (bus.s_axil_araddr),
    .s_axil_arvalid (bus.s_axil_arvalid),
    .s_axil_arready (bus.s_axil_arready),
    .s_axil_rdata   (bus.s_axil_rdata),
    .s_axil_rresp   (bus.s_axil_rresp),
    .s_axil_rvalid  (bus.s_axil_rvalid),
    .s_axil_rready  (bus.s_axil_rready),
    .m_axis_tdata   (bus.m_axis_tdata),
    .m_axis_tvalid  (bus.m_axis_tvalid),
    .m_axis_tready  (bus.m_axis_tready)
  );

  ddc_bench bench;
  string    test_name;
  int       seed;
  real      period_ns;
  real      acq_phase_ns;

  // ctl_clk is core_clk divided by 2 with rising edges aligned, and both stop
  // low while core_running is 0
  task automatic run_core_clock();
    forever begin
      if (!bus.core_running)
        wait (bus.core_running);
      bus.edge_count++;
      bus.edge_time = $realtime;
      bus.core_clk = 1;
      bus.ctl_clk = ~bus.ctl_clk;
      #(period_ns / 2.0);
      bus.core_clk = 0;
      #(period_ns / 2.0);
    end
  endtask

  // acq_clk stops low while acq_running is 0
  task automatic run_acq_clock();
    #(acq_phase_ns);
    forever begin
      #(0.625);
      if (bus.acq_running || bus.acq_clk)
        bus.acq_clk = ~bus.acq_clk;
    end
  endtask

  task automatic finish(input string reason);
    int errors;
    errors = bench.error_count() + checks.errors;
    $display("%s: %0d errors", reason, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge bus.core_clk)
    if (bench != null)
      bench.core_negedge();

  always @(posedge bus.acq_clk)
    if (bench != null)
      bench.acq_posedge();

  always @(negedge bus.acq_clk)
    if (bench != null)
      bench.acq_negedge();

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    acq_phase_ns = 0.05 + 0.01 * (seed * 37 % 120);
    bus.edge_count = 0;
    bus.edge_time = 0;
    bus.core_running = 1;
    bus.acq_running = 1;
    bus.check_unknown = 0;
    bus.core_clk = 0;
    bus.ctl_clk = 0;
    bus.acq_clk = 0;
    bus.scan_clk = 0;
    bus.scan_mode = 0;
    bus.scan_en = 0;
    bus.scan_in = 0;
    bus.core_rst_n = 0;
    bus.ctl_rst_n = 0;
    bus.acq_rst_n = 0;
    bus.band_data = 0;
    bus.band_valid = 0;
    bus.s_axil_awaddr = 0;
    bus.s_axil_awvalid = 0;
    bus.s_axil_wdata = 0;
    bus.s_axil_wstrb = 0;
    bus.s_axil_wvalid = 0;
    bus.s_axil_bready = 1;
    bus.s_axil_araddr = 0;
    bus.s_axil_arvalid = 0;
    bus.s_axil_rready = 1;
    bus.m_axis_tready = 0;
    bench = new(bus, test_name, seed, period_ns);

    fork
      run_core_clock();
      run_acq_clock();
    join_none

    // watchdog
    fork
      begin
        #(300_000.0);
        $display("ERROR: watchdog expired in test %s", test_name);
        bench.bench_errors++;
        finish("watchdog");
      end
    join_none

    bench.run();
    finish($sformatf("test %s", test_name));
  end

endmodule
