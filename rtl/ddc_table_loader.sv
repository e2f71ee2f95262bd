module ddc_table_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         table_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         table_done,
  output logic         table_error,
  output logic [31:0]  table_rdata,

  input  logic         active_set,
  input  logic         core_in_reset,

  output logic         lo_req,
  output logic         lo_we,
  output logic [5:0]   lo_addr,
  output logic [255:0] lo_wdata,
  output logic [2:0]   lo_lane,
  output logic         lo_set,
  input  logic         lo_ack,
  input  logic [31:0]  lo_rdata,

  output logic         tab_req,
  output logic         tab_we,
  output logic [1:0]   tab_sel,
  output logic [7:0]   tab_addr,
  output logic [63:0]  tab_wdata,
  output logic         tab_half,
  input  logic         tab_ack,
  input  logic [31:0]  tab_rdata
);

  // table decode, the register file passes only table addresses
  logic       lo_access;
  logic       taps_access;
  logic [2:0] lane;
  logic       odd_tap;
  logic       staging_write;

  assign lo_access = cmd_addr[13:12] == 2'b01;
  assign taps_access = cmd_addr[13:12] == 2'b10;
  assign lane = cmd_addr[4:2];
  assign odd_tap = cmd_addr[2];
  assign staging_write = cmd_write && ((lo_access && (lane != 3'd7)) || (taps_access && !odd_tap));

  // staging registers
  logic [6:0][31:0] lo_stage;
  logic [31:0]      tap_stage;
  logic             tap_stage_clock;
  logic             stage_enable;

  assign stage_enable = table_valid && staging_write && !core_in_reset;

  for (genvar l = 0; l < 7; l++) begin : g_lane
    logic        lane_clock;
    logic [31:0] staged;

    ddc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((stage_enable && lo_access && (lane == 3'(l))) || rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (rst) begin
        staged <= '0;
      end else begin
        staged <= cmd_wdata;
      end
    end

    assign lo_stage[l] = staged;
  end

  ddc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      ((stage_enable && taps_access) || rst),
    .test_enable (scan_en),
    .gated_clk   (tap_stage_clock)
  );

  always_ff @(posedge tap_stage_clock) begin
    if (rst) begin
      tap_stage <= '0;
    end else begin
      tap_stage <= cmd_wdata;
    end
  end

  // request and response
  logic request_active;
  logic acknowledge;
  logic start;
  logic access_set;

  assign request_active = lo_req || tab_req;
  assign acknowledge = lo_access ? lo_ack : tab_ack;

  // an acknowledge seen together with the core's reset still ends OKAY,
  // because the macro access it reports has already been made
  always_comb begin
    table_done = 1'b0;
    table_error = 1'b0;
    if (table_valid) begin
      if (request_active) begin
        table_done = acknowledge || core_in_reset;
        table_error = !acknowledge && core_in_reset;
      end else if (core_in_reset) begin
        table_done = 1'b1;
        table_error = 1'b1;
      end else if (staging_write) begin
        table_done = 1'b1;
      end
    end
  end

  assign start = table_valid && !request_active && !core_in_reset && !staging_write && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      lo_req <= 1'b0;
      tab_req <= 1'b0;
    end else begin
      if (start && lo_access) begin
        lo_req <= 1'b1;
      end else if (lo_ack || core_in_reset) begin
        lo_req <= 1'b0;
      end
      if (start && !lo_access) begin
        tab_req <= 1'b1;
      end else if (tab_ack || core_in_reset) begin
        tab_req <= 1'b0;
      end
    end
  end

  // the copy is held for the whole access, since a swap reported in the
  // middle of it changes which copy is the shadow
  always_ff @(posedge clk) begin
    if (start) begin
      access_set <= !active_set;
    end
  end

  assign table_rdata = lo_access ? lo_rdata : tab_rdata;

  // channel fields, stable while a request is raised
  assign lo_we = cmd_write;
  assign lo_addr = cmd_addr[10:5];
  assign lo_lane = lane;
  assign lo_set = access_set;
  assign lo_wdata = {cmd_wdata, lo_stage};

  assign tab_we = cmd_write;
  assign tab_sel = taps_access ? {1'b0, cmd_addr[10]} : 2'd2;
  assign tab_addr = taps_access ? {1'b0, access_set, cmd_addr[8:3]} : cmd_addr[9:2];
  assign tab_half = odd_tap;
  assign tab_wdata = taps_access ? {cmd_wdata, tap_stage} : {32'd0, cmd_wdata};

endmodule
