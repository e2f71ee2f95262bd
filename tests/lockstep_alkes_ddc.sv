`timescale 1ns/1ps

// This module takes the place of alkes_ddc under the unchanged testbench. The
// original design drives the ports, and a mutated copy, or a later release of
// the design, runs beside it on the same inputs. The file lockstep_watch.svh,
// which is written for each copy, compares the watched signals and the table
// accesses below the top of both copies.
module alkes_ddc (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         acq_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         acq_rst_n,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [159:0] band_data,
  input  logic [3:0]   band_valid,
  output logic [3:0]   band_enable,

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

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // outputs of the mutated copy
  logic [15:0] mutant_scan_out;
  logic [3:0]  mutant_band_enable;
  logic        mutant_s_axil_awready;
  logic        mutant_s_axil_wready;
  logic [1:0]  mutant_s_axil_bresp;
  logic        mutant_s_axil_bvalid;
  logic        mutant_s_axil_arready;
  logic [31:0] mutant_s_axil_rdata;
  logic [1:0]  mutant_s_axil_rresp;
  logic        mutant_s_axil_rvalid;
  logic [63:0] mutant_m_axis_tdata;
  logic        mutant_m_axis_tvalid;

  alkes_ddc_original original (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .acq_clk        (acq_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .acq_rst_n      (acq_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .band_data      (band_data),
    .band_valid     (band_valid),
    .band_enable    (band_enable),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  alkes_ddc_mutant mutant (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .acq_clk        (acq_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .acq_rst_n      (acq_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (mutant_scan_out),
    .band_data      (band_data),
    .band_valid     (band_valid),
    .band_enable    (mutant_band_enable),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (mutant_s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (mutant_s_axil_wready),
    .s_axil_bresp   (mutant_s_axil_bresp),
    .s_axil_bvalid  (mutant_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (mutant_s_axil_arready),
    .s_axil_rdata   (mutant_s_axil_rdata),
    .s_axil_rresp   (mutant_s_axil_rresp),
    .s_axil_rvalid  (mutant_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .m_axis_tdata   (mutant_m_axis_tdata),
    .m_axis_tvalid  (mutant_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready)
  );

  // port comparison
  localparam int PORTS = 12;

  string port_name [PORTS] = '{
    "scan_out", "band_enable", "s_axil_awready", "s_axil_wready",
    "s_axil_bresp", "s_axil_bvalid", "s_axil_arready", "s_axil_rdata",
    "s_axil_rresp", "s_axil_rvalid", "m_axis_tdata", "m_axis_tvalid"
  };

  logic [PORTS-1:0][63:0] original_ports;
  logic [PORTS-1:0][63:0] mutant_ports;

  assign original_ports = {
    64'(m_axis_tvalid), m_axis_tdata, 64'(s_axil_rvalid), 64'(s_axil_rresp),
    64'(s_axil_rdata), 64'(s_axil_arready), 64'(s_axil_bvalid), 64'(s_axil_bresp),
    64'(s_axil_wready), 64'(s_axil_awready), 64'(band_enable), 64'(scan_out)
  };
  assign mutant_ports = {
    64'(mutant_m_axis_tvalid), mutant_m_axis_tdata, 64'(mutant_s_axil_rvalid), 64'(mutant_s_axil_rresp),
    64'(mutant_s_axil_rdata), 64'(mutant_s_axil_arready), 64'(mutant_s_axil_bvalid), 64'(mutant_s_axil_bresp),
    64'(mutant_s_axil_wready), 64'(mutant_s_axil_awready), 64'(mutant_band_enable), 64'(mutant_scan_out)
  };

  longint edges = 0;
  longint differing_edges = 0;
  longint port_differences [PORTS];
  realtime port_first [PORTS];
  realtime first_difference = -1.0;
  string first_ports = "";
  realtime last_edge = -1.0;
  int shown = 0;

  initial
    foreach (port_differences[p]) begin
      port_differences[p] = 0;
      port_first[p] = -1.0;
    end

  // Every edge of every clock is compared once per time step, on the values
  // sampled before the step, so no order of processes at the edge can show
  // a difference that the receiving flops would not see.
  always @(core_clk or ctl_clk or acq_clk or scan_clk) begin
    logic [PORTS-1:0][63:0] original_sample;
    logic [PORTS-1:0][63:0] mutant_sample;
    logic differ;
    if ($realtime != last_edge) begin
      last_edge = $realtime;
      original_sample = $sampled(original_ports);
      mutant_sample = $sampled(mutant_ports);
      edges++;
      differ = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (original_sample[p] !== mutant_sample[p]) begin
          differ = 1'b1;
          port_differences[p]++;
          if (port_first[p] < 0.0)
            port_first[p] = $realtime;
          if (shown < 10) begin
            shown++;
            $display("LOCKSTEP difference at %.3f ns: %s original %h mutant %h",
                     $realtime, port_name[p], original_sample[p], mutant_sample[p]);
          end
        end
      end
      if (differ) begin
        differing_edges++;
        if (first_difference < 0.0) begin
          first_difference = $realtime;
          for (int p = 0; p < PORTS; p++)
            if (original_sample[p] !== mutant_sample[p])
              first_ports = {first_ports, " ", port_name[p]};
        end
      end
    end
  end

  // watched signals and tables
  `include "lockstep_watch.svh"

  final begin
    string by_port;
    by_port = "";
    for (int p = 0; p < PORTS; p++)
      if (port_differences[p] != 0)
        by_port = {by_port, $sformatf(" %s=%0d@%.3f", port_name[p], port_differences[p], port_first[p])};
    $display("LOCKSTEP ports: %0d of %0d edges differ;%s", differing_edges, edges, by_port);
    $display("LOCKSTEP first difference: %.3f ns;%s", first_difference, first_ports);
    $display("LOCKSTEP last edge: %.3f ns", last_edge);
  end

endmodule
