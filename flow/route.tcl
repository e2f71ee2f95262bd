source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/4_cts.odb
set ::clock_tree_built 1
load_constraints
add_reset_settling_aim
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hook route
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Read again with the wires loaded, they
# choose it as the sign-off does.
if {[info exists constraints_after_wires] && $constraints_after_wires} {
  read_sdc -mode func [dict get $::mode_sdc func]
  add_reset_settling_aim
  set_mode shift
  read_sdc -mode shift [dict get $::mode_sdc shift]
  set_mode func
}
report_stage 5_global_route

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# the hold buffers of the last round can leave a slow edge at their inputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# timing repair may have removed a port's buffer
buffer_bare_ports
detailed_placement
global_connect
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage 5_repaired

# detailed route
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt
if {[info exists kit_stripe_keepouts] && $kit_stripe_keepouts} {
  # The keep-outs come in only for a second pass, because the register
  # file's pins end 24 nm from them and the first pass cannot reach those
  # pins within the rules. The second pass moves only the wires that break
  # a rule against them.
  source $flow_dir/kit_keepouts.tcl
  set keepouts [add_kit_stripe_keepouts]
  detailed_route -output_drc $build_dir/reports/5_route_drc.rpt
  remove_kit_stripe_keepouts $keepouts
}
save_stage 5_route
