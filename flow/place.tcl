source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_design $build_dir/2_floorplan.odb
load_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
hook place
global_placement -timing_driven -density $place_density

# the pin-side keep-outs only steer global placement; hold buffers use the room later
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# scan chains, stitched by where the registers landed
stitch_scan_chains
global_connect
estimate_parasitics -placement

# electrical repair, which also builds the scan_en tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage 3_place
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v
