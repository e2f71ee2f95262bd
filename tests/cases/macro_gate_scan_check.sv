`timescale 1ns/1ps

module macro_gate_scan_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gate_enable,
  input logic test_enable,
  input logic gated_clk,
  input logic macro_clk
);

  localparam int REPORTED_EDGES = 10;

  int      scan_edges = 0;
  int      disabled_scan_edges = 0;
  int      unknown_scan_edges = 0;
  int      blocked_scan_edges = 0;
  int      closed_edges_after = 0;
  int      passed_edges_after = 0;
  bit      scan_seen = 1'b0;
  bit      expect_pass = 1'b0;
  bit      expect_closed = 1'b0;
  logic    sampled_gate_enable;
  logic    sampled_test_enable;
  realtime edge_time;

  // scan_en is the block's port, so a gate whose own SE pin does not follow
  // it still has its edges checked
  clocking rising @(posedge clk);
    input enable, scan_en, gate_enable, test_enable;
  endclocking

  clocking falling @(negedge clk);
    input gated_clk, macro_clk;
  endclocking

  always @(rising) begin
    edge_time = $realtime;
    expect_pass = rising.scan_en === 1'b1;
    expect_closed = scan_seen && rising.scan_en === 1'b0 && rising.enable === 1'b0;
    sampled_gate_enable = rising.gate_enable;
    sampled_test_enable = rising.test_enable;
    if (expect_pass) begin
      scan_seen = 1'b1;
      scan_edges++;
      if (rising.enable === 1'b0) begin
        disabled_scan_edges++;
      end else if (rising.enable !== 1'b1) begin
        unknown_scan_edges++;
      end
    end
  end

  always @(falling) begin
    if (expect_pass && (falling.gated_clk !== 1'b1 || falling.macro_clk !== 1'b1)) begin
      blocked_scan_edges++;
      if (blocked_scan_edges <= REPORTED_EDGES) begin
        $error("macro gate %m: scan_en high at the edge at %0.3f ns, but the edge did not pass (SE %b, ENA %b, GCLK %b, macro clock %b)",
               edge_time, sampled_test_enable, sampled_gate_enable, falling.gated_clk, falling.macro_clk);
      end
    end

    // an unknown gated clock counts as a passed edge
    if (expect_closed) begin
      closed_edges_after++;
      if (falling.gated_clk !== 1'b0 || falling.macro_clk !== 1'b0) begin
        passed_edges_after++;
        if (passed_edges_after <= REPORTED_EDGES) begin
          $error("macro gate %m: closed again after scan_en, but the edge at %0.3f ns passed (SE %b, ENA %b, GCLK %b, macro clock %b)",
                 edge_time, sampled_test_enable, sampled_gate_enable, falling.gated_clk, falling.macro_clk);
        end
      end
    end
    expect_pass = 1'b0;
    expect_closed = 1'b0;
  end

  // one line for each gate, which the script counts
  final begin
    $display("macro gate scan %m: %0d edges with scan_en high, %0d with the macro disabled, %0d with its enable unknown, %0d blocked, %0d closed edges after, %0d passed",
             scan_edges, disabled_scan_edges, unknown_scan_edges, blocked_scan_edges, closed_edges_after, passed_edges_after);
  end

endmodule
