source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/5_route.odb
set ::clock_tree_built 1
load_constraints
add_reset_settling_aim
add_shift_mode

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/6_final.v

# final timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_parasitics $build_dir/6_final.spef
if {[info exists constraints_after_wires] && $constraints_after_wires} {
  read_sdc -mode func [dict get $::mode_sdc func]
  add_reset_settling_aim
  set_mode shift
  read_sdc -mode shift [dict get $::mode_sdc shift]
  set_mode func
}
foreach corner [dict keys $corners] {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_stage 6_final
