module ddc_output_stage (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run,

  input  logic [15:0]        scale,

  input  logic               bf_valid,
  input  logic               bf_first,
  input  logic signed [17:0] bf_y0_re,
  input  logic signed [17:0] bf_y0_im,
  input  logic signed [17:0] bf_y1_re,
  input  logic signed [17:0] bf_y1_im,

  output logic               push,
  output logic [63:0]        push_data
);

  // stage tags
  logic sum_valid;
  logic sum_first;
  logic scaled_valid;
  logic scaled_first;
  logic pending;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_first <= 1'b0;
    end else begin
      sum_valid <= bf_valid;
      sum_first <= bf_first;
      scaled_valid <= sum_valid;
      scaled_first <= sum_first;
    end
  end

  logic [15:0] scale_held;

  always_ff @(posedge clk) begin
    scale_held <= scale;
  end

  logic sum_clock;
  logic scaled_clock;
  logic low_clock;
  logic word_clock;
  logic take_low;
  logic take_word;

  // the run's first output always starts a word
  assign take_low = scaled_valid && (scaled_first || !pending);
  assign take_word = scaled_valid && !take_low;

  ddc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (bf_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  ddc_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clock)
  );

  ddc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (take_low),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  ddc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  // crossover sum
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  always_ff @(posedge sum_clock) begin
    sum_re <= 19'(bf_y0_re) + 19'(bf_y1_re);
    sum_im <= 19'(bf_y0_im) + 19'(bf_y1_im);
  end

  // scale
  logic signed [35:0] scaled_re;
  logic signed [35:0] scaled_im;

  always_ff @(posedge scaled_clock) begin
    scaled_re <= sum_re * $signed({1'b0, scale_held});
    scaled_im <= sum_im * $signed({1'b0, scale_held});
  end

  // requantize and pair
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic [31:0] low_half;

  assign out_re = round_saturate(scaled_re);
  assign out_im = round_saturate(scaled_im);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      pending <= 1'b0;
      push <= 1'b0;
    end else begin
      push <= take_word;
      if (take_low) begin
        pending <= 1'b1;
      end else if (take_word) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge low_clock) begin
    low_half <= {out_im, out_re};
  end

  always_ff @(posedge word_clock) begin
    push_data <= {out_im, out_re, low_half};
  end

  // rounding shift by 16 and saturation to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [35:0] value);
    logic signed [35:0] rounded;
    rounded = (value + 36'sd32768) >>> 16;
    if (rounded > 36'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -36'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
