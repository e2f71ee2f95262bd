module ddc_input_capture (
  input  logic         clk,
  input  logic         rst,

  input  logic [159:0] band_data,
  input  logic [3:0]   band_valid,

  input  logic         w_run,
  input  logic         w_first,
  input  logic         w_set,
  input  logic [3:0]   w_band_sel,

  output logic [159:0] cap_data,
  output logic [3:0]   cap_valid,

  output logic [79:0]  sel_data,
  output logic         sel_run,
  output logic         sel_first,
  output logic         sel_set
);

  // stage 1, pin capture
  always_ff @(posedge clk) begin
    cap_data <= band_data;
    cap_valid <= band_valid;
  end

  // stage 2, band select
  logic [1:0]  band [2];
  logic [39:0] selected [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      band[c] = w_band_sel[2*c +: 2];
      selected[c] = cap_data[40*band[c] +: 40];
      if (!cap_valid[band[c]]) begin
        selected[c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    sel_data <= {selected[1], selected[0]};
    sel_set <= w_set;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_run <= 1'b0;
      sel_first <= 1'b0;
    end else begin
      sel_run <= w_run;
      sel_first <= w_first;
    end
  end

endmodule
