source [file join [file dirname [info script]] setup.tcl]

# one corner in the session, so that each view has its own corner's delays
set corner $::env(FLOW_CORNER)
set corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set views $build_dir/views
file mkdir $views

load_design $build_dir/6_final.odb
set ::clock_tree_built 1
# the port drivers stay out of the views, since write_timing_model would
# count the slow corner's driver into every arc
set ::sdc_for_views 1
source $platform_dir/setRC.tcl
read_sdc constraints/func.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/$design.v
  write_sdc $views/${design}_func.sdc
}
