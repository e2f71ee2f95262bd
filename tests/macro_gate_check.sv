`timescale 1ns/1ps

module macro_gate_check (
  input logic clk,
  input logic enable,
  input logic read,
  input logic gate_enable,
  input logic test_enable,
  input logic gated_clk,
  input logic macro_clk,
  input logic read_data_unknown
);

  localparam int REPORTED_PASSES = 10;

  int      edges = 0;
  int      enabled_edges = 0;
  int      missed_edges = 0;
  int      closed_edges = 0;
  int      passed_closed_edges = 0;
  int      unknown_enables = 0;
  int      unknown_clocks = 0;
  int      unknown_reads = 0;
  realtime last_unknown_enable = 0;
  realtime first_unknown_read = 0;
  realtime last_unknown_read = 0;
  bit      expect_edge = 1'b0;
  bit      expect_closed = 1'b0;
  bit      expect_read = 1'b0;
  bit      edge_missed = 1'b0;
  realtime edge_time;

  // Inputs are sampled before each edge, and the passed edge is looked for
  // while the clock is high, because without delays the gate output and the
  // registers that drive the enable switch in the same time step.
  clocking rising @(posedge clk);
    input enable, read, gate_enable, test_enable;
  endclocking

  clocking falling @(negedge clk);
    input gated_clk, macro_clk, read_data_unknown;
  endclocking

  always @(rising) begin
    edges++;
    edge_time = $realtime;
    expect_edge = rising.enable === 1'b1;
    expect_closed = rising.enable === 1'b0 && rising.test_enable === 1'b0;
    expect_read = expect_edge && rising.read === 1'b1;
    edge_missed = 1'b0;
    if (expect_edge) begin
      enabled_edges++;
      if (rising.gate_enable !== 1'b1 && rising.test_enable !== 1'b1) begin
        edge_missed = 1'b1;
        $error("macro gate %m: enabled at the edge at %0.3f ns, but the gate is closed (ENA %b, SE %b)",
               edge_time, rising.gate_enable, rising.test_enable);
      end
    end else if ($isunknown(rising.enable)) begin
      unknown_enables++;
      last_unknown_enable = edge_time;
    end
  end

  always @(falling) begin
    if ($isunknown(falling.gated_clk)) begin
      unknown_clocks++;
    end
    if (expect_edge && (falling.gated_clk !== 1'b1 || falling.macro_clk !== 1'b1)) begin
      edge_missed = 1'b1;
      $error("macro gate %m: enabled at the edge at %0.3f ns, but the edge did not pass (GCLK %b, macro clock %b)",
             edge_time, falling.gated_clk, falling.macro_clk);
    end

    // a closed edge counts once it is checked, and an unknown gated clock
    // counts as a passed edge
    if (expect_closed) begin
      closed_edges++;
      if (falling.gated_clk !== 1'b0 || falling.macro_clk !== 1'b0) begin
        passed_closed_edges++;
        if (passed_closed_edges <= REPORTED_PASSES) begin
          $error("macro gate %m: disabled at the edge at %0.3f ns, but the edge passed (GCLK %b, macro clock %b)",
                 edge_time, falling.gated_clk, falling.macro_clk);
        end
        if (passed_closed_edges == REPORTED_PASSES) begin
          $display("macro gate %m: later closed edges that pass are only counted");
        end
      end
    end

    if (expect_read && falling.read_data_unknown) begin
      if (unknown_reads == 0) begin
        first_unknown_read = edge_time;
      end
      unknown_reads++;
      last_unknown_read = edge_time;
    end
    if (edge_missed) begin
      missed_edges++;
    end
    expect_edge = 1'b0;
    expect_closed = 1'b0;
    expect_read = 1'b0;
    edge_missed = 1'b0;
  end

  // one line for each gate, which the script counts
  final begin
    $display("macro gate %m: %0d edges, %0d enabled, %0d missed, %0d closed, %0d passed while closed, enable unknown at %0d (last at %0.3f ns), gated clock unknown at %0d, read data unknown after %0d reads (%0.3f to %0.3f ns)",
             edges, enabled_edges, missed_edges, closed_edges, passed_closed_edges, unknown_enables,
             last_unknown_enable, unknown_clocks, unknown_reads, first_unknown_read, last_unknown_read);
  end

endmodule
