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

# layout picture without the M9 straps, which would cover the rest; the
# picture takes one display option outside the GUI
save_image -width 1000 -display_option {Layers/M9 false} $build_dir/6_final.png
