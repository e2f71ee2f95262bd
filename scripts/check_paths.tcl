source flow/settings.tcl
source flow/queries.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting FLOW_BUILD build/flow]
set corner [setting CHECK_CORNER ""]
set output_dir [setting CHECK_OUTPUT build/checks]
set final_db [setting CHECK_DB $build_dir/6_final.odb]
set final_spef [setting CHECK_SPEF $build_dir/6_final.spef]
set parasitics [setting CHECK_PARASITICS spef]
set groups_file [setting CHECK_GROUPS scripts/path_groups.tcl]
# the level's floor of the reset settling, from the flow's settings
set settling_floor [setting CHECK_SETTLING_FLOOR [expr {[info exists reset_settling_floor] ? $reset_settling_floor : ""}]]

set failures 0
set lines {}
set details {}

proc note {line} {
  global lines
  puts $line
  lappend lines $line
}

proc report_problem {text} {
  global failures
  note "FAIL $text"
  incr failures
}

proc finish {} {
  global failures lines details output_dir corner
  file mkdir $output_dir
  set summary "paths $corner: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
  set channel [open $output_dir/paths_$corner.rpt w]
  puts $channel [join [concat $lines [list $summary ""] $details] \n]
  close $channel
  puts $summary
  exit [expr {$failures ? 1 : 0}]
}

proc require_file {file} {
  if {![file readable $file]} {
    report_problem "missing input $file"
    finish
  }
}

if {$corner ni [dict keys $corners]} {
  report_problem "CHECK_CORNER must be one of [dict keys $corners]"
  set corner unknown
  finish
}
if {$parasitics ni {spef placement}} {
  report_problem "CHECK_PARASITICS must be spef or placement"
  finish
}
set inputs [list $final_db $groups_file {*}[dict values $mode_sdc]]
if {$parasitics eq "spef"} {
  lappend inputs $final_spef
}
foreach file $inputs {
  require_file $file
}
source $groups_file

# setup at the slow corner, hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

# libraries of this corner only
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
define_corners $corner
set suffix [dict get $corners $corner]
set libraries {}
foreach {flavour tag} $vt_tags {
  foreach {group date} $lib_groups {
    set name asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib
    set file [lindex [glob -nocomplain $lib_dir/$name $lib_dir/$name.gz] 0]
    if {$file eq ""} {
      report_problem "no Liberty file $name"
      finish
    }
    lappend libraries $file
  }
}
foreach master $macro_masters {
  lappend libraries $lib_dir/$master.lib
}
foreach file $libraries {
  read_liberty -corner $corner $file
}

# The port loads of the constraints count only once the parasitics are read
# again after them; the first read gives the tree arrivals from which the
# port budgets take their reference.
read_db $final_db
if {$parasitics eq "spef"} {
  read_spef -corner $corner $final_spef
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdc func]
  read_spef -corner $corner $final_spef
} else {
  # a placed database has no clock tree and no extraction
  source $platform_dir/setRC.tcl
  read_sdc [dict get $mode_sdc func]
  estimate_parasitics -placement
}

# registers and macros by their flat names
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] $inst
}

# groups of a third MAC unit, after the MAC groups, unless the groups file
# lists them already
if {[dict size [dict filter $registers key {u_band_filter.g_unit\[2\].*}]]} {
  if {![info exists three_unit_groups]} {
    report_problem "the design has a third MAC unit, and $groups_file sets no three_unit_groups"
    finish
  }
  set listed [lmap {group mode from to} $path_groups {set group}]
  set after [lsearch -exact $listed "MAC operand to product"]
  set position [expr {$after < 0 ? [llength $path_groups] : 4 * ($after + 1)}]
  foreach {group mode from to} $three_unit_groups {
    if {$group ni $listed} {
      set path_groups [linsert $path_groups $position $group $mode $from $to]
      incr position 4
    }
  }
}

# The objects that a point list names; every pattern must match something.
# Cells at the end of a path stand for their data inputs, so that the scan
# input of a register, which the scan shift group covers, is left out.
proc path_points {group points {side from}} {
  global registers
  set found {}
  set complete 1
  foreach {kind patterns} $points {
    foreach pattern $patterns {
      switch -- $kind {
        cells {
          set matched [dict values [dict filter $registers key $pattern]]
        }
        ports {
          set matched [get_ports -quiet $pattern]
        }
        pins {
          set matched [get_pins -quiet $pattern]
        }
        clocks {
          set matched [get_clocks -quiet $pattern]
        }
        default {
          report_problem "group $group: unknown kind of point $kind"
          set complete 0
          continue
        }
      }
      if {![llength $matched]} {
        report_problem "group $group: $kind $pattern matches nothing"
        set complete 0
      }
      if {$kind eq "cells" && $side eq "to"} {
        set matched [data_inputs $matched]
      }
      lappend found {*}$matched
    }
  }
  return [list $complete $found]
}

