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

  // clocks
  logic core_clock;
  logic ctl_clock;
  logic acq_clock;

  ddc_clock_mux u_core_clk_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  ddc_clock_mux u_ctl_clk_mux (
    .functional_clk (ctl_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (ctl_clock)
  );

  ddc_clock_mux u_acq_clk_mux (
    .functional_clk (acq_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (acq_clock)
  );

  // resets
  logic core_rst;
  logic ctl_rst;
  logic acq_rst;

  ddc_reset_sync u_core_rst_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  ddc_reset_sync u_ctl_rst_sync (
    .clk         (ctl_clock),
    .rst_n_async (ctl_rst_n),
    .scan_mode   (scan_mode),
    .rst         (ctl_rst)
  );

  ddc_reset_sync u_acq_rst_sync (
    .clk         (acq_clock),
    .rst_n_async (acq_rst_n),
    .scan_mode   (scan_mode),
    .rst         (acq_rst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // register port
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [3:0]  cmd_wstrb;
  logic        cmd_done;
  logic        cmd_error;
  logic [31:0] cmd_rdata;

  ddc_axil_slave u_axil_slave (
    .clk            (ctl_clock),
    .rst            (ctl_rst),
    .scan_en        (scan_en),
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
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_wstrb      (cmd_wstrb),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_rdata      (cmd_rdata)
  );

  // register file
  logic                  table_valid;
  logic                  table_done;
  logic                  table_error;
  logic [31:0]           table_rdata;
  logic                  core_in_reset;
  logic                  swap_report;
  logic                  overflow;
  logic                  enable;
  logic                  retune_pending;
  logic                  active_set;
  logic [3:0]            decimation;
  logic [6:0]            tap_count;
  logic [3:0]            cic_shift;
  logic [15:0]           scale;
  logic [1:0][3:0]       band_sel;
  logic [1:0][3:0]       lane_rotate;
  logic [1:0][1:0][31:0] nco_freq;
  logic [1:0][1:0][31:0] nco_phase;

  ddc_regfile #(
    .MAC_UNITS (MAC_UNITS)
  ) u_regfile (
    .clk            (ctl_clock),
    .rst            (ctl_rst),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_wstrb      (cmd_wstrb),
    .cmd_done       (cmd_done),
    .cmd_error      (cmd_error),
    .cmd_rdata      (cmd_rdata),
    .table_valid    (table_valid),
    .table_done     (table_done),
    .table_error    (table_error),
    .table_rdata    (table_rdata),
    .core_in_reset  (core_in_reset),
    .swap_report    (swap_report),
    .overflow       (overflow),
    .enable         (enable),
    .retune_pending (retune_pending),
    .active_set     (active_set),
    .decimation     (decimation),
    .tap_count      (tap_count),
    .cic_shift      (cic_shift),
    .scale          (scale),
    .band_sel       (band_sel),
    .lane_rotate    (lane_rotate),
    .nco_freq       (nco_freq),
    .nco_phase      (nco_phase)
  );

  // table loader
  logic         lo_req;
  logic         lo_we;
  logic [5:0]   lo_addr;
  logic [255:0] lo_wdata;
  logic [2:0]   lo_lane;
  logic         lo_set;
  logic         lo_ack;
  logic [31:0]  lo_rdata;
  logic         tab_req;
  logic         tab_we;
  logic [1:0]   tab_sel;
  logic [7:0]   tab_addr;
  logic [63:0]  tab_wdata;
  logic         tab_half;
  logic         tab_ack;
  logic [31:0]  tab_rdata;

  ddc_table_loader u_table_loader (
    .clk           (ctl_clock),
    .rst           (ctl_rst),
    .scan_en       (scan_en),
    .table_valid   (table_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .table_done    (table_done),
    .table_error   (table_error),
    .table_rdata   (table_rdata),
    .active_set    (active_set),
    .core_in_reset (core_in_reset),
    .lo_req        (lo_req),
    .lo_we         (lo_we),
    .lo_addr       (lo_addr),
    .lo_wdata      (lo_wdata),
    .lo_lane       (lo_lane),
    .lo_set        (lo_set),
    .lo_ack        (lo_ack),
    .lo_rdata      (lo_rdata),
    .tab_req       (tab_req),
    .tab_we        (tab_we),
    .tab_sel       (tab_sel),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_half      (tab_half),
    .tab_ack       (tab_ack),
    .tab_rdata     (tab_rdata)
  );

  // run control
  logic        w_run;
  logic        w_first;
  logic [5:0]  w_index;
  logic        w_set;
  logic [3:0]  w_band_sel;
  logic [3:0]  w_rotate;
  logic [3:0]  run_decimation;
  logic [6:0]  run_tap_count;
  logic [3:0]  run_cic_shift;
  logic [15:0] run_scale;
  logic [3:0]  cap_valid;

  ddc_core_control u_core_control (
    .clk            (core_clock),
    .rst            (core_rst),
    .enable         (enable),
    .retune_pending (retune_pending),
    .active_set     (active_set),
    .decimation     (decimation),
    .tap_count      (tap_count),
    .cic_shift      (cic_shift),
    .scale          (scale),
    .band_sel       (band_sel),
    .lane_rotate    (lane_rotate),
    .cap_valid      (cap_valid),
    .w_run          (w_run),
    .w_first        (w_first),
    .w_index        (w_index),
    .w_set          (w_set),
    .w_band_sel     (w_band_sel),
    .w_rotate       (w_rotate),
    .run_decimation (run_decimation),
    .run_tap_count  (run_tap_count),
    .run_cic_shift  (run_cic_shift),
    .run_scale      (run_scale),
    .band_enable    (band_enable),
    .core_in_reset  (core_in_reset),
    .swap_report    (swap_report)
  );

  // capture and band select
  logic [159:0] cap_data;
  logic [79:0]  sel_data;
  logic         sel_run;
  logic         sel_first;
  logic         sel_set;

  ddc_input_capture u_input_capture (
    .clk        (core_clock),
    .rst        (core_rst),
    .band_data  (band_data),
    .band_valid (band_valid),
    .w_run      (w_run),
    .w_first    (w_first),
    .w_set      (w_set),
    .w_band_sel (w_band_sel),
    .cap_data   (cap_data),
    .cap_valid  (cap_valid),
    .sel_data   (sel_data),
    .sel_run    (sel_run),
    .sel_first  (sel_first),
    .sel_set    (sel_set)
  );

  // coarse mixer
  logic [255:0] lo_operand;
  logic [111:0] mix_i;
  logic [111:0] mix_q;
  logic         mix_run;
  logic         mix_first;
  logic         mix_set;

  ddc_lo_table u_lo_table (
    .clk        (core_clock),
    .rst        (core_rst),
    .w_run      (w_run),
    .w_first    (w_first),
    .w_set      (w_set),
    .w_index    (w_index),
    .w_rotate   (w_rotate),
    .lo_req     (lo_req),
    .lo_we      (lo_we),
    .lo_addr    (lo_addr),
    .lo_wdata   (lo_wdata),
    .lo_lane    (lo_lane),
    .lo_set     (lo_set),
    .lo_ack     (lo_ack),
    .lo_rdata   (lo_rdata),
    .lo_operand (lo_operand)
  );

  ddc_mixer u_mixer (
    .clk        (core_clock),
    .rst        (core_rst),
    .sel_data   (sel_data),
    .sel_run    (sel_run),
    .sel_first  (sel_first),
    .sel_set    (sel_set),
    .lo_operand (lo_operand),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .mix_run    (mix_run),
    .mix_first  (mix_first),
    .mix_set    (mix_set)
  );

  // comb and recursive stage, one per channel
  logic [1:0][19:0] comb_i;
  logic [1:0][19:0] comb_q;
  logic [1:0]       comb_run;
  logic [1:0]       comb_first;
  logic [1:0]       comb_set;
  logic [1:0][15:0] cic_i;
  logic [1:0][15:0] cic_q;
  logic [1:0]       cic_valid;
  logic [1:0]       cic_first;
  logic [1:0]       cic_set;

  ddc_comb4 u_comb4_0 (
    .clk       (core_clock),
    .rst       (core_rst),
    .in_i      (mix_i[55:0]),
    .in_q      (mix_q[55:0]),
    .in_run    (mix_run),
    .in_first  (mix_first),
    .in_set    (mix_set),
    .out_i     (comb_i[0]),
    .out_q     (comb_q[0]),
    .out_run   (comb_run[0]),
    .out_first (comb_first[0]),
    .out_set   (comb_set[0])
  );

  ddc_comb4 u_comb4_1 (
    .clk       (core_clock),
    .rst       (core_rst),
    .in_i      (mix_i[111:56]),
    .in_q      (mix_q[111:56]),
    .in_run    (mix_run),
    .in_first  (mix_first),
    .in_set    (mix_set),
    .out_i     (comb_i[1]),
    .out_q     (comb_q[1]),
    .out_run   (comb_run[1]),
    .out_first (comb_first[1]),
    .out_set   (comb_set[1])
  );

  ddc_cic u_cic_0 (
    .clk        (core_clock),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .decimation (run_decimation),
    .cic_shift  (run_cic_shift),
    .in_i       (comb_i[0]),
    .in_q       (comb_q[0]),
    .in_run     (comb_run[0]),
    .in_first   (comb_first[0]),
    .in_set     (comb_set[0]),
    .cic_i      (cic_i[0]),
    .cic_q      (cic_q[0]),
    .cic_valid  (cic_valid[0]),
    .cic_first  (cic_first[0]),
    .cic_set    (cic_set[0])
  );

  ddc_cic u_cic_1 (
    .clk        (core_clock),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .decimation (run_decimation),
    .cic_shift  (run_cic_shift),
    .in_i       (comb_i[1]),
    .in_q       (comb_q[1]),
    .in_run     (comb_run[1]),
    .in_first   (comb_first[1]),
    .in_set     (comb_set[1]),
    .cic_i      (cic_i[1]),
    .cic_q      (cic_q[1]),
    .cic_valid  (cic_valid[1]),
    .cic_first  (cic_first[1]),
    .cic_set    (cic_set[1])
  );

  // band filter
  logic               bf_valid;
  logic               bf_first;
  logic signed [17:0] bf_y0_re;
  logic signed [17:0] bf_y0_im;
  logic signed [17:0] bf_y1_re;
  logic signed [17:0] bf_y1_im;

  // both channels run in lock step, so channel 0 supplies the common tags
  ddc_band_filter #(
    .MAC_UNITS (MAC_UNITS)
  ) u_band_filter (
    .clk        (core_clock),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .run        (w_run),
    .decimation (run_decimation),
    .tap_count  (run_tap_count),
    .nco_freq   (nco_freq),
    .nco_phase  (nco_phase),
    .cic_valid  (cic_valid[0]),
    .cic_first  (cic_first[0]),
    .cic_set    (cic_set[0]),
    .cic_i_0    (cic_i[0]),
    .cic_q_0    (cic_q[0]),
    .cic_i_1    (cic_i[1]),
    .cic_q_1    (cic_q[1]),
    .tab_req    (tab_req),
    .tab_we     (tab_we),
    .tab_sel    (tab_sel),
    .tab_addr   (tab_addr),
    .tab_wdata  (tab_wdata),
    .tab_half   (tab_half),
    .tab_ack    (tab_ack),
    .tab_rdata  (tab_rdata),
    .bf_valid   (bf_valid),
    .bf_first   (bf_first),
    .bf_y0_re   (bf_y0_re),
    .bf_y0_im   (bf_y0_im),
    .bf_y1_re   (bf_y1_re),
    .bf_y1_im   (bf_y1_im)
  );

  // crossover sum and output
  logic        push;
  logic [63:0] push_data;

  ddc_output_stage u_output_stage (
    .clk       (core_clock),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .run       (w_run),
    .scale     (run_scale),
    .bf_valid  (bf_valid),
    .bf_first  (bf_first),
    .bf_y0_re  (bf_y0_re),
    .bf_y0_im  (bf_y0_im),
    .bf_y1_re  (bf_y1_re),
    .bf_y1_im  (bf_y1_im),
    .push      (push),
    .push_data (push_data)
  );

  ddc_out_fifo u_out_fifo (
    .core_clk      (core_clock),
    .core_rst      (core_rst),
    .acq_clk       (acq_clock),
    .acq_rst       (acq_rst),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .overflow      (overflow),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
