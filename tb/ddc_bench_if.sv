`timescale 1ns/1ps

interface ddc_bench_if;

  logic         core_clk;
  logic         ctl_clk;
  logic         acq_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         acq_rst_n;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [159:0] band_data;
  logic [3:0]   band_valid;
  logic [3:0]   band_enable;

  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  // index and time of the last rising core_clk edge
  longint       edge_count;
  realtime      edge_time;
  bit           core_running;
  bit           acq_running;
  logic         check_unknown;

endinterface
