module ddc_cic (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  decimation,
  input  logic [3:0]  cic_shift,

  input  logic [19:0] in_i,
  input  logic [19:0] in_q,
  input  logic        in_run,
  input  logic        in_first,
  input  logic        in_set,

  output logic [15:0] cic_i,
  output logic [15:0] cic_q,
  output logic        cic_valid,
  output logic        cic_first,
  output logic        cic_set
);

  // integrators, one stage per cycle in 47-bit wrap-around
  logic signed [46:0] integrator1_i;
  logic signed [46:0] integrator1_q;
  logic signed [46:0] integrator2_i;
  logic signed [46:0] integrator2_q;
  logic signed [46:0] integrator3_i;
  logic signed [46:0] integrator3_q;
  logic [2:0]         run_pipe;
  logic [1:0]         first_pipe;
  logic [2:0]         set_pipe;

  // a tag of first clears the integrator's own state as the run's first sample enters
  always_ff @(posedge clk) begin
    integrator1_i <= (in_first ? '0 : integrator1_i) + 47'($signed(in_i));
    integrator1_q <= (in_first ? '0 : integrator1_q) + 47'($signed(in_q));
    integrator2_i <= (first_pipe[0] ? '0 : integrator2_i) + integrator1_i;
    integrator2_q <= (first_pipe[0] ? '0 : integrator2_q) + integrator1_q;
    integrator3_i <= (first_pipe[1] ? '0 : integrator3_i) + integrator2_i;
    integrator3_q <= (first_pipe[1] ? '0 : integrator3_q) + integrator2_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_pipe <= '0;
      first_pipe <= '0;
    end else begin
      run_pipe <= {run_pipe[1:0], in_run};
      first_pipe <= {first_pipe[0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    set_pipe <= {set_pipe[1:0], in_set};
  end

  // decimation, one sample at the last comb output of each group of R
  logic [8:0] sample_count;
  logic       first_group;
  logic       decimate;
  logic [8:0] group_mask;
  logic [5:0] run_shift;

  // settings are taken as the run's first sample enters the last integrator,
  // so the tail of a previous run still decimates and scales by its own
  always_ff @(posedge clk) begin
    if (first_pipe[1]) begin
      group_mask <= 9'((10'd1 << decimation) - 10'd1);
      run_shift <= 6'(3 * decimation) + 6'(cic_shift) - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= '0;
      first_group <= 1'b0;
    end else if (first_pipe[1]) begin
      sample_count <= '0;
      first_group <= 1'b1;
    end else begin
      sample_count <= sample_count + 9'd1;
      if (decimate) begin
        first_group <= 1'b0;
      end
    end
  end

  assign decimate = run_pipe[2] && ((sample_count & group_mask) == group_mask);

  // combs at the decimated rate, one per cycle
  logic [4:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], decimate};
    end
  end

  logic comb1_clock;
  logic comb2_clock;
  logic comb3_clock;
  logic scale_clock;
  logic output_clock;

  ddc_clock_gate u_comb1_gate (
    .clk         (clk),
    .enable      (decimate),
    .test_enable (scan_en),
    .gated_clk   (comb1_clock)
  );

  ddc_clock_gate u_comb2_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (scan_en),
    .gated_clk   (comb2_clock)
  );

  ddc_clock_gate u_comb3_gate (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (comb3_clock)
  );

  ddc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (valid_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  ddc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_pipe[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  logic signed [46:0] delay0_i;
  logic signed [46:0] delay0_q;
  logic signed [46:0] delay1_i;
  logic signed [46:0] delay1_q;
  logic signed [46:0] delay2_i;
  logic signed [46:0] delay2_q;
  logic signed [46:0] comb1_i;
  logic signed [46:0] comb1_q;
  logic signed [46:0] comb2_i;
  logic signed [46:0] comb2_q;
  logic signed [46:0] comb3_i;
  logic signed [46:0] comb3_q;
  logic               comb1_first;
  logic               comb2_first;
  logic               comb3_first;
  logic               scaled_first;
  logic               comb1_set;
  logic               comb2_set;
  logic               comb3_set;
  logic               scaled_set;
  logic [5:0]         comb1_shift;
  logic [5:0]         comb2_shift;
  logic [5:0]         comb3_shift;

  // the delays of the first decimated sample read as zero
  always_ff @(posedge comb1_clock) begin
    comb1_i <= integrator3_i - (first_group ? '0 : delay0_i);
    comb1_q <= integrator3_q - (first_group ? '0 : delay0_q);
    delay0_i <= integrator3_i;
    delay0_q <= integrator3_q;
    comb1_first <= first_group;
    comb1_set <= set_pipe[2];
    comb1_shift <= run_shift;
  end

  always_ff @(posedge comb2_clock) begin
    comb2_i <= comb1_i - (comb1_first ? '0 : delay1_i);
    comb2_q <= comb1_q - (comb1_first ? '0 : delay1_q);
    delay1_i <= comb1_i;
    delay1_q <= comb1_q;
    comb2_first <= comb1_first;
    comb2_set <= comb1_set;
    comb2_shift <= comb1_shift;
  end

  always_ff @(posedge comb3_clock) begin
    comb3_i <= comb2_i - (comb2_first ? '0 : delay2_i);
    comb3_q <= comb2_q - (comb2_first ? '0 : delay2_q);
    delay2_i <= comb2_i;
    delay2_q <= comb2_q;
    comb3_first <= comb2_first;
    comb3_set <= comb2_set;
    comb3_shift <= comb2_shift;
  end

  // shift by one less than the total, then round on the last bit
  logic signed [38:0] scaled_i;
  logic signed [38:0] scaled_q;

  always_ff @(posedge scale_clock) begin
    scaled_i <= 39'(comb3_i >>> comb3_shift);
    scaled_q <= 39'(comb3_q >>> comb3_shift);
    scaled_first <= comb3_first;
    scaled_set <= comb3_set;
  end

  always_ff @(posedge output_clock) begin
    cic_i <= round_saturate(scaled_i);
    cic_q <= round_saturate(scaled_q);
    cic_first <= scaled_first;
    cic_set <= scaled_set;
  end

  assign cic_valid = valid_pipe[4];

  function automatic logic [15:0] round_saturate(input logic signed [38:0] value);
    logic signed [38:0] rounded;
    rounded = (value + 39'sd1) >>> 1;
    if (rounded > 39'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -39'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
