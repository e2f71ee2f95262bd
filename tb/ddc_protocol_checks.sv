`timescale 1ns/1ps

module ddc_protocol_checks (
  input logic        ctl_clk,
  input logic        ctl_rst_n,
  input logic        acq_clk,
  input logic        acq_rst_n,
  input logic        check_unknown,
  input logic [15:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [15:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic [63:0] m_axis_tdata,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready
);

  int errors = 0;

  function void fail(string text);
    errors++;
    $display("ERROR: protocol at %0t: %s", $realtime, text);
  endfunction

  // register port
  int          ctl_reset_edges = 0;
  int          address_count = 0;
  int          data_count = 0;
  int          response_count = 0;
  int          read_count = 0;
  int          read_response_count = 0;
  logic        last_awvalid = 0;
  logic        last_awready = 0;
  logic [15:0] last_awaddr = 0;
  logic        last_wvalid = 0;
  logic        last_wready = 0;
  logic [31:0] last_wdata = 0;
  logic [3:0]  last_wstrb = 0;
  logic        last_arvalid = 0;
  logic        last_arready = 0;
  logic [15:0] last_araddr = 0;
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = 0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0]  last_rresp = 0;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      // the assertion reaches the port through a two-stage synchronizer
      if (ctl_reset_edges >= 3 &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("register port active during ctl reset");
      ctl_reset_edges++;
      address_count = 0;
      data_count = 0;
      response_count = 0;
      read_count = 0;
      read_response_count = 0;
      last_awvalid = 0;
      last_wvalid = 0;
      last_arvalid = 0;
      last_bvalid = 0;
      last_rvalid = 0;
    end else begin
      ctl_reset_edges = 0;

      // requests held until accepted
      if (last_awvalid && !last_awready && !(s_axil_awvalid && s_axil_awaddr == last_awaddr))
        fail("AWVALID or AWADDR changed before AWREADY");
      if (last_wvalid && !last_wready &&
          !(s_axil_wvalid && s_axil_wdata == last_wdata && s_axil_wstrb == last_wstrb))
        fail("WVALID or WDATA changed before WREADY");
      if (last_arvalid && !last_arready && !(s_axil_arvalid && s_axil_araddr == last_araddr))
        fail("ARVALID or ARADDR changed before ARREADY");

      // responses held until accepted
      if (last_bvalid && !last_bready && !(s_axil_bvalid && s_axil_bresp == last_bresp))
        fail("BVALID or BRESP changed before BREADY");
      if (last_rvalid && !last_rready &&
          !(s_axil_rvalid && s_axil_rdata == last_rdata && s_axil_rresp == last_rresp))
        fail("RVALID, RDATA or RRESP changed before RREADY");

      // no response without a request
      if (s_axil_bvalid && (address_count <= response_count || data_count <= response_count))
        fail("write response without an accepted write");
      if (s_axil_rvalid && read_count <= read_response_count)
        fail("read response without an accepted read");

      if (check_unknown && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("register port control output unknown");

      if (s_axil_awvalid && s_axil_awready)
        address_count++;
      if (s_axil_wvalid && s_axil_wready)
        data_count++;
      if (s_axil_bvalid && s_axil_bready)
        response_count++;
      if (s_axil_arvalid && s_axil_arready)
        read_count++;
      if (s_axil_rvalid && s_axil_rready)
        read_response_count++;

      last_awvalid = s_axil_awvalid;
      last_awready = s_axil_awready;
      last_awaddr = s_axil_awaddr;
      last_wvalid = s_axil_wvalid;
      last_wready = s_axil_wready;
      last_wdata = s_axil_wdata;
      last_wstrb = s_axil_wstrb;
      last_arvalid = s_axil_arvalid;
      last_arready = s_axil_arready;
      last_araddr = s_axil_araddr;
      last_bvalid = s_axil_bvalid;
      last_bready = s_axil_bready;
      last_bresp = s_axil_bresp;
      last_rvalid = s_axil_rvalid;
      last_rready = s_axil_rready;
      last_rdata = s_axil_rdata;
      last_rresp = s_axil_rresp;
    end
  end

  // stream port
  int          acq_reset_edges = 0;
  int          beats = 0;
  logic        last_tvalid = 0;
  logic        last_tready = 0;
  logic [63:0] last_tdata = 0;

  always @(posedge acq_clk) begin
    if (!acq_rst_n) begin
      if (acq_reset_edges >= 3 && m_axis_tvalid)
        fail("TVALID high during acq reset");
      acq_reset_edges++;
      last_tvalid = 0;
    end else begin
      acq_reset_edges = 0;
      if (last_tvalid && !last_tready && !(m_axis_tvalid && m_axis_tdata == last_tdata))
        fail($sformatf("TVALID or TDATA changed before TREADY (was %016h)", last_tdata));
      if (check_unknown && $isunknown(m_axis_tvalid))
        fail("TVALID unknown");
      if (m_axis_tvalid && m_axis_tready)
        beats++;
      last_tvalid = m_axis_tvalid;
      last_tready = m_axis_tready;
      last_tdata = m_axis_tdata;
    end
  end

endmodule
