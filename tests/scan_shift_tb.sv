`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 256;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  alkes_ddc dut (
    .core_clk       (1'b0),
    .ctl_clk        (1'b0),
    .acq_clk        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ctl_rst_n      (1'b1),
    .acq_rst_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .band_data      ('0),
    .band_valid     ('0),
    .band_enable    (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0)
  );

  // 100 MHz shift clock
  always #5ns scan_clk = ~scan_clk;

  int                lengths [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       state [CHAINS];

  // xorshift per chain, so that every chain carries its own sequence
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // The cycle count after which the sequence sent into a chain shows at its
  // output over the whole tail, or 0 if it never does.
  function automatic int measured_delay(int chain, int cycles);
    for (int delay = 1; delay < cycles - TAIL / 2; delay++) begin
      logic polarity;
      bit   found;
      polarity = seen[cycles - TAIL / 2][chain] ^ sent[cycles - TAIL / 2 - delay][chain];
      found = !$isunknown(polarity);
      for (int cycle = cycles - TAIL / 2; found && cycle < cycles; cycle++) begin
        found = seen[cycle][chain] === (sent[cycle - delay][chain] ^ polarity);
      end
      if (found) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "no length given for scan chain %0d", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    cycles = longest + TAIL;
    sent = new[cycles];
    seen = new[cycles];

    // scan_out is sampled before each rising edge, then scan_in is set up
    // for that edge, so a chain of N flops returns bit k before edge k + N
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = next_bit(chain);
      end
      scan_in = sent[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length;
      int   mismatches;
      int   delay;
      logic polarity;

      length = lengths[chain];
      polarity = seen[length][chain] ^ sent[0][chain];
      mismatches = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ polarity)) begin
          mismatches++;
        end
      end
      if ($isunknown(polarity) || mismatches > 0) begin
        delay = measured_delay(chain, cycles);
        if (delay > 0) begin
          $error("scan chain %0d: the pattern returns after %0d cycles, expected %0d", chain, delay, length);
        end else begin
          $error("scan chain %0d: scan_out does not return the pattern sent into scan_in (%0d of %0d samples wrong or unknown)",
                 chain, $isunknown(polarity) ? cycles - length : mismatches, cycles - length);
        end
        failed++;
      end else begin
        $display("scan chain %0d: %0d flops, %s", chain, length, polarity ? "inverting" : "not inverting");
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
