# registers whose fan-in the patch changes, besides the registers it adds
# STATUS bits 23:16 reach the AXI read data registers through the read mux.
set changed_registers {
  {^u_axil_slave\.s_axil_rdata\[(1[6-9]|2[0-3])\]\$}
}

# start of the names of the cells and nets that the patch brings in
set name_prefix eco11_
