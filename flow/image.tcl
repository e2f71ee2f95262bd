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
read_def $build_dir/6_final.def

# supply grid, with the signal and clock nets hidden
save_image -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $build_dir/6_final_grid.png

# macros, pins and placement: the session drops the signal wires and the
# filler cells, and hides the supply nets, so that the cell density shows
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
# the options of the first picture stay set, so the nets are shown again
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal true} -display_option {Nets/Clock true} $build_dir/6_final.png
