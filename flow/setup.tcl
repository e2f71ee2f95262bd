set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source constraints/scan_chains.tcl
source $flow_dir/queries.tcl

set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports

if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# the layout tool's own settings for a stage, where the tools folder has them
proc hook {name} {
  if {[info commands hook_$name] ne ""} {
    hook_$name
  }
}

proc load_libraries {} {
  global tech_lef lef_dir lib_dir vt_tags lib_groups corners macro_masters

  read_lef $tech_lef
  foreach {flavour tag} $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }

  define_corners {*}[dict keys $corners]
  dict for {corner suffix} $corners {
    foreach {flavour tag} $vt_tags {
      foreach {group date} $lib_groups {
        set name asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib
        set file [lindex [glob -nocomplain $lib_dir/$name $lib_dir/$name.gz] 0]
        read_liberty -corner $corner $file
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc load_design {input} {
  global design
  load_libraries
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_verilog $input
    link_design $design
  }
}

# wire estimates and the functional constraints
# scan_en stays free in the layout, so that the scan paths get their hold
# buffers and the enable its buffer tree
proc load_constraints {} {
  global platform_dir cts_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  set ::scan_en_free 1
  read_sdc constraints/func.sdc
}

proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  set channel [open $file w]
  puts $channel "stage $stage"
  close $channel
  foreach {kind delay} {setup max hold min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -group_path_count 10 -format end -fields {slew cap}
    }
    set channel [open $file a]
    puts $channel "\n$kind endpoints\n$text"
    close $channel
  }
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set channel [open $file a]
  puts $channel $text
  close $channel
  puts "stage $stage: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
