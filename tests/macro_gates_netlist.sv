`timescale 1ns/1ps

// The netlist is flat, so each gate and its macro are named by their escaped
// instance names, and a name that is missing stops the elaboration.

bind alkes_ddc macro_gate_check lo_table_0_gate (
  .clk               (\u_lo_table.u_lo_table_0.u_clock_gate.u_icg .CLK),
  .enable            (\u_lo_table.u_lo_table_0.u_macro .ce_in),
  .read              (!\u_lo_table.u_lo_table_0.u_macro .we_in),
  .gate_enable       (\u_lo_table.u_lo_table_0.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_lo_table.u_lo_table_0.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_lo_table.u_lo_table_0.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_lo_table.u_lo_table_0.u_macro .clk),
  .read_data_unknown ($isunknown(\u_lo_table.u_lo_table_0.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check lo_table_1_gate (
  .clk               (\u_lo_table.u_lo_table_1.u_clock_gate.u_icg .CLK),
  .enable            (\u_lo_table.u_lo_table_1.u_macro .ce_in),
  .read              (!\u_lo_table.u_lo_table_1.u_macro .we_in),
  .gate_enable       (\u_lo_table.u_lo_table_1.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_lo_table.u_lo_table_1.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_lo_table.u_lo_table_1.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_lo_table.u_lo_table_1.u_macro .clk),
  .read_data_unknown ($isunknown(\u_lo_table.u_lo_table_1.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check history_0_gate (
  .clk               (\u_band_filter.u_history_0.u_clock_gate.u_icg .CLK),
  .enable            (\u_band_filter.u_history_0.u_macro .ce_in),
  .read              (!\u_band_filter.u_history_0.u_macro .we_in),
  .gate_enable       (\u_band_filter.u_history_0.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_band_filter.u_history_0.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_band_filter.u_history_0.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_band_filter.u_history_0.u_macro .clk),
  .read_data_unknown ($isunknown(\u_band_filter.u_history_0.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check history_1_gate (
  .clk               (\u_band_filter.u_history_1.u_clock_gate.u_icg .CLK),
  .enable            (\u_band_filter.u_history_1.u_macro .ce_in),
  .read              (!\u_band_filter.u_history_1.u_macro .we_in),
  .gate_enable       (\u_band_filter.u_history_1.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_band_filter.u_history_1.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_band_filter.u_history_1.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_band_filter.u_history_1.u_macro .clk),
  .read_data_unknown ($isunknown(\u_band_filter.u_history_1.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check taps_0_gate (
  .clk               (\u_band_filter.u_taps_0.u_clock_gate.u_icg .CLK),
  .enable            (\u_band_filter.u_taps_0.u_macro .ce_in),
  .read              (!\u_band_filter.u_taps_0.u_macro .we_in),
  .gate_enable       (\u_band_filter.u_taps_0.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_band_filter.u_taps_0.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_band_filter.u_taps_0.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_band_filter.u_taps_0.u_macro .clk),
  .read_data_unknown ($isunknown(\u_band_filter.u_taps_0.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check taps_1_gate (
  .clk               (\u_band_filter.u_taps_1.u_clock_gate.u_icg .CLK),
  .enable            (\u_band_filter.u_taps_1.u_macro .ce_in),
  .read              (!\u_band_filter.u_taps_1.u_macro .we_in),
  .gate_enable       (\u_band_filter.u_taps_1.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_band_filter.u_taps_1.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_band_filter.u_taps_1.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_band_filter.u_taps_1.u_macro .clk),
  .read_data_unknown ($isunknown(\u_band_filter.u_taps_1.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check nco_table_gate (
  .clk               (\u_band_filter.u_nco_table.u_clock_gate.u_icg .CLK),
  .enable            (\u_band_filter.u_nco_table.u_macro .ce_in),
  .read              (!\u_band_filter.u_nco_table.u_macro .we_in),
  .gate_enable       (\u_band_filter.u_nco_table.u_clock_gate.u_icg .ENA),
  .test_enable       (\u_band_filter.u_nco_table.u_clock_gate.u_icg .SE),
  .gated_clk         (\u_band_filter.u_nco_table.u_clock_gate.u_icg .GCLK),
  .macro_clk         (\u_band_filter.u_nco_table.u_macro .clk),
  .read_data_unknown ($isunknown(\u_band_filter.u_nco_table.u_macro .rd_out))
);

bind alkes_ddc macro_gate_check out_fifo_ram_write_gate (
  .clk               (\u_out_fifo.u_out_fifo_ram.u_write_gate.u_icg .CLK),
  .enable            (\u_out_fifo.u_out_fifo_ram.u_macro .wen_in),
  .read              (1'b0),
  .gate_enable       (\u_out_fifo.u_out_fifo_ram.u_write_gate.u_icg .ENA),
  .test_enable       (\u_out_fifo.u_out_fifo_ram.u_write_gate.u_icg .SE),
  .gated_clk         (\u_out_fifo.u_out_fifo_ram.u_write_gate.u_icg .GCLK),
  .macro_clk         (\u_out_fifo.u_out_fifo_ram.u_macro .wclk),
  .read_data_unknown (1'b0)
);

bind alkes_ddc macro_gate_check out_fifo_ram_read_gate (
  .clk               (\u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg .CLK),
  .enable            (\u_out_fifo.u_out_fifo_ram.u_macro .ren_in),
  .read              (1'b1),
  .gate_enable       (\u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg .ENA),
  .test_enable       (\u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg .SE),
  .gated_clk         (\u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg .GCLK),
  .macro_clk         (\u_out_fifo.u_out_fifo_ram.u_macro .rclk),
  .read_data_unknown ($isunknown(\u_out_fifo.u_out_fifo_ram.u_macro .rdata_out))
);
