module ddc_slot_sequencer #(
  parameter int MAC_UNITS = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic [3:0]           decimation,
  input  logic [6:0]           tap_count,

  input  logic                 cic_valid,
  input  logic                 cic_first,
  input  logic                 cic_set,
  output logic                 capture_even,
  output logic                 capture_odd,

  output logic [1:0]           history_ce,
  output logic [1:0]           history_we,
  output logic [1:0][6:0]      history_addr,
  output logic [1:0]           taps_ce,
  output logic [1:0][6:0]      taps_addr,
  output logic [1:0]           nco_read,
  output logic                 nco_select,
  output logic                 nco_advance,
  output logic                 nco_restart,
  output logic                 frame_set,

  output logic [1:0]           operand_load,
  output logic [1:0]           operand_bypass,
  output logic [1:0]           sample_valid,
  output logic [1:0]           even_tap_valid,
  output logic [1:0]           odd_tap_valid,

  output logic [MAC_UNITS-1:0] select_even,
  output logic [MAC_UNITS-1:0] select_odd,
  output logic [MAC_UNITS-1:0] select_rotate,
  output logic [MAC_UNITS-1:0] select_restart,
  output logic                 select_channel,

  output logic                 output_enable,
  output logic                 output_first
);

  localparam int ROTATE_SLOT = 5;
  localparam int NCO_SLOT = 8;

  // run settings
  logic [9:0] rate;
  logic [9:0] slot_last;
  logic [9:0] half_word;
  logic [6:0] tap_limit;
  logic [6:0] word_limit;
  logic [6:0] full_word_limit;
  logic [10:0] slot_taps;

  assign slot_taps = 11'(MAC_UNITS) * 11'(rate) - 11'd1;

  always_ff @(posedge clk) begin
    rate <= 10'd1 << decimation;
    slot_last <= 10'((32'd2 << decimation) - 32'd1);
    half_word <= (MAC_UNITS == 3) ? 10'((32'd3 << decimation) / 32'd2 - 32'd1) : 10'((32'd1 << decimation) - 32'd1);
    tap_limit <= (11'(tap_count) < slot_taps) ? tap_count : slot_taps[6:0];
    word_limit <= 7'((8'(tap_limit) + 8'd1) >> 1);
    full_word_limit <= tap_limit >> 1;
  end

  // sample pairs and frames
  logic       odd_next;
  logic       pair_first;
  logic       active;
  logic [9:0] slot;
  logic       frame_end;
  logic       tick;
  logic       frame_live;
  logic       frame_first;
  logic       have_set;
  logic [6:0] write_pointer;
  logic [6:0] fill;

  assign capture_even = cic_valid && (cic_first || !odd_next);
  assign capture_odd = cic_valid && !cic_first && odd_next;
  assign frame_end = active && (slot == slot_last);
  assign tick = capture_odd || frame_end;

  // a frame without a new pair still runs, so that the held sum of the
  // last pair is rotated, but it writes and reads no macro.
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      odd_next <= 1'b0;
      pair_first <= 1'b0;
      active <= 1'b0;
      slot <= '0;
      frame_live <= 1'b0;
      frame_first <= 1'b0;
      output_enable <= 1'b0;
      output_first <= 1'b0;
      nco_select <= 1'b0;
      have_set <= 1'b0;
      fill <= '0;
      frame_set <= 1'b0;
      nco_restart <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (cic_valid) begin
        odd_next <= capture_even;
      end
      if (capture_even) begin
        pair_first <= cic_first;
      end
      if (cic_first) begin
        have_set <= 1'b0;
        fill <= '0;
      end
      nco_select <= capture_odd;
      if (tick) begin
        active <= 1'b1;
        slot <= '0;
        frame_live <= capture_odd;
        frame_first <= capture_odd && pair_first;
        output_enable <= frame_live;
        output_first <= frame_first;
      end else if (active) begin
        slot <= slot + 10'd1;
      end
      if (capture_odd) begin
        frame_set <= cic_set;
        nco_restart <= !have_set || (cic_set != frame_set);
        have_set <= 1'b1;
        write_pointer <= write_pointer + 7'd1;
        fill <= (fill == 7'd64) ? fill : fill + 7'd1;
      end
    end
  end

  // slot map
  logic [1:0]           plan_access;
  logic [1:0][9:0]      plan_word;
  logic [MAC_UNITS-1:0] plan_even;
  logic [MAC_UNITS-1:0] plan_odd;
  logic [MAC_UNITS-1:0] plan_rotate;
  logic [MAC_UNITS-1:0] plan_restart;
  logic                 plan_channel;
  logic [8:0]           pair;
  logic [9:0]           pair_word;
  logic [9:0]           solo_word;
  logic [9:0]           dual_word_first;
  logic [9:0]           dual_word_second;

  // two slots per word, even tap first. pair 2 holds the half word and the rotation.
  assign pair = slot[9:1];
  assign pair_word = (pair < 9'd2) ? 10'(pair) : (pair == 9'd2) ? half_word : 10'(pair) - 10'd1;
  assign solo_word = rate - 10'd1 + ((slot - rate) >> 1);
  assign dual_word_first = (slot < 10'(ROTATE_SLOT)) ? slot : (slot == 10'(ROTATE_SLOT)) ? half_word : slot - 10'd1;
  assign dual_word_second = (rate >> 1) - 10'd1 + (slot - rate);

  always_comb begin
    plan_access = '0;
    plan_word = '0;
    plan_even = '0;
    plan_odd = '0;
    plan_rotate = '0;
    plan_restart = '0;
    plan_channel = 1'b0;
    if (MAC_UNITS == 2) begin
      for (int c = 0; c < 2; c++) begin
        plan_access[c] = !slot[0];
        plan_word[c] = pair_word;
        plan_even[c] = !slot[0];
        plan_odd[c] = slot[0] && (pair != 9'd2);
        plan_rotate[c] = slot[0] && (pair == 9'd2);
        plan_restart[c] = slot == '0;
      end
    end else if (slot < rate) begin
      plan_access[0] = 1'b1;
      plan_word[0] = dual_word_first;
      plan_even[0] = slot != 10'(ROTATE_SLOT);
      plan_rotate[0] = slot == 10'(ROTATE_SLOT);
      plan_access[1] = !slot[0];
      plan_word[1] = pair_word;
      plan_even[1] = !slot[0];
      plan_odd[1] = slot[0] && (pair != 9'd2);
      plan_rotate[1] = slot[0] && (pair == 9'd2);
      plan_even[MAC_UNITS-1] = slot == 10'(ROTATE_SLOT);
      plan_odd[MAC_UNITS-1] = slot != 10'(ROTATE_SLOT);
      plan_restart[0] = slot == '0;
      plan_restart[1] = slot == '0;
      plan_restart[MAC_UNITS-1] = slot == '0;
    end else begin
      plan_access[0] = !slot[0];
      plan_word[0] = solo_word;
      plan_even[0] = !slot[0];
      plan_odd[0] = slot[0];
      plan_access[1] = 1'b1;
      plan_word[1] = dual_word_second;
      plan_even[1] = 1'b1;
      plan_odd[MAC_UNITS-1] = 1'b1;
      plan_restart[MAC_UNITS-1] = slot == rate;
      plan_channel = 1'b1;
    end
    if (!active) begin
      plan_access = '0;
      plan_even = '0;
      plan_odd = '0;
      plan_rotate = '0;
      plan_restart = '0;
    end
  end

  // macro access, one cycle after the plan
  logic [1:0] access_load;
  logic [1:0] access_bypass;
  logic [1:0] access_sample;
  logic [1:0] access_even_tap;
  logic [1:0] access_odd_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_ce <= '0;
      history_we <= '0;
      taps_ce <= '0;
      nco_read <= '0;
      nco_advance <= 1'b0;
      access_load <= '0;
      operand_load <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        history_ce[c] <= frame_live && plan_access[c] && ((plan_word[c] == '0) || ((plan_word[c] < 10'(word_limit)) && (plan_word[c] < 10'(fill))));
        history_we[c] <= frame_live && plan_access[c] && (plan_word[c] == '0);
        taps_ce[c] <= frame_live && plan_access[c] && (plan_word[c] < 10'(word_limit));
        nco_read[c] <= frame_live && (slot == 10'(NCO_SLOT + c));
      end
      nco_advance <= frame_live && (slot == '0);
      access_load <= plan_access;
      operand_load <= access_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      history_addr[c] <= write_pointer - plan_word[c][6:0];
      taps_addr[c] <= {frame_set, plan_word[c][5:0]};
      access_bypass[c] <= plan_word[c] == '0;
      access_sample[c] <= frame_live && (plan_word[c] < 10'(word_limit)) && (plan_word[c] < 10'(fill));
      access_even_tap[c] <= frame_live && (plan_word[c] < 10'(word_limit));
      access_odd_tap[c] <= frame_live && (plan_word[c] < 10'(full_word_limit));
    end
    operand_bypass <= access_bypass;
    sample_valid <= access_sample;
    even_tap_valid <= access_even_tap;
    odd_tap_valid <= access_odd_tap;
  end

  // operand select, three cycles after the plan
  logic [MAC_UNITS-1:0] access_even;
  logic [MAC_UNITS-1:0] access_odd;
  logic [MAC_UNITS-1:0] access_rotate;
  logic [MAC_UNITS-1:0] access_restart;
  logic                 access_channel;
  logic [MAC_UNITS-1:0] fetch_even;
  logic [MAC_UNITS-1:0] fetch_odd;
  logic [MAC_UNITS-1:0] fetch_rotate;
  logic [MAC_UNITS-1:0] fetch_restart;
  logic                 fetch_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_even <= '0;
      access_odd <= '0;
      access_rotate <= '0;
      access_restart <= '0;
      fetch_even <= '0;
      fetch_odd <= '0;
      fetch_rotate <= '0;
      fetch_restart <= '0;
      select_even <= '0;
      select_odd <= '0;
      select_rotate <= '0;
      select_restart <= '0;
    end else begin
      access_even <= plan_even;
      access_odd <= plan_odd;
      access_rotate <= plan_rotate;
      access_restart <= plan_restart;
      fetch_even <= access_even;
      fetch_odd <= access_odd;
      fetch_rotate <= access_rotate;
      fetch_restart <= access_restart;
      select_even <= fetch_even;
      select_odd <= fetch_odd;
      select_rotate <= fetch_rotate;
      select_restart <= fetch_restart;
    end
  end

  if (MAC_UNITS == 3) begin : g_shared_channel
    always_ff @(posedge clk) begin
      access_channel <= plan_channel;
      fetch_channel <= access_channel;
      select_channel <= fetch_channel;
    end
  end else begin : g_no_shared_channel
    assign access_channel = 1'b0;
    assign fetch_channel = 1'b0;
    assign select_channel = 1'b0;
  end

endmodule
