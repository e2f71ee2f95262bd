source [file join [file dirname [info script]] setup.tcl]

# One ECO round on the final database: the edits of FLOW_ECO, then timing
# repair, legalization and an incremental route of what changed. Cells that
# stand already are locked, so that only new and resized cells move.
set edits $::env(FLOW_ECO)
set name [file rootname [file tail $edits]]

load_design $build_dir/6_final.odb
set ::clock_tree_built 1
load_constraints
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics $build_dir/6_final.spef

set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
remove_fillers
global_route -start_incremental

# edits
source $edits

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# nets whose pins changed or moved lose their wires and are routed again
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_${name}_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco_$name
write_def $build_dir/eco_$name.def
