module ddc_regfile #(
  parameter int MAC_UNITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [15:0]           cmd_addr,
  input  logic [31:0]           cmd_wdata,
  input  logic [3:0]            cmd_wstrb,
  output logic                  cmd_done,
  output logic                  cmd_error,
  output logic [31:0]           cmd_rdata,

  output logic                  table_valid,
  input  logic                  table_done,
  input  logic                  table_error,
  input  logic [31:0]           table_rdata,

  input  logic                  core_in_reset,
  input  logic                  swap_report,
  input  logic                  overflow,

  output logic                  enable,
  output logic                  retune_pending,
  output logic                  active_set,
  output logic [3:0]            decimation,
  output logic [6:0]            tap_count,
  output logic [3:0]            cic_shift,
  output logic [15:0]           scale,
  output logic [1:0][3:0]       band_sel,
  output logic [1:0][3:0]       lane_rotate,
  output logic [1:0][1:0][31:0] nco_freq,
  output logic [1:0][1:0][31:0] nco_phase
);

  localparam logic [31:0] BLOCK_ID = 32'h414C_4B31;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_DECIMATION = 4'd3;
  localparam logic [3:0] REG_TAP_COUNT = 4'd4;
  localparam logic [3:0] REG_CIC_SHIFT = 4'd5;
  localparam logic [3:0] REG_SCALE = 4'd6;
  localparam logic [3:0] REG_CONFIG = 4'd7;
  localparam logic [3:0] REG_BAND_SEL = 4'd8;
  localparam logic [3:0] REG_LANE_ROTATE = 4'd9;
  localparam logic [3:0] REG_NCO_FREQ_0 = 4'd10;
  localparam logic [3:0] REG_NCO_FREQ_1 = 4'd11;
  localparam logic [3:0] REG_NCO_PHASE_0 = 4'd12;
  localparam logic [3:0] REG_NCO_PHASE_1 = 4'd13;

  // address decode
  logic       aligned;
  logic       register_hit;
  logic [3:0] index;
  logic       lo_table_hit;
  logic       taps_hit;
  logic       nco_table_hit;
  logic       table_hit;
  logic       shadow_table_hit;
  logic       full_word;
  logic       shadow;

  assign aligned = cmd_addr[1:0] == 2'b00;
  assign index = cmd_addr[5:2];
  assign register_hit = aligned && (cmd_addr[15:6] == '0) && (index <= REG_NCO_PHASE_1);
  assign lo_table_hit = aligned && (cmd_addr[15:11] == 5'b00010);
  assign taps_hit = aligned && ((cmd_addr[15:9] == 7'b0010000) || (cmd_addr[15:9] == 7'b0010010));
  assign nco_table_hit = aligned && (cmd_addr[15:10] == 6'b001100);
  assign table_hit = lo_table_hit || taps_hit || nco_table_hit;
  assign shadow_table_hit = lo_table_hit || taps_hit;
  assign full_word = cmd_wstrb == 4'hF;
  assign shadow = !active_set;

  // access rules
  logic exclusive_register;
  logic shadow_register;
  logic read_only_register;
  logic decimation_invalid;
  logic register_error;
  logic table_reject;

  assign exclusive_register = (index >= REG_DECIMATION) && (index <= REG_SCALE);
  assign shadow_register = index >= REG_BAND_SEL;
  assign read_only_register = (index == REG_ID) || (index == REG_CONFIG);
  assign decimation_invalid = (index == REG_DECIMATION) && ((cmd_wdata[3:0] < 4'd3) || (cmd_wdata[3:0] > 4'd9));

  always_comb begin
    register_error = !register_hit;
    if (register_hit && cmd_write) begin
      register_error = !full_word
                    || read_only_register
                    || (exclusive_register && enable)
                    || (shadow_register && retune_pending)
                    || decimation_invalid;
    end
  end

  assign table_reject = cmd_write && (!full_word || (shadow_table_hit && retune_pending));
  assign table_valid = cmd_valid && table_hit && !table_reject;

  // response
  logic        register_write;
  logic [31:0] register_rdata;

  assign register_write = cmd_valid && cmd_write && !register_error;

  always_comb begin
    if (table_hit && !table_reject) begin
      cmd_done = table_done;
      cmd_error = table_error;
      cmd_rdata = table_error ? '0 : table_rdata;
    end else if (table_hit) begin
      cmd_done = 1'b1;
      cmd_error = 1'b1;
      cmd_rdata = '0;
    end else begin
      cmd_done = 1'b1;
      cmd_error = register_error;
      cmd_rdata = register_error ? '0 : register_rdata;
    end
  end

  // control and retune
  logic       control_write;
  logic       disable_swap;
  logic       immediate_swap;
  logic       report_swap;
  logic       retune_request;
  logic       swap;
  logic       overflow_flag;
  logic [7:0] swap_count;

  assign control_write = register_write && (index == REG_CONTROL);

  // a swap reported by the core and a write of CONTROL in the same cycle make
  // a single swap, because both act only on the pending request
  assign report_swap = swap_report && retune_pending && enable;
  assign disable_swap = control_write && retune_pending && !cmd_wdata[0];
  assign immediate_swap = control_write && !retune_pending && cmd_wdata[1] && !(enable && cmd_wdata[0]);
  assign retune_request = control_write && !retune_pending && cmd_wdata[1] && enable && cmd_wdata[0];
  assign swap = report_swap || disable_swap || immediate_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      retune_pending <= 1'b0;
      active_set <= 1'b0;
      swap_count <= '0;
    end else begin
      if (control_write) begin
        enable <= cmd_wdata[0];
      end
      if (swap) begin
        retune_pending <= 1'b0;
        active_set <= !active_set;
        swap_count <= swap_count + 8'd1;
      end else if (retune_request) begin
        retune_pending <= 1'b1;
      end
    end
  end

  // sticky overflow, a new overflow wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_flag <= 1'b0;
    end else if (overflow) begin
      overflow_flag <= 1'b1;
    end else if (register_write && (index == REG_STATUS) && cmd_wdata[3]) begin
      overflow_flag <= 1'b0;
    end
  end

  // run settings
  always_ff @(posedge clk) begin
    if (rst) begin
      decimation <= 4'd3;
      tap_count <= 7'd127;
      cic_shift <= 4'd4;
      scale <= 16'h4000;
    end else if (register_write) begin
      case (index)
        REG_DECIMATION: decimation <= cmd_wdata[3:0];
        REG_TAP_COUNT: tap_count <= cmd_wdata[6:0];
        REG_CIC_SHIFT: cic_shift <= cmd_wdata[3:0];
        REG_SCALE: scale <= cmd_wdata[15:0];
        default: ;
      endcase
    end
  end

  // tune copies, written only in the shadow copy
  always_ff @(posedge clk) begin
    if (rst) begin
      band_sel <= {2{4'h4}};
      lane_rotate <= '0;
    end else if (register_write) begin
      if (index == REG_BAND_SEL) begin
        band_sel[shadow] <= cmd_wdata[3:0];
      end
      if (index == REG_LANE_ROTATE) begin
        lane_rotate[shadow] <= cmd_wdata[3:0];
      end
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      logic        freq_clock;
      logic        phase_clock;
      logic [31:0] freq;
      logic [31:0] phase;
      logic        freq_write;
      logic        phase_write;

      assign freq_write = register_write && (shadow == copy[0]) && (index == REG_NCO_FREQ_0 + 4'(channel));
      assign phase_write = register_write && (shadow == copy[0]) && (index == REG_NCO_PHASE_0 + 4'(channel));

      ddc_clock_gate u_freq_gate (
        .clk         (clk),
        .enable      (freq_write || rst),
        .test_enable (scan_en),
        .gated_clk   (freq_clock)
      );

      ddc_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_write || rst),
        .test_enable (scan_en),
        .gated_clk   (phase_clock)
      );

      always_ff @(posedge freq_clock) begin
        if (rst) begin
          freq <= '0;
        end else begin
          freq <= cmd_wdata;
        end
      end

      always_ff @(posedge phase_clock) begin
        if (rst) begin
          phase <= '0;
        end else begin
          phase <= cmd_wdata;
        end
      end

      assign nco_freq[copy][channel] = freq;
      assign nco_phase[copy][channel] = phase;
    end
  end

  // register read
  always_comb begin
    case (index)
      REG_ID: register_rdata = BLOCK_ID;
      REG_CONTROL: register_rdata = {30'd0, retune_pending, enable};
      REG_STATUS: register_rdata = {16'd0, swap_count, 4'd0, overflow_flag, active_set, retune_pending, core_in_reset};
      REG_DECIMATION: register_rdata = {28'd0, decimation};
      REG_TAP_COUNT: register_rdata = {25'd0, tap_count};
      REG_CIC_SHIFT: register_rdata = {28'd0, cic_shift};
      REG_SCALE: register_rdata = {16'd0, scale};
      REG_CONFIG: register_rdata = {30'd0, 2'(MAC_UNITS)};
      REG_BAND_SEL: register_rdata = {28'd0, band_sel[shadow]};
      REG_LANE_ROTATE: register_rdata = {28'd0, lane_rotate[shadow]};
      REG_NCO_FREQ_0: register_rdata = nco_freq[shadow][0];
      REG_NCO_FREQ_1: register_rdata = nco_freq[shadow][1];
      REG_NCO_PHASE_0: register_rdata = nco_phase[shadow][0];
      REG_NCO_PHASE_1: register_rdata = nco_phase[shadow][1];
      default: register_rdata = '0;
    endcase
  end

endmodule
