module alkes_ddc #(
  parameter int MAC_UNITS = 2
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         acq_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         acq_rst_n,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // converter bands (west)
  input  logic [159:0] band_data,
  input  logic [3:0]   band_valid,
  output logic [3:0]   band_enable,

  // register port (north)
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // output stream (east)
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

endmodule
