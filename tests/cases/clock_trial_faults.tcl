source flow/setup.tcl

load_design $::env(CLOCK_FAULT_INPUT)
set block [ord::get_db_block]
set fault $::env(CLOCK_FAULT)

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock_trial_faults: no instance $name"
  }
  return $inst
}

switch $fault {
  gate {
    # the NCO table clocked straight from its gate's clock net, the gate removed
    set gate [find_inst u_band_filter.u_nco_table.u_clock_gate.u_icg]
    set pin [[find_inst u_band_filter.u_nco_table.u_macro] findITerm clk]
    set clock [[$gate findITerm CLK] getNet]
    [$pin getNet] setDoNotTouch 0
    $gate setDoNotTouch 0
    $pin disconnect
    odb::dbInst_destroy $gate
    $pin connect $clock
  }
  pin {
    # the second LO table's clock pin left open
    set pin [[find_inst u_lo_table.u_lo_table_1.u_macro] findITerm clk]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
  }
  enable {
    # the FIFO read gate without an enable, so that its check has no path
    set gate [find_inst u_out_fifo.u_out_fifo_ram.u_read_gate.u_icg]
    $gate setDoNotTouch 0
    [$gate findITerm ENA] disconnect
  }
  default {
    error "clock_trial_faults: CLOCK_FAULT must be gate, pin or enable, not $fault"
  }
}
write_db $::env(CLOCK_FAULT_OUTPUT)
puts "clock_trial_faults: $fault fault written to $::env(CLOCK_FAULT_OUTPUT)"
