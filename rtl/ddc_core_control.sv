module ddc_core_control (
  input  logic            clk,
  input  logic            rst,

  input  logic            enable,
  input  logic            retune_pending,
  input  logic            active_set,
  input  logic [3:0]      decimation,
  input  logic [6:0]      tap_count,
  input  logic [3:0]      cic_shift,
  input  logic [15:0]     scale,
  input  logic [1:0][3:0] band_sel,
  input  logic [1:0][3:0] lane_rotate,

  input  logic [3:0]      cap_valid,

  output logic            w_run,
  output logic            w_first,
  output logic [5:0]      w_index,
  output logic            w_set,
  output logic [3:0]      w_band_sel,
  output logic [3:0]      w_rotate,

  output logic [3:0]      run_decimation,
  output logic [6:0]      run_tap_count,
  output logic [3:0]      run_cic_shift,
  output logic [15:0]     run_scale,

  output logic [3:0]      band_enable,
  output logic            core_in_reset,
  output logic            swap_report
);

  // run start
  // enable comes from a ctl register on a timed synchronous path, and three
  // stages put word 0 on the fourth core edge after the write and on the
  // sixth after a core reset
  logic [2:0] enable_delay;
  logic       run_next;
  logic       start;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[1:0], enable};
    end
  end

  assign run_next = enable_delay[2];
  assign start = run_next && !w_run;

  // settings held for the whole run
  logic [9:0] period_last;
  logic [9:0] decide_phase;
  logic [9:0] report_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_decimation <= 4'd3;
      run_tap_count <= 7'd127;
      run_cic_shift <= 4'd4;
      run_scale <= 16'h4000;
      period_last <= 10'd63;
    end else if (start) begin
      run_decimation <= decimation;
      run_tap_count <= tap_count;
      run_cic_shift <= cic_shift;
      run_scale <= scale;
      period_last <= (decimation <= 4'd5) ? 10'd63 : 10'((32'd2 << decimation) - 1);
    end
  end

  assign decide_phase = period_last - 10'd15;
  assign report_phase = period_last - 10'd2;

  // word counter, aligned with the capture register
  logic [9:0] phase;
  logic       boundary_next;
  logic [1:0] swap_stage;
  logic       next_set;

  assign boundary_next = phase == period_last;

  always_comb begin
    next_set = w_set;
    if (start) begin
      next_set = active_set;
    end else if (boundary_next && (swap_stage == 2'd1)) begin
      next_set = !w_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_run <= 1'b0;
      w_first <= 1'b0;
      w_set <= 1'b0;
      phase <= '0;
    end else begin
      w_run <= run_next;
      w_first <= start;
      w_set <= next_set;
      if (start || boundary_next) begin
        phase <= '0;
      end else if (w_run) begin
        phase <= phase + 10'd1;
      end
    end
  end

  assign w_index = phase[5:0];

  always_ff @(posedge clk) begin
    w_band_sel <= band_sel[next_set];
    w_rotate <= lane_rotate[next_set];
  end

  // retune decision
  // the request is sampled on the edge that captures word B - 16 and judged
  // a cycle later with that word's band_valid
  logic       pending_sampled;
  logic [3:0] shadow_bands;
  logic       shadow_valid;
  logic       take;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_sampled <= 1'b0;
    end else begin
      pending_sampled <= retune_pending;
    end
  end

  assign shadow_bands = band_sel[!w_set];
  assign shadow_valid = cap_valid[shadow_bands[1:0]] && cap_valid[shadow_bands[3:2]];
  assign take = w_run && (phase == decide_phase) && pending_sampled && shadow_valid && (swap_stage == 2'd0);

  // swap stages: taken, after the boundary, after one more period
  always_ff @(posedge clk) begin
    if (rst || !run_next) begin
      swap_stage <= 2'd0;
    end else if (take) begin
      swap_stage <= 2'd1;
    end else if (boundary_next && (swap_stage != 2'd0)) begin
      swap_stage <= swap_stage + 2'd1;
    end
  end

  // the report is high for two core cycles, so a single ctl edge sees it, at
  // E0 + B + 2P or one core edge earlier
  always_ff @(posedge clk) begin
    if (rst || !run_next) begin
      swap_report <= 1'b0;
    end else begin
      swap_report <= (swap_stage == 2'd3) && ((phase == report_phase) || (phase == report_phase + 10'd1));
    end
  end

  // band enables
  logic [3:0] active_mask;
  logic [3:0] shadow_mask;

  always_comb begin
    active_mask = '0;
    shadow_mask = '0;
    active_mask[band_sel[active_set][1:0]] = 1'b1;
    active_mask[band_sel[active_set][3:2]] = 1'b1;
    shadow_mask[band_sel[!active_set][1:0]] = 1'b1;
    shadow_mask[band_sel[!active_set][3:2]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      band_enable <= '0;
    end else begin
      band_enable <= active_mask | (retune_pending ? shadow_mask : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

endmodule
