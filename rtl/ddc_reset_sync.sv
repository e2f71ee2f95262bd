module ddc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic clear_n;
  logic stage1;
  logic stage2;
  logic rst_hold;

  // scan mode keeps the asynchronous clear off so the three registers shift
  assign clear_n = rst_n_async | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // a plain register after the synchronizer, so the assertion also reaches
  // every user on a clock edge rather than at the pin's own time
  always_ff @(posedge clk) begin
    rst_hold <= !stage2;
  end

  assign rst = rst_hold & !scan_mode;

endmodule
