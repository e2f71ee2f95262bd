source flow/settings.tcl
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries
# the standard cells come first, because the first library sets the time unit
foreach flavour $vt_flavours {
  foreach {group date} $lib_groups {
    set name asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib
    read_liberty [lindex [glob $lib_dir/$name $lib_dir/$name.gz] 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_lef -tech $tech_lef
set_dont_use $dont_use_cells
# SLVT cells must stay under 32% of all cells, so their leakage is priced up
set_layout_estimate -figures {leak_price 0.3}

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a parameter override is only for the record run at the other MAC_UNITS value
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $design {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints [dict get $mode_sdc func]

synthesize -stages $out/stages
report_results
report_cell_usage -flat
write_netlist -flat $out/1_synth.v
write_register_record -flat $out/1_synth.registers.tsv
