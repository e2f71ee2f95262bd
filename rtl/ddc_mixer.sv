module ddc_mixer (
  input  logic         clk,
  input  logic         rst,

  input  logic [79:0]  sel_data,
  input  logic         sel_run,
  input  logic         sel_first,
  input  logic         sel_set,

  input  logic [255:0] lo_operand,

  output logic [111:0] mix_i,
  output logic [111:0] mix_q,
  output logic         mix_run,
  output logic         mix_first,
  output logic         mix_set
);

  // stage 3, sample operand
  logic [79:0] sample;

  always_ff @(posedge clk) begin
    sample <= sel_data;
  end

  // stage 4, partial products of the low and high sample bits
  logic signed [9:0]  operand [8];
  logic signed [15:0] cosine [8];
  logic signed [15:0] sine [8];
  logic signed [21:0] cosine_low [8];
  logic signed [20:0] cosine_high [8];
  logic signed [21:0] sine_low [8];
  logic signed [20:0] sine_high [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      operand[p] = sample[10*p +: 10];
      cosine[p] = lo_operand[32*p +: 16];
      sine[p] = lo_operand[32*p + 16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      cosine_low[p] <= cosine[p] * $signed({1'b0, operand[p][4:0]});
      cosine_high[p] <= cosine[p] * $signed(operand[p][9:5]);
      sine_low[p] <= sine[p] * $signed({1'b0, operand[p][4:0]});
      sine_high[p] <= sine[p] * $signed(operand[p][9:5]);
    end
  end

  // stage 5, product rounded to 14 bits
  logic signed [25:0] cosine_sum [8];
  logic signed [25:0] sine_sum [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      cosine_sum[p] = (26'(cosine_high[p]) <<< 5) + 26'(cosine_low[p]) + 26'sd2048;
      sine_sum[p] = (26'(sine_high[p]) <<< 5) + 26'(sine_low[p]) + 26'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      mix_i[14*p +: 14] <= cosine_sum[p][25:12];
      mix_q[14*p +: 14] <= sine_sum[p][25:12];
    end
  end

  // tags for stages 3 to 5
  logic [2:0] run_pipe;
  logic [2:0] first_pipe;
  logic [2:0] set_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pipe <= '0;
      first_pipe <= '0;
    end else begin
      run_pipe <= {run_pipe[1:0], sel_run};
      first_pipe <= {first_pipe[1:0], sel_first};
    end
  end

  always_ff @(posedge clk) begin
    set_pipe <= {set_pipe[1:0], sel_set};
  end

  assign mix_run = run_pipe[2];
  assign mix_first = first_pipe[2];
  assign mix_set = set_pipe[2];

endmodule
