module ddc_band_filter #(
  parameter int MAC_UNITS = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      run,

  input  logic [3:0]                decimation,
  input  logic [6:0]                tap_count,
  input  logic [1:0][1:0][31:0]     nco_freq,
  input  logic [1:0][1:0][31:0]     nco_phase,

  input  logic                      cic_valid,
  input  logic                      cic_first,
  input  logic                      cic_set,
  input  logic [15:0]               cic_i_0,
  input  logic [15:0]               cic_q_0,
  input  logic [15:0]               cic_i_1,
  input  logic [15:0]               cic_q_1,

  input  logic                      tab_req,
  input  logic                      tab_we,
  input  logic [1:0]                tab_sel,
  input  logic [7:0]                tab_addr,
  input  logic [63:0]               tab_wdata,
  input  logic                      tab_half,
  output logic                      tab_ack,
  output logic [31:0]               tab_rdata,

  output logic                      bf_valid,
  output logic                      bf_first,
  output logic signed [17:0]        bf_y0_re,
  output logic signed [17:0]        bf_y0_im,
  output logic signed [17:0]        bf_y1_re,
  output logic signed [17:0]        bf_y1_im
);

  // slot sequencer
  logic                 capture_even;
  logic                 capture_odd;
  logic [1:0]           history_ce;
  logic [1:0]           history_we;
  logic [1:0][6:0]      history_addr;
  logic [1:0]           taps_ce;
  logic [1:0][6:0]      taps_addr;
  logic [1:0]           nco_read;
  logic                 nco_select;
  logic                 nco_advance;
  logic                 nco_restart;
  logic                 frame_set;
  logic [1:0]           operand_load;
  logic [1:0]           operand_bypass;
  logic [1:0]           sample_valid;
  logic [1:0]           even_tap_valid;
  logic [1:0]           odd_tap_valid;
  logic [MAC_UNITS-1:0] select_even;
  logic [MAC_UNITS-1:0] select_odd;
  logic [MAC_UNITS-1:0] select_rotate;
  logic [MAC_UNITS-1:0] select_restart;
  logic                 select_channel;
  logic                 output_enable;
  logic                 output_first;

  ddc_slot_sequencer #(
    .MAC_UNITS (MAC_UNITS)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .decimation     (decimation),
    .tap_count      (tap_count),
    .cic_valid      (cic_valid),
    .cic_first      (cic_first),
    .cic_set        (cic_set),
    .capture_even   (capture_even),
    .capture_odd    (capture_odd),
    .history_ce     (history_ce),
    .history_we     (history_we),
    .history_addr   (history_addr),
    .taps_ce        (taps_ce),
    .taps_addr      (taps_addr),
    .nco_read       (nco_read),
    .nco_select     (nco_select),
    .nco_advance    (nco_advance),
    .nco_restart    (nco_restart),
    .frame_set      (frame_set),
    .operand_load   (operand_load),
    .operand_bypass (operand_bypass),
    .sample_valid   (sample_valid),
    .even_tap_valid (even_tap_valid),
    .odd_tap_valid  (odd_tap_valid),
    .select_even    (select_even),
    .select_odd     (select_odd),
    .select_rotate  (select_rotate),
    .select_restart (select_restart),
    .select_channel (select_channel),
    .output_enable  (output_enable),
    .output_first   (output_first)
  );

  // sample pairs
  logic       even_clock;
  logic       odd_clock;
  logic [1:0][31:0] even_sample;
  logic [1:0][31:0] odd_sample;
  logic [1:0][63:0] history_wdata;

  ddc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (capture_even),
    .test_enable (scan_en),
    .gated_clk   (even_clock)
  );

  ddc_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (capture_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clock)
  );

  always_ff @(posedge even_clock) begin
    even_sample[0] <= {cic_q_0, cic_i_0};
    even_sample[1] <= {cic_q_1, cic_i_1};
  end

  always_ff @(posedge odd_clock) begin
    odd_sample[0] <= {cic_q_0, cic_i_0};
    odd_sample[1] <= {cic_q_1, cic_i_1};
  end

  assign history_wdata[0] = {odd_sample[0], even_sample[0]};
  assign history_wdata[1] = {odd_sample[1], even_sample[1]};

  // table channel
  // the request and its target are sampled into core registers first, so
  // that only core registers decide the grant at the macro pins. address
  // and data are held by the loader while the request is raised.
  logic        request_seen;
  logic        request_write;
  logic [3:0]  request_target;
  logic [1:0]  grant_taps;
  logic        grant_nco;
  logic        grant_none;
  logic        tab_open;
  logic        tab_busy;
  logic [1:0]  taps_ce_pin;
  logic [1:0]  taps_we_pin;
  logic [1:0][6:0] taps_addr_pin;
  logic        nco_ce_pin;
  logic        nco_we_pin;
  logic [7:0]  nco_addr_pin;
  logic [1:0][7:0] nco_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= tab_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= tab_we;
    request_target <= 4'd1 << tab_sel;
  end

  assign tab_open = request_seen && !tab_ack && !tab_busy;
  assign grant_taps[0] = tab_open && request_target[0] && !taps_ce[0];
  assign grant_taps[1] = tab_open && request_target[1] && !taps_ce[1];
  assign grant_nco = tab_open && request_target[2] && !(|nco_read);
  assign grant_none = tab_open && request_target[3];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      taps_ce_pin[c] = taps_ce[c] || grant_taps[c];
      taps_we_pin[c] = grant_taps[c] && request_write;
      taps_addr_pin[c] = grant_taps[c] ? tab_addr[6:0] : taps_addr[c];
    end
  end

  assign nco_ce_pin = (|nco_read) || grant_nco;
  assign nco_we_pin = grant_nco && request_write;
  assign nco_addr_pin = grant_nco ? tab_addr : nco_read[1] ? nco_index[1] : nco_index[0];

  // memories
  logic [1:0][63:0] history_rdata;
  logic [1:0][63:0] taps_rdata;
  logic [31:0]      nco_rdata;

  ddc_sram_128x64 u_history_0 (
    .clk   (clk),
    .ce    (history_ce[0]),
    .we    (history_we[0]),
    .addr  (history_addr[0]),
    .wdata (history_wdata[0]),
    .rdata (history_rdata[0])
  );

  ddc_sram_128x64 u_history_1 (
    .clk   (clk),
    .ce    (history_ce[1]),
    .we    (history_we[1]),
    .addr  (history_addr[1]),
    .wdata (history_wdata[1]),
    .rdata (history_rdata[1])
  );

  ddc_sram_128x64 u_taps_0 (
    .clk   (clk),
    .ce    (taps_ce_pin[0]),
    .we    (taps_we_pin[0]),
    .addr  (taps_addr_pin[0]),
    .wdata (tab_wdata),
    .rdata (taps_rdata[0])
  );

  ddc_sram_128x64 u_taps_1 (
    .clk   (clk),
    .ce    (taps_ce_pin[1]),
    .we    (taps_we_pin[1]),
    .addr  (taps_addr_pin[1]),
    .wdata (tab_wdata),
    .rdata (taps_rdata[1])
  );

  ddc_sram_256x32 u_nco_table (
    .clk   (clk),
    .ce    (nco_ce_pin),
    .we    (nco_we_pin),
    .addr  (nco_addr_pin),
    .wdata (tab_wdata[31:0]),
    .rdata (nco_rdata)
  );

  // table response
  always_ff @(posedge clk) begin
    if (rst) begin
      tab_busy <= 1'b0;
      tab_ack <= 1'b0;
    end else begin
      tab_busy <= (|grant_taps) || grant_nco || grant_none;
      if (tab_busy) begin
        tab_ack <= 1'b1;
      end else if (!request_seen) begin
        tab_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tab_busy && !request_write) begin
      if (request_target[0]) begin
        tab_rdata <= tab_half ? taps_rdata[0][63:32] : taps_rdata[0][31:0];
      end else if (request_target[1]) begin
        tab_rdata <= tab_half ? taps_rdata[1][63:32] : taps_rdata[1][31:0];
      end else if (request_target[2]) begin
        tab_rdata <= nco_rdata;
      end else begin
        tab_rdata <= '0;
      end
    end
  end

  // operand words
  // words that the run has not yet written, and taps beyond the tap count,
  // enter as zero. the newest pair comes from its write register.
  logic [1:0]       operand_clock;
  logic [1:0][63:0] sample_word;
  logic [1:0][63:0] tap_word;

  for (genvar c = 0; c < 2; c++) begin : g_operand
    logic [63:0] sample_held;
    logic [63:0] taps_held;

    ddc_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_load[c]),
      .test_enable (scan_en),
      .gated_clk   (operand_clock[c])
    );

    always_ff @(posedge operand_clock[c]) begin
      if (!sample_valid[c]) begin
        sample_held <= '0;
      end else if (operand_bypass[c]) begin
        sample_held <= history_wdata[c];
      end else begin
        sample_held <= history_rdata[c];
      end
      taps_held[31:0] <= even_tap_valid[c] ? taps_rdata[c][31:0] : '0;
      taps_held[63:32] <= odd_tap_valid[c] ? taps_rdata[c][63:32] : '0;
    end

    assign sample_word[c] = sample_held;
    assign tap_word[c] = taps_held;
  end

  // nco
  logic [1:0]       nco_fetch;
  logic [1:0][15:0] phasor_re;
  logic [1:0][15:0] phasor_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      nco_fetch <= '0;
    end else begin
      nco_fetch <= nco_read;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_nco
    ddc_nco u_nco (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .set        (frame_set),
      .freq       ({nco_freq[1][c], nco_freq[0][c]}),
      .phase      ({nco_phase[1][c], nco_phase[0][c]}),
      .select     (nco_select),
      .advance    (nco_advance),
      .restart    (nco_restart),
      .index      (nco_index[c]),
      .entry_load (nco_fetch[c]),
      .entry      (nco_rdata),
      .phasor_re  (phasor_re[c]),
      .phasor_im  (phasor_im[c])
    );
  end

  // operand select
  // unit c serves channel c. a third unit serves channel 0 in the first
  // half of the frame and channel 1 in the second.
  logic [1:0][17:0]           rotate_re;
  logic [1:0][17:0]           rotate_im;
  logic [MAC_UNITS-1:0][17:0] unit_a_re;
  logic [MAC_UNITS-1:0][17:0] unit_a_im;
  logic [MAC_UNITS-1:0][15:0] unit_b_re;
  logic [MAC_UNITS-1:0][15:0] unit_b_im;
  logic [MAC_UNITS-1:0]       unit_channel;

  always_comb begin
    for (int u = 0; u < MAC_UNITS; u++) begin
      int c;
      c = (u < 2) ? u : int'(select_channel);
      unit_channel[u] = c[0];
      if ((u < 2) && select_rotate[u]) begin
        unit_a_re[u] = rotate_re[c];
        unit_a_im[u] = rotate_im[c];
        unit_b_re[u] = phasor_re[c];
        unit_b_im[u] = phasor_im[c];
      end else if (select_odd[u]) begin
        unit_a_re[u] = 18'($signed(sample_word[c][15:0]));
        unit_a_im[u] = 18'($signed(sample_word[c][31:16]));
        unit_b_re[u] = tap_word[c][47:32];
        unit_b_im[u] = tap_word[c][63:48];
      end else begin
        unit_a_re[u] = 18'($signed(sample_word[c][47:32]));
        unit_a_im[u] = 18'($signed(sample_word[c][63:48]));
        unit_b_re[u] = tap_word[c][15:0];
        unit_b_im[u] = tap_word[c][31:16];
      end
    end
  end

  // mac units
  logic [MAC_UNITS-1:0][39:0] acc_re;
  logic [MAC_UNITS-1:0][39:0] acc_im;
  logic [MAC_UNITS-1:0]       acc_restart;
  logic [MAC_UNITS-1:0]       acc_channel;
  logic [MAC_UNITS-1:0][34:0] product_re;
  logic [MAC_UNITS-1:0][34:0] product_im;
  logic [MAC_UNITS-1:0]       product_rotate;

  for (genvar u = 0; u < MAC_UNITS; u++) begin : g_unit
    ddc_mac_unit u_mac (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .slot_even     (select_even[u]),
      .slot_odd      (select_odd[u]),
      .slot_rotate   (select_rotate[u]),
      .slot_restart  (select_restart[u]),
      .slot_channel  (unit_channel[u]),
      .a_re           (unit_a_re[u]),
      .a_im           (unit_a_im[u]),
      .b_re           (unit_b_re[u]),
      .b_im           (unit_b_im[u]),
      .acc_re         (acc_re[u]),
      .acc_im         (acc_im[u]),
      .acc_restart    (acc_restart[u]),
      .acc_channel    (acc_channel[u]),
      .product_re     (product_re[u]),
      .product_im     (product_im[u]),
      .product_rotate (product_rotate[u])
    );
  end

  // holding registers
  // the finished sum of a frame is held while the unit starts the next
  // frame, and is rotated in an early slot of that frame.
  logic [1:0][39:0] share_re;
  logic [1:0][39:0] share_im;
  logic [1:0]       hold_clock;
  logic [1:0]       hold_loaded;
  logic [1:0]       rotate_clock;

  if (MAC_UNITS == 3) begin : g_shared_sum
    logic        part_clock;
    logic [39:0] part_re;
    logic [39:0] part_im;

    ddc_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (acc_restart[2] && acc_channel[2]),
      .test_enable (scan_en),
      .gated_clk   (part_clock)
    );

    // the shared unit's sum for channel 0 is complete when it turns to channel 1
    always_ff @(posedge part_clock) begin
      part_re <= acc_re[2];
      part_im <= acc_im[2];
    end

    assign share_re[0] = part_re;
    assign share_im[0] = part_im;
    assign share_re[1] = acc_re[2];
    assign share_im[1] = acc_im[2];
  end else begin : g_no_shared_sum
    assign share_re = '0;
    assign share_im = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_loaded <= '0;
    end else begin
      hold_loaded <= acc_restart[1:0];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_hold
    logic [39:0] held_re;
    logic [39:0] held_im;
    logic [17:0] reduced_re;
    logic [17:0] reduced_im;

    ddc_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (acc_restart[c]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock[c])
    );

    ddc_clock_gate u_rotate_gate (
      .clk         (clk),
      .enable      (hold_loaded[c]),
      .test_enable (scan_en),
      .gated_clk   (rotate_clock[c])
    );

    always_ff @(posedge hold_clock[c]) begin
      held_re <= acc_re[c] + share_re[c];
      held_im <= acc_im[c] + share_im[c];
    end

    always_ff @(posedge rotate_clock[c]) begin
      reduced_re <= round_saturate(41'($signed(held_re)));
      reduced_im <= round_saturate(41'($signed(held_im)));
    end

    assign rotate_re[c] = reduced_re;
    assign rotate_im[c] = reduced_im;
  end

  // rotated outputs
  logic output_clock;

  ddc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_rotate[0]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    bf_y0_re <= round_saturate(41'($signed(product_re[0])));
    bf_y0_im <= round_saturate(41'($signed(product_im[0])));
    bf_y1_re <= round_saturate(41'($signed(product_re[1])));
    bf_y1_im <= round_saturate(41'($signed(product_im[1])));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bf_valid <= 1'b0;
      bf_first <= 1'b0;
    end else begin
      bf_valid <= product_rotate[0] && output_enable;
      bf_first <= product_rotate[0] && output_enable && output_first;
    end
  end

  // rounding shift by 15 and saturation to 18 bits
  function automatic logic signed [17:0] round_saturate(input logic signed [40:0] value);
    logic signed [40:0] rounded;
    rounded = (value + 41'sd16384) >>> 15;
    if (rounded > 41'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -41'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

endmodule
