source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] queries.tcl]
set build_dir $::env(FLOW_BUILD)

read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}

# the layout with only the wiring that the change adds or reroutes
read_def $::env(METAL_WIRES)
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/6_final_changes.png
