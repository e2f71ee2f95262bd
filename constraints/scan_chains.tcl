# clock of each scan chain, by its scan_in and scan_out bit
# 13, 2 and 1 chains follow the 6,938, 668 and 117 scan flops of the three
# domains, so that no chain is much longer than the others
set scan_chain_clocks {
  core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
  core_clk core_clk core_clk core_clk core_clk ctl_clk ctl_clk acq_clk
}
