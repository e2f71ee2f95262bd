`timescale 1ns/1ps

// A signal below the top of both copies, compared once a core cycle on the
// values sampled before the edge. A narrower signal is extended with zeros.
module lockstep_signal #(
  parameter string NAME = ""
) (
  input logic          clk,
  input logic [4095:0] original,
  input logic [4095:0] changed
);

  longint cycles = 0;
  longint differences = 0;
  realtime first_difference = -1.0;

  always @(posedge clk) begin
    cycles++;
    if ($sampled(original) !== $sampled(changed)) begin
      differences++;
      if (first_difference < 0.0)
        first_difference = $realtime;
    end
  end

  final
    $display("LOCKSTEP signal %s: %0d of %0d core cycles differ, first at %.3f ns",
             NAME, differences, cycles, first_difference);

endmodule
