`timescale 1ns/1ps

// gate checks in the macro wrappers of the RTL
bind ddc_sram_64x256 macro_gate_check u_gate_check (
  .clk               (clk),
  .enable            (ce),
  .read              (!we),
  .gate_enable       (u_clock_gate.u_icg.ENA),
  .test_enable       (u_clock_gate.u_icg.SE),
  .gated_clk         (u_clock_gate.u_icg.GCLK),
  .macro_clk         (u_macro.clk),
  .read_data_unknown ($isunknown(rdata))
);

bind ddc_sram_128x64 macro_gate_check u_gate_check (
  .clk               (clk),
  .enable            (ce),
  .read              (!we),
  .gate_enable       (u_clock_gate.u_icg.ENA),
  .test_enable       (u_clock_gate.u_icg.SE),
  .gated_clk         (u_clock_gate.u_icg.GCLK),
  .macro_clk         (u_macro.clk),
  .read_data_unknown ($isunknown(rdata))
);

bind ddc_sram_256x32 macro_gate_check u_gate_check (
  .clk               (clk),
  .enable            (ce),
  .read              (!we),
  .gate_enable       (u_clock_gate.u_icg.ENA),
  .test_enable       (u_clock_gate.u_icg.SE),
  .gated_clk         (u_clock_gate.u_icg.GCLK),
  .macro_clk         (u_macro.clk),
  .read_data_unknown ($isunknown(rdata))
);

bind ddc_regfile_128x64 macro_gate_check u_write_gate_check (
  .clk               (write_clk),
  .enable            (write_en),
  .read              (1'b0),
  .gate_enable       (u_write_gate.u_icg.ENA),
  .test_enable       (u_write_gate.u_icg.SE),
  .gated_clk         (u_write_gate.u_icg.GCLK),
  .macro_clk         (u_macro.wclk),
  .read_data_unknown (1'b0)
);

bind ddc_regfile_128x64 macro_gate_check u_read_gate_check (
  .clk               (read_clk),
  .enable            (read_en),
  .read              (1'b1),
  .gate_enable       (u_read_gate.u_icg.ENA),
  .test_enable       (u_read_gate.u_icg.SE),
  .gated_clk         (u_read_gate.u_icg.GCLK),
  .macro_clk         (u_macro.rclk),
  .read_data_unknown ($isunknown(read_data))
);
