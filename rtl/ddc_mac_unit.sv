module ddc_mac_unit (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               slot_even,
  input  logic               slot_odd,
  input  logic               slot_rotate,
  input  logic               slot_restart,
  input  logic               slot_channel,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,

  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im,
  output logic               acc_restart,
  output logic               acc_channel,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im,
  output logic               product_rotate
);

  // stage tags
  logic slot_active;
  logic operand_valid;
  logic operand_accumulate;
  logic operand_rotate;
  logic operand_restart;
  logic operand_channel;
  logic partial_valid;
  logic partial_accumulate;
  logic partial_rotate;
  logic partial_restart;
  logic partial_channel;
  logic product_accumulate;

  assign slot_active = slot_even || slot_odd || slot_rotate;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_accumulate <= 1'b0;
      operand_rotate <= 1'b0;
      operand_restart <= 1'b0;
      partial_valid <= 1'b0;
      partial_accumulate <= 1'b0;
      partial_rotate <= 1'b0;
      partial_restart <= 1'b0;
      product_accumulate <= 1'b0;
      product_rotate <= 1'b0;
      acc_restart <= 1'b0;
    end else begin
      operand_valid <= slot_active;
      operand_accumulate <= slot_even || slot_odd;
      operand_rotate <= slot_rotate;
      operand_restart <= slot_restart;
      partial_valid <= operand_valid;
      partial_accumulate <= operand_accumulate;
      partial_rotate <= operand_rotate;
      partial_restart <= operand_restart;
      product_accumulate <= partial_accumulate;
      product_rotate <= partial_rotate;
      acc_restart <= partial_restart;
    end
  end

  always_ff @(posedge clk) begin
    operand_channel <= slot_channel;
    partial_channel <= operand_channel;
    acc_channel <= partial_channel;
  end

  // clock gates for idle slots
  logic operand_clock;
  logic partial_clock;
  logic product_clock;
  logic acc_clock;

  ddc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  ddc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  ddc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  ddc_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (product_accumulate || acc_restart),
    .test_enable (scan_en),
    .gated_clk   (acc_clock)
  );

  // operand registers
  logic signed [17:0] operand_a_re;
  logic signed [17:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;

  always_ff @(posedge operand_clock) begin
    operand_a_re <= a_re;
    operand_a_im <= a_im;
    operand_b_re <= b_re;
    operand_b_im <= b_im;
  end

  // real products
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;

  always_ff @(posedge partial_clock) begin
    product_rr <= operand_a_re * operand_b_re;
    product_ii <= operand_a_im * operand_b_im;
    product_ri <= operand_a_re * operand_b_im;
    product_ir <= operand_a_im * operand_b_re;
  end

  // complex product
  always_ff @(posedge product_clock) begin
    product_re <= 35'(product_rr) - 35'(product_ii);
    product_im <= 35'(product_ri) + 35'(product_ir);
  end

  // accumulator, restarted by the first product of a frame
  always_ff @(posedge acc_clock) begin
    if (acc_restart) begin
      acc_re <= product_accumulate ? 40'(product_re) : '0;
      acc_im <= product_accumulate ? 40'(product_im) : '0;
    end else begin
      acc_re <= acc_re + 40'(product_re);
      acc_im <= acc_im + 40'(product_im);
    end
  end

endmodule
