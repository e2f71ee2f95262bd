`timescale 1ns/1ps

module macro_gate_scan_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real ACQ_HALF_PERIOD_NS = 0.625;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES = 64;
  localparam int  SCAN_EDGES = 16;

  logic         core_clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         acq_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         acq_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;
  logic [3:0]   band_enable;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  bit           core_running = 1'b0;
  bit           acq_running = 1'b0;
  real          period_ns;

  // every functional input idle, so that no macro is enabled
  alkes_ddc dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .acq_clk        (acq_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .acq_rst_n      (acq_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .band_data      (160'b0),
    .band_valid     (4'b0),
    .band_enable    (band_enable),
    .s_axil_awaddr  (16'h0000),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0000_0000),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (16'h0000),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1)
  );

  // ctl_clk is core_clk divided by 2 with rising edges aligned, and both stop
  // low while core_running is 0
  initial begin
    forever begin
      if (!core_running) begin
        wait (core_running);
      end
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // acq_clk stops low while acq_running is 0
  initial begin
    #(0.3);
    forever begin
      #(ACQ_HALF_PERIOD_NS);
      if (acq_running || acq_clk) begin
        acq_clk = ~acq_clk;
      end
    end
  end

  task automatic release_resets();
    repeat (RESET_CYCLES) @(posedge core_clk);
    ctl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    @(negedge acq_clk);
    acq_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  initial begin
    logic [9:0] outputs_before_scan;
    logic [9:0] outputs_after_scan;
    int         errors;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "no +period_ns given");
    end
    errors = 0;

    // functional mode after a reset of every domain
    core_running = 1'b1;
    acq_running = 1'b1;
    release_resets();
    outputs_before_scan = {band_enable, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, m_axis_tvalid};

    // Shift mode is entered with the functional clocks stopped low, so that no
    // clock mux output rises when scan_mode changes. scan_en rises while every
    // macro is disabled, and every gate must then pass each scan_clk edge.
    do
      @(negedge core_clk);
    while (ctl_clk !== 1'b0);
    core_running = 1'b0;
    acq_running = 1'b0;
    #(2.0 * period_ns);
    #(SCAN_PERIOD_NS / 2.0);
    scan_mode = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_en = 1'b1;
    repeat (SCAN_EDGES) begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    #(SCAN_PERIOD_NS / 2.0);
    scan_en = 1'b0;

    // back to functional mode through a reset of every domain
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    acq_rst_n = 1'b0;
    #(SCAN_PERIOD_NS / 2.0);
    scan_mode = 1'b0;
    core_running = 1'b1;
    acq_running = 1'b1;
    release_resets();
    outputs_after_scan = {band_enable, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, m_axis_tvalid};

    $display("scan_en run: %0d scan_clk edges with scan_en high, control outputs %b before and %b after",
             SCAN_EDGES, outputs_before_scan, outputs_after_scan);
    if ($isunknown(outputs_before_scan) || $isunknown(outputs_after_scan)) begin
      $display("ERROR: scan_en run: a control output is unknown in functional mode");
      errors++;
    end else if (outputs_before_scan !== outputs_after_scan) begin
      $display("ERROR: scan_en run: the control outputs differ after shift mode and a reset");
      errors++;
    end
    if (errors == 0) begin
      $display("SCAN_EN RUN PASS");
    end else begin
      $display("SCAN_EN RUN FAIL");
    end
    $finish;
  end

endmodule
