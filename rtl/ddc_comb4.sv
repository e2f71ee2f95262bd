module ddc_comb4 (
  input  logic        clk,
  input  logic        rst,

  input  logic [55:0] in_i,
  input  logic [55:0] in_q,
  input  logic        in_run,
  input  logic        in_first,
  input  logic        in_set,

  output logic [19:0] out_i,
  output logic [19:0] out_q,
  output logic        out_run,
  output logic        out_first,
  output logic        out_set
);

  // word history, two words back
  logic [55:0] previous_i;
  logic [55:0] previous_q;
  logic [27:0] older_i;
  logic [27:0] older_q;
  logic [55:0] window_previous_i;
  logic [55:0] window_previous_q;
  logic [27:0] window_older_i;
  logic [27:0] window_older_q;

  // samples before the run's first word count as zero
  assign window_previous_i = in_first ? '0 : previous_i;
  assign window_previous_q = in_first ? '0 : previous_q;
  assign window_older_i = in_first ? '0 : older_i;
  assign window_older_q = in_first ? '0 : older_q;

  always_ff @(posedge clk) begin
    previous_i <= in_i;
    previous_q <= in_q;
    older_i <= window_previous_i[55:28];
    older_q <= window_previous_q[55:28];
  end

  // symmetric pairs and coefficient terms
  logic signed [14:0] pair_i [5];
  logic signed [14:0] pair_q [5];

  always_comb begin
    pair_i[0] = pair_sum(in_i[55:42], window_older_i[13:0]);
    pair_i[1] = pair_sum(in_i[41:28], window_older_i[27:14]);
    pair_i[2] = pair_sum(in_i[27:14], window_previous_i[13:0]);
    pair_i[3] = pair_sum(in_i[13:0], window_previous_i[27:14]);
    pair_i[4] = pair_sum(window_previous_i[55:42], window_previous_i[41:28]);
    pair_q[0] = pair_sum(in_q[55:42], window_older_q[13:0]);
    pair_q[1] = pair_sum(in_q[41:28], window_older_q[27:14]);
    pair_q[2] = pair_sum(in_q[27:14], window_previous_q[13:0]);
    pair_q[3] = pair_sum(in_q[13:0], window_previous_q[27:14]);
    pair_q[4] = pair_sum(window_previous_q[55:42], window_previous_q[41:28]);
  end

  logic signed [19:0] term_i [5];
  logic signed [19:0] term_q [5];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      term_i[k] <= coefficient_product(k, pair_i[k]);
      term_q[k] <= coefficient_product(k, pair_q[k]);
    end
  end

  // adder tree
  logic signed [19:0] partial_i [2];
  logic signed [19:0] partial_q [2];

  always_ff @(posedge clk) begin
    partial_i[0] <= term_i[0] + term_i[1] + term_i[2];
    partial_i[1] <= term_i[3] + term_i[4];
    partial_q[0] <= term_q[0] + term_q[1] + term_q[2];
    partial_q[1] <= term_q[3] + term_q[4];
  end

  always_ff @(posedge clk) begin
    out_i <= partial_i[0] + partial_i[1];
    out_q <= partial_q[0] + partial_q[1];
  end

  // tags for the three stages
  logic [2:0] run_pipe;
  logic [2:0] first_pipe;
  logic [2:0] set_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pipe <= '0;
      first_pipe <= '0;
    end else begin
      run_pipe <= {run_pipe[1:0], in_run};
      first_pipe <= {first_pipe[1:0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    set_pipe <= {set_pipe[1:0], in_set};
  end

  assign out_run = run_pipe[2];
  assign out_first = first_pipe[2];
  assign out_set = set_pipe[2];

  function automatic logic signed [14:0] pair_sum(input logic [13:0] a, input logic [13:0] b);
    return 15'($signed(a)) + 15'($signed(b));
  endfunction

  // coefficients 1, 3, 6, 10 and 12 as shifts and adds
  function automatic logic signed [19:0] coefficient_product(input int k, input logic signed [14:0] pair);
    logic signed [19:0] x;
    x = 20'(pair);
    case (k)
      0: return x;
      1: return (x <<< 1) + x;
      2: return (x <<< 2) + (x <<< 1);
      3: return (x <<< 3) + (x <<< 1);
      default: return (x <<< 3) + (x <<< 2);
    endcase
  endfunction

endmodule