proc data_inputs {insts} {
  global macro_clock_pins
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_name $pin] ni [concat CLK SI SE $macro_clock_pins]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# the worst path end of this corner's check between two point lists
proc worst_path {from to {path_delay ""}} {
  global delay
  if {$path_delay eq ""} {
    set path_delay $delay
  }
  set options [list -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  if {[catch {find_timing_paths {*}$options} ends] || ![llength $ends]} {
    return ""
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc path_start {end} {
  get_full_name [get_property $end startpoint]
}

proc path_end {end} {
  get_full_name [get_property $end endpoint]
}

proc path_line {label end} {
  format "%-48s %-58s %-58s %9.1f" $label [path_start $end] [path_end $end] [get_property $end slack]
}

# the whole path, for the part of the report below the table
proc keep_path {label end {path_delay ""}} {
  global details delay
  if {$path_delay eq ""} {
    set path_delay $delay
  }
  with_output_to_variable text {
    report_checks -path_delay $path_delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  lappend details "$label" $text
}

proc report_group {group from_points to_points} {
  lassign [path_points $group $from_points] from_complete from
  lassign [path_points $group $to_points to] to_complete to
  if {!$from_complete || !$to_complete} {
    return
  }
  if {![llength $from] && ![llength $to]} {
    report_problem "group $group names no start and no end points"
    return
  }
  set end [worst_path $from $to]
  if {$end eq ""} {
    report_problem "group $group: no timed path between its points"
    return
  }
  note [path_line $group $end]
  keep_path $group $end
}

proc report_worst {mode} {
  global check
  set end [worst_path {} {}]
  if {$end eq ""} {
    report_problem "no timed path in $mode"
    return
  }
  note [path_line "worst $check, $mode" $end]
  keep_path "worst $check, $mode" $end
}

foreach {group mode from to} $path_groups {
  if {$mode ni {func shift}} {
    report_problem "group $group names the unknown mode $mode"
  }
}

note "worst $check path of each group at [dict get $corners $corner], slack in ps[expr {$parasitics eq "placement" ? ", wires estimated from the placement, clocks ideal" : ""}]"
note [format "%-48s %-58s %-58s %9s" group start end slack]

foreach {group mode from to} $path_groups {
  if {$mode eq "func"} {
    report_group $group $from $to
  }
}
report_worst func

# Assertion of a reset reaches rst_hold at the pin's own time, so rst_hold can
# go metastable; the time left for it to settle is the setup slack of its
# worst path. The stage1 to stage2 slack is what a register directly behind
# another one gets. Each synchronizer's settling, as reported to 0.1 ps, must
# reach the level's floor.
if {$corner eq "slow"} {
  set holds [dict keys [dict filter $registers key *rst_hold*]]
  if {![llength $holds]} {
    report_problem "no reset synchronizer register rst_hold found"
  }
  if {![string is double -strict $settling_floor]} {
    report_problem "no floor of the reset settling (reset_settling_floor in the flow's settings, or CHECK_SETTLING_FLOOR)"
    set settling_floor ""
  }
  note ""
  note "reset assertion settling at SS, ps, floor [expr {$settling_floor eq "" ? "unknown" : [format %.1f $settling_floor]}]"
  note [format "%-18s %-8s %8s %-58s %8s %9s %17s" synchronizer clock period "worst end from rst_hold" path settling "stage1 to stage2"]
  foreach name [lsort $holds] {
    regsub {\.rst_hold.*$} $name "" synchronizer
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] != 1} {
      report_problem "$name has [llength $clocks] clocks"
      continue
    }
    set period [get_property $clocks period]
    set end [worst_path [list [dict get $registers $name]] {} max]
    if {$end eq ""} {
      report_problem "no timed path from $name"
      continue
    }
    set settling [get_property $end slack]
    set stages [list [dict filter $registers key $synchronizer.stage1*] [dict filter $registers key $synchronizer.stage2*]]
    set direct ""
    if {[llength [lindex $stages 0]] == 2 && [llength [lindex $stages 1]] == 2} {
      set direct [worst_path [lindex $stages 0 1] [lindex $stages 1 1] max]
    }
    if {$direct eq ""} {
      report_problem "no stage1 to stage2 path in $synchronizer"
      continue
    }
    note [format "%-18s %-8s %8.1f %-58s %8.1f %9.1f %17.1f" $synchronizer [get_name $clocks] $period \
      [path_end $end] [expr {$period - $settling}] $settling [get_property $direct slack]]
    keep_path "reset settling, $synchronizer" $end max
    if {$settling_floor ne "" && round($settling * 10) < round($settling_floor * 10)} {
      report_problem [format "reset settling of %s is %.1f ps, under the floor of %.1f ps" $synchronizer $settling $settling_floor]
    }
  }
}

# Creating the shift mode drops the functional constraints, so the shift
# groups come last.
set shift_groups [lmap {group mode from to} $path_groups {
  if {$mode ne "shift"} continue
  list $group $from $to
}]
set_mode shift
define_scene shift_$corner -mode shift -liberty $libraries
if {$parasitics eq "spef"} {
  read_spef -corner shift_$corner $final_spef
  read_sdc -mode shift [dict get $mode_sdc shift]
  read_spef -corner shift_$corner $final_spef
} else {
  read_sdc -mode shift [dict get $mode_sdc shift]
  estimate_parasitics -placement
}
note ""
foreach entry $shift_groups {
  report_group {*}$entry
}
report_worst shift
finish
