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

# Liberty files of one corner, standard cells first
proc corner_libraries {corner} {
  global corners vt_tags lib_groups lib_dir macro_masters
  set suffix [dict get $corners $corner]
  set files {}
  foreach {flavour tag} $vt_tags {
    foreach {group date} $lib_groups {
      set name asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib
      lappend files [lindex [glob -nocomplain $lib_dir/$name $lib_dir/$name.gz] 0]
    }
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc load_libraries {} {
  global tech_lef lef_dir vt_tags corners macro_masters

  read_lef $tech_lef
  foreach {flavour tag} $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }

  define_corners {*}[dict keys $corners]
  foreach corner [dict keys $corners] {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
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
# scan_en stays free in the layout, so that the enable gets its buffer tree
proc load_constraints {} {
  global platform_dir cts_wire_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  set ::scan_en_free 1
  read_sdc -mode func [dict get $::mode_sdc func]
}

# The flow's aim for the reset settling, in the functional mode: a maximum
# delay from each reset synchronizer's rst_hold of its period less the level's
# floor and guard. Its slack is then the settling less both, so setup repair
# shortens the reset's paths that would settle in less, and hold repair, which
# breaks no setup check, puts no delay on them beyond that. It tightens the
# sign-off's constraints for the layout steps alone, which call it after every
# read of the functional constraints; the sign-off and the checks never read it.
proc add_reset_settling_aim {} {
  global reset_settling_floor reset_settling_guard
  set holds [get_cells -quiet {u_*_rst_sync.rst_hold*}]
  if {![llength $holds]} {
    error "flow: no reset synchronizer register rst_hold found"
  }
  foreach hold $holds {
    set clocks [get_property [get_pins [get_full_name $hold]/CLK] clocks]
    if {[llength $clocks] != 1} {
      error "flow: [get_full_name $hold] has [llength $clocks] clocks"
    }
    set limit [expr {[get_property $clocks period] - $reset_settling_floor - $reset_settling_guard}]
    set_max_delay $limit -from $hold
    puts [format "flow: reset settling aim %.1f ps from %s" $limit [get_full_name $hold]]
  }
}

# The shift mode joins the functional one at every corner, so that hold repair
# also sees the scan paths on scan_clk through the clock muxes. Its port
# budgets count from the tree, so it comes in once the tree stands.
proc add_shift_mode {} {
  global corners
  set_mode shift
  foreach corner [dict keys $corners] {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  read_sdc -mode shift [dict get $::mode_sdc shift]
  set_mode func
}

# extracted parasitics for every scene of both modes
proc read_parasitics {file} {
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $file
  }
}

# A buffer at every port that still meets other cells; tied outputs never
# switch, and the clock ports get the tree's root buffers instead. The new
# buffers are kept from timing repair.
proc buffer_bare_ports {} {
  global port_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_ports [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {![llength $cells] || [lsearch -glob $cells TIE*] >= 0} continue
    if {[llength [lsearch -all -glob -not $cells BUF*]] == 0} continue
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_$name -net_name port_${name}_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    set_dont_touch $buffer
    puts "port buffer: $name"
  }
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
