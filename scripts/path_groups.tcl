# Each group: name, mode, start points, end points. Points are lists of kind
# and patterns: cells (registers and macros, by instance name), ports, pins
# and clocks. An empty list leaves that side open. Cell patterns are matched
# as globs on the flat names, so a literal bracket is written \\[ there.
set path_groups {
  {band input to capture} func
    {ports {band_data[*] band_valid[*]}}
    {cells {u_input_capture.cap_*}}
  {capture through band select to the multipliers} func
    {cells {u_input_capture.cap_* u_input_capture.sel_data* u_core_control.w_band_sel* u_mixer.sample*}}
    {cells {u_input_capture.sel_data* u_mixer.sample* u_mixer.cosine_* u_mixer.sine_*}}
  {LO table read to operand} func
    {cells {u_lo_table.u_lo_table_0.u_macro u_lo_table.u_lo_table_1.u_macro}}
    {cells {u_lo_table.lo_operand* u_lo_table.lo_previous*}}
  {integrator loops} func
    {cells {u_cic_*.integrator*}}
    {cells {u_cic_*.integrator*}}
  {MAC accumulator loops} func
    {cells {*.u_mac.acc_re\\[* *.u_mac.acc_im\\[*}}
    {cells {*.u_mac.acc_re\\[* *.u_mac.acc_im\\[*}}
  {MAC operand to product} func
    {cells {*.u_mac.operand_*}}
    {cells {*.u_mac.product_*}}
  {NCO table read} func
    {cells {u_band_filter.u_nco_table.u_macro}}
    {cells {*.u_nco.entry_*}}
  {tap table reads} func
    {cells {u_band_filter.u_taps_0.u_macro u_band_filter.u_taps_1.u_macro}}
    {cells {u_band_filter.g_operand*.taps_held*}}
  {history reads} func
    {cells {u_band_filter.u_history_0.u_macro u_band_filter.u_history_1.u_macro}}
    {cells {u_band_filter.g_operand*.sample_held*}}
  {table writes} func
    {}
    {pins {u_band_filter.u_history_*.u_macro/w* u_band_filter.u_taps_*.u_macro/w*}}
  {ctl to core} func
    {cells {u_axil_slave.* u_regfile.* u_table_loader.*}}
    {clocks core_clk}
  {core to ctl} func
    {clocks core_clk}
    {cells {u_axil_slave.* u_regfile.* u_table_loader.*}}
  {FIFO read to stream registers} func
    {cells {u_out_fifo.u_out_fifo_ram.u_macro}}
    {cells {u_out_fifo.m_axis_tdata* u_out_fifo.m_axis_tvalid*}}
  {band enables to pins} func
    {cells {u_core_control.band_enable*}}
    {ports {band_enable[*]}}
  {scan shift} shift
    {}
    {pins {*/SI} ports {scan_out[*]}}
}

# Groups of the three-unit derivative. The check puts them after the MAC
# groups where the design has a third unit, since a two-unit design has
# nothing for them to match.
set three_unit_groups {
  {third unit channel and half select} func
    {cells {u_band_filter.g_operand*.sample_held* u_band_filter.g_operand*.taps_held*}}
    {cells {u_band_filter.g_unit\\[2\\].u_mac.operand_*}}
  {holding-register adds} func
    {cells {u_band_filter.g_unit*.u_mac.acc_re\\[* u_band_filter.g_unit*.u_mac.acc_im\\[* u_band_filter.g_shared_sum.part_*}}
    {cells {u_band_filter.g_hold*.held_*}}
}
