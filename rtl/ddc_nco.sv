module ddc_nco (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 set,
  input  logic [1:0][31:0]     freq,
  input  logic [1:0][31:0]     phase,
  input  logic                 select,
  input  logic                 advance,
  input  logic                 restart,

  output logic [7:0]           index,
  input  logic                 entry_load,
  input  logic [31:0]          entry,

  output logic signed [15:0]   phasor_re,
  output logic signed [15:0]   phasor_im
);

  // phase of the frame's output
  logic [31:0] freq_held;
  logic [31:0] phase_held;
  logic        sum_load;
  logic        phasor_load;
  logic [31:0] count;
  logic [31:0] angle;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_load <= 1'b0;
      phasor_load <= 1'b0;
    end else begin
      sum_load <= advance;
      phasor_load <= entry_load;
    end
  end

  logic select_clock;
  logic count_clock;
  logic angle_clock;
  logic entry_clock;
  logic phasor_clock;

  ddc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  ddc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  ddc_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (angle_clock)
  );

  ddc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  ddc_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (phasor_load),
    .test_enable (scan_en),
    .gated_clk   (phasor_clock)
  );

  always_ff @(posedge select_clock) begin
    freq_held <= freq[set];
    phase_held <= phase[set];
  end

  always_ff @(posedge count_clock) begin
    count <= restart ? '0 : count + freq_held;
  end

  always_ff @(posedge angle_clock) begin
    angle <= count + phase_held;
  end

  assign index = angle[29:22];

  // quadrant mapping of the quarter-wave entry
  logic signed [15:0] entry_cos;
  logic signed [15:0] entry_sin;
  logic [1:0]         quadrant;

  always_ff @(posedge entry_clock) begin
    entry_cos <= entry[15:0];
    entry_sin <= entry[31:16];
    quadrant <= angle[31:30];
  end

  always_ff @(posedge phasor_clock) begin
    case (quadrant)
      2'd0: begin
        phasor_re <= entry_cos;
        phasor_im <= entry_sin;
      end
      2'd1: begin
        phasor_re <= negate(entry_sin);
        phasor_im <= entry_cos;
      end
      2'd2: begin
        phasor_re <= negate(entry_cos);
        phasor_im <= negate(entry_sin);
      end
      default: begin
        phasor_re <= entry_sin;
        phasor_im <= negate(entry_cos);
      end
    endcase
  end

  // -32768 negates to 32767
  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    if (value == -16'sd32768) begin
      return 16'sd32767;
    end
    return -value;
  endfunction

endmodule
