source flow/settings.tcl
source flow/queries.tcl
source scripts/scan_trace.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting FLOW_BUILD build/flow]
set part [setting CHECK_PART ""]
set corner [setting CHECK_CORNER ""]
set schedule_file [setting CHECK_SCHEDULE doc/clocking.rst]
set output_dir [setting CHECK_OUTPUT build/checks]
set final_db [setting CHECK_DB $build_dir/6_final.odb]
set final_spef [setting CHECK_SPEF $build_dir/6_final.spef]

# the specification's limits
set insertion_limits {core_clk 350 ctl_clk 420 acq_clk 350 scan_clk 350}
set skew_limit 80
set offset_limit 150
set intent_tolerance 20
set utilization_start 52
set utilization_tolerance [expr {[info exists start_utilization_tolerance] ? $start_utilization_tolerance : 3}]
set slvt_limit 32
set hold_area_limit 8

# the cell kit's slew limit, held at every macro clock pin
set macro_clock_slew_limit 320

set failures 0
set figures {}
set lines {}

proc report_figure {name value unit limit passed {detail ""}} {
  global failures figures lines
  if {![string is double -strict $value]} {
    set shown "unread"
    set value ""
    set passed 0
  } elseif {$unit eq "pins"} {
    set shown "[format %.0f $value] $unit"
  } else {
    set shown "[format %.1f $value] $unit"
  }
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  set width [expr {max(12 - max([string length $name] - 40, 0), [string length $shown])}]
  set line [string trimright [format "%-40s %*s   %-30s %s   %s" $name $width $shown $limit $verdict $detail]]
  puts $line
  lappend lines $line
  lappend figures [list $name $value $unit $limit $verdict $detail]
}

proc report_problem {text} {
  global failures figures lines
  puts "FAIL $text"
  lappend lines "FAIL $text"
  incr failures
  lappend figures [list $text "" "" "" FAIL ""]
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# the figures as printed, and as JSON for the tables of the documents
proc finish {} {
  global failures figures lines output_dir part corner
  file mkdir $output_dir
  set name [join [concat targets $part $corner] _]
  set summary "targets [string trim "$part $corner"]: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
  set channel [open $output_dir/$name.rpt w]
  puts $channel [join [concat $lines [list $summary]] \n]
  close $channel

  set rows {}
  foreach figure $figures {
    lassign $figure label value unit limit verdict detail
    lappend rows "    {\"figure\": [json_string $label], \"value\": [expr {$value eq "" ? "null" : [format %.2f $value]}],\
\"unit\": [json_string $unit], \"limit\": [json_string $limit], \"result\": [json_string $verdict],\
\"detail\": [json_string $detail]}"
  }
  set channel [open $output_dir/$name.json w]
  puts $channel "{\n  \"part\": [json_string $part],\n  \"corner\": [json_string $corner],"
  puts $channel "  \"failures\": $failures,\n  \"figures\": \[\n[join $rows ,\n]\n  \]\n}"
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

proc read_layouts {} {
  global tech_lef vt_tags lef_dir macro_masters
  read_lef $tech_lef
  foreach {flavour tag} $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }
}

# libraries of one corner only, so that every figure is that corner's
proc read_corner {corner} {
  global corners vt_tags lib_groups lib_dir macro_masters
  define_corners $corner
  set suffix [dict get $corners $corner]
  foreach {flavour tag} $vt_tags {
    foreach {group date} $lib_groups {
      set name asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib
      set file [lindex [glob -nocomplain $lib_dir/$name $lib_dir/$name.gz] 0]
      if {$file eq ""} {
        report_problem "no Liberty file $name"
        finish
      }
      read_liberty -corner $corner $file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# cells that carry logic: taps, fill and decaps aside
proc logic_cells {} {
  global tap_cell fill_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getName] in $fill_cells} continue
    lappend found $inst
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Rows of the skew schedule, a list-table in the clocking document, as dicts
# keyed by the header row.
proc schedule_rows {file heading} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines $heading]
  if {$start < 0} {
    return {}
  }
  set rows {}
  set row {}
  set inside 0
  foreach line [lrange $lines $start+2 end] {
    if {!$inside} {
      if {[string match ".. list-table::*" $line]} {
        set inside 1
      } elseif {[regexp {^\S} $line] && [llength $rows]} {
        break
      }
      continue
    }
    if {[regexp {^   \* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[regexp {^     - (.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    } elseif {[regexp {^       +(\S.*)$} $line -> more] && [llength $row]} {
      lset row end "[lindex $row end] [string trim $more]"
    } elseif {[regexp {^\S} $line]} {
      break
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  set header [lindex $rows 0]
  set result {}
  foreach row [lrange $rows 1 end] {
    set entry {}
    foreach key $header value $row {
      dict set entry $key $value
    }
    lappend result $entry
  }
  return $result
}

# buffer, inverter, clock gate or other, from the cell's Liberty view
set cell_kinds {}
proc cell_kind {inst} {
  global cell_kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $cell_kinds $master]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
      }
    }
    dict set cell_kinds $master $kind
  }
  return [dict get $cell_kinds $master]
}

# the clock port that feeds a clock pin in functional mode, through buffers,
# inverters, clock gates and the functional input of the clock mux
proc functional_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input "NULL"
    foreach pin {CLK A1 A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Clock pins of registers and macros, each as a dict of its name, instance,
# whether it is a macro pin, its clocks, and its early, late and middle
# arrival of the rising edge. The middle lies halfway between the derated
# early and late arrivals, which is the arrival without derates.
proc clock_sinks {} {
  global macro_clock_pins
  # A spare flop stands off the tree while its clock pin is tied. Once an
  # ECO puts it on a clock net it counts as a register, and a spare flop
  # wired to data with its clock still tied can never load.
  set idle_spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![on_tie $clock_net]} continue
    dict set idle_spares [$inst getName] 1
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {![on_tie $data] || ($output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1)} {
      report_problem "spare flop [$inst getName] is wired to data but its clock pin is on the tie net\
[expr {$clock_net eq "NULL" ? "(open)" : [$clock_net getName]}]"
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![[$inst getMaster] isBlock] && [cell_kind $inst] ne "gate" && ![dict exists $idle_spares [$inst getName]]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[get_full_name [sta::db_to_sta_inst $inst]]/[[$iterm getMTerm] getName]"]
      }
    }
  }

  set sinks {}
  foreach pin $pins {
    set inst [get_property $pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set port [get_property [get_property $pin liberty_port] name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sink [dict create \
      name [get_full_name $pin] \
      object $pin \
      instance [get_full_name $inst] \
      pin $port \
      macro [[$db_inst getMaster] isBlock] \
      spare [string match spare_* [$db_inst getName]] \
      clocks [lmap clock [get_property $pin clocks] {get_name $clock}] \
      iterm [$db_inst findITerm $port] \
      early $early late $late]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
      dict set sink middle [expr {($early + $late) / 2.0}]
    } else {
      dict set sink middle ""
    }
    lappend sinks $sink
  }
  return $sinks
}

proc check_clocks_propagated {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      report_problem "clock [get_name $clock] is ideal, so no tree arrival can be read"
    }
  }
}

# sinks without a single clock or without an arrival cannot be judged
proc readable_sinks {sinks} {
  set readable {}
  set unclocked {}
  set unread {}
  foreach sink $sinks {
    if {[llength [dict get $sink clocks]] != 1} {
      lappend unclocked [dict get $sink name]
    } elseif {[dict get $sink middle] eq ""} {
      lappend unread [dict get $sink name]
    } else {
      lappend readable $sink
    }
  }
  if {[llength $unclocked]} {
    report_problem "[llength $unclocked] clock pins have no clock or several, first [lindex $unclocked 0]"
  }
  if {[llength $unread]} {
    report_problem "[llength $unread] clock pins have no arrival, first [lindex $unread 0]"
  }
  return $readable
}

proc report_insertion {name sinks limit} {
  set late [lmap sink $sinks {dict get $sink late}]
  if {![llength $late]} {
    report_problem "no clock pins found for $name"
    return
  }
  set value [tcl::mathfunc::max {*}$late]
  report_figure "insertion $name" $value ps "<= $limit" [expr {$value <= $limit}]
}

proc report_skew {name sinks} {
  global skew_limit
  if {![llength $sinks]} {
    report_problem "schedule group $name has no members in the layout"
    return
  }
  set value [spread [lmap sink $sinks {dict get $sink middle}]]
  report_figure "skew $name" $value ps "<= $skew_limit" [expr {$value <= $skew_limit}]
}

# a spare flop that an ECO put on a clock, against the bounds of its group
proc report_spare {sink group members insertion_limit {offset ""} {intent ""}} {
  global skew_limit offset_limit
  set name "spare flop [dict get $sink instance]"
  set late [dict get $sink late]
  report_figure "$name insertion" $late ps "<= $insertion_limit" [expr {$late <= $insertion_limit}] "group $group"
  set middle [dict get $sink middle]
  set distance [tcl::mathfunc::max {*}[lmap member $members {expr {abs([dict get $member middle] - $middle)}}]]
  report_figure "$name skew" $distance ps "<= $skew_limit" [expr {$distance <= $skew_limit}] "group $group"
  if {$offset ne ""} {
    report_figure "$name offset" $offset ps "intent $intent, |x| <= $offset_limit" [expr {abs($offset) <= $offset_limit}] \
      "group $group"
  }
}

# clock pins below a net, through its buffers and inverters
proc clock_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[cell_kind $inst] ni {buffer inverter}} {
        lappend loads $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

# nets from a clock net up through buffers and inverters, ending at the
# first one that neither drives (the root)
proc clock_path {net} {
  set nets [list $net]
  while {[llength $nets] < 64} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] ni {buffer inverter}} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend nets $net
  }
  return $nets
}

# a macro clock pin by its wrapper, as the skew schedule names it
proc macro_label {sink} {
  set path [split [dict get $sink instance] .]
  if {[lindex $path end] eq "u_macro" && [llength $path] > 1} {
    set path [lrange $path 0 end-1]
  }
  return "[lindex $path end]/[dict get $sink pin]"
}

proc middle_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# A macro gate is on the macro branch when its clock pin is reached from
# the clock's root net (the clock mux output) through at least one buffer,
# and no net between the root and the pin reaches any clock pin other than
# macro pins and their gates.
proc report_macro_clocks {sinks} {
  global macro_clock_slew_limit macro_clock_pins
  set macros [lmap sink $sinks {
    if {![dict get $sink macro]} continue
    set sink
  }]

  # the gate in front of each macro clock pin, and any buffer between them
  set gates {}
  foreach sink $macros {
    set path [clock_path [[dict get $sink iterm] getNet]]
    set driver [driver_of [lindex $path end]]
    if {$driver ne "NULL" && [cell_kind [$driver getInst]] eq "gate"} {
      dict set gates [$driver getInst] $sink
      if {[llength $path] > 1} {
        report_problem "macro clock pin [dict get $sink name] is driven by\
[[[driver_of [lindex $path 0]] getInst] getName], not directly by its gate [[$driver getInst] getName]"
      }
    } elseif {[info exists ::macro_clock_gate_master]} {
      report_problem "macro clock pin [dict get $sink name] has no clock gate in front of it"
    }
  }

  dict for {gate sink} $gates {
    set name "gate [macro_label $sink] on the macro branch"
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      report_problem "clock gate [$gate getName] of [dict get $sink name] has no clock"
      continue
    }
    set path [clock_path [$clock_pin getNet]]
    set root [lindex $path end]
    set root_driver [driver_of $root]
    set path [lrange $path 0 end-1]

    # the lowest net of the path that reaches other clock pins
    set joined ""
    set registers {}
    foreach net [expr {[llength $path] ? $path : [list $root]}] {
      set registers [lmap iterm [clock_loads $net] {
        if {[dict exists $gates [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} continue
        if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set iterm
      }]
      if {[llength $registers]} {
        set joined $net
        break
      }
    }

    set master [[$gate getMaster] getName]
    if {![llength $path]} {
      report_figure $name [llength $registers] pins "= 0" 0 "[$gate getName] ($master) on the root net [$root getName]"
    } elseif {$joined ne ""} {
      set first [lindex $registers 0]
      report_figure $name [llength $registers] pins "= 0" 0 \
        "[$gate getName] ($master), net [$joined getName] on its clock path also clocks\
[[$first getInst] getName]/[[$first getMTerm] getName]"
    } elseif {$root_driver ne "NULL" && [cell_kind [$root_driver getInst]] eq "gate"} {
      report_figure $name 0 pins "= 0" 0 "[$gate getName] ($master), branch starts behind the clock gate\
[[$root_driver getInst] getName]"
    } else {
      set branch [[[driver_of [lindex $path end]] getInst] getName]
      set gate_clock [get_pins "[get_full_name [sta::db_to_sta_inst $gate]]/CLK"]
      set delay [middle_arrival $gate_clock]
      set delay [expr {$delay eq "" ? "unread" : [format "%.1f ps" [expr {[dict get $sink middle] - $delay}]]}]
      report_figure $name 0 pins "= 0" 1 "[$gate getName] ($master) from $branch, delay $delay"
    }
  }

  # The kit's limit holds in the standard cells' slew thresholds (10 to 90%),
  # and the timer gives the slew at a macro pin in those of the macro's view
  # (20 to 80%), so the figure is converted back to the driver's.
  foreach sink $macros {
    set pin [dict get $sink object]
    set driver [driver_of [[dict get $sink iterm] getNet]]
    if {$driver eq "NULL"} {
      report_figure "slew [macro_label $sink]" "" ps "<= $macro_clock_slew_limit" 0 "undriven"
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    set driver_measure [slew_measure [liberty_file [sta::db_to_sta_inst [$driver getInst]]]]
    set pin_measure [slew_measure [liberty_file [get_property $pin instance]]]
    set slew ""
    if {$driver_measure ne "" && $pin_measure ne ""} {
      foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {![string is double -strict $value]} {
          set slew ""
          break
        }
        set value [expr {$value * [dict get $driver_measure $edge] / [dict get $pin_measure $edge]}]
        if {$slew eq "" || $value > $slew} {
          set slew $value
        }
      }
    }
    report_figure "slew [macro_label $sink]" $slew ps "<= $macro_clock_slew_limit" \
      [expr {$slew ne "" && $slew <= $macro_clock_slew_limit}] "driven by $driver_master"
  }
}

proc liberty_file {instance} {
  set cell [get_property $instance liberty_cell]
  if {$cell eq ""} {
    return ""
  }
  get_property [get_property $cell library] filename
}

# Span of the slew thresholds of each edge over the derate, from the header
# of a Liberty file
set slew_measures {}
proc slew_measure {file} {
  global slew_measures
  if {$file eq ""} {
    return ""
  }
  if {![dict exists $slew_measures $file]} {
    set channel [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    set found {}
    while {[gets $channel line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
      if {[regexp {slew_(lower|upper)_threshold_pct_(rise|fall)\s*:\s*([0-9.]+)} $line -> bound edge value]} {
        dict set found $bound$edge $value
      } elseif {[regexp {slew_derate_from_library\s*:\s*([0-9.]+)} $line -> value]} {
        dict set found derate $value
      }
    }
    close $channel
    set measure {}
    if {[dict size $found] == 5} {
      foreach edge {rise fall} {
        dict set measure $edge [expr {([dict get $found upper$edge] - [dict get $found lower$edge]) / [dict get $found derate]}]
      }
    } else {
      report_problem "no slew thresholds read from $file"
    }
    dict set slew_measures $file $measure
  }
  return [dict get $slew_measures $file]
}

# starting utilization: cells, taps and macros over the core, on the floorplan
if {$part eq "floorplan"} {
  set database $build_dir/2_floorplan.odb
  require_file $database
  read_layouts
  read_db $database
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
  }
  report_figure "starting utilization" [expr {100.0 * $area / $core_area}] % \
    "$utilization_start +/- $utilization_tolerance" \
    [expr {abs(100.0 * $area / $core_area - $utilization_start) <= $utilization_tolerance}]
  finish
}

# threshold mix and hold buffers of the final layout
if {$part eq "layout"} {
  require_file $final_db
  read_layouts
  read_db $final_db
  set cells [logic_cells]
  if {![llength $cells]} {
    report_problem "no standard cells in $final_db"
    finish
  }

  set slvt 0
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
  set share [expr {100.0 * $slvt / [llength $cells]}]
  report_figure "SLVT share of standard cells" $share % "<= $slvt_limit" [expr {$share <= $slvt_limit}] \
    "$slvt of [llength $cells] cells"

  # Hold repair names every buffer and delay cell that it inserts hold<N>, so
  # such a name on a buffer or delay cell (BUF*, HB*) marks a hold buffer.
  set hold_count 0
  set hold_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + [area_um2 $master]}]
    }
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  report_figure "hold-buffer area" $share % "< $hold_area_limit" [expr {$share < $hold_area_limit}] \
    "$hold_count cells, [format %.1f $hold_area] of [format %.1f $cell_area] um2"
  finish
}

# clock tree figures of one mode at one corner
if {$part ni {func shift} || $corner ni [dict keys $corners]} {
  report_problem "CHECK_PART must be floorplan, layout, func or shift, and CHECK_CORNER one of [dict keys $corners]"
  finish
}
require_file $final_db
require_file $final_spef
require_file [dict get $mode_sdc $part]
read_layouts
read_corner $corner
if {[file extension $final_db] eq ".def"} {
  read_def $final_db
} else {
  read_db $final_db
}
read_spef -corner $corner $final_spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $part]
check_clocks_propagated
set sinks [readable_sinks [clock_sinks]]

if {$part eq "shift"} {
  # each tree of the shift mode is the scan_clk branch through one clock mux,
  # named here by the functional clock that the mux passes in func
  set branches {}
  foreach sink $sinks {
    if {[dict get $sink clocks] ne "scan_clk"} {
      report_problem "[dict get $sink name] is clocked by [dict get $sink clocks] in shift"
      continue
    }
    set branch [functional_clock [dict get $sink iterm]]
    if {$branch eq ""} {
      report_problem "no clock mux found behind [dict get $sink name]"
      continue
    }
    dict lappend branches $branch $sink
  }
  foreach branch {core_clk ctl_clk acq_clk} {
    if {![dict exists $branches $branch]} {
      report_problem "no scan_clk branch reaches the $branch registers"
      continue
    }
    set members [dict get $branches $branch]
    report_insertion "scan_clk, $branch branch" $members [dict get $insertion_limits scan_clk]
    set registers [lmap sink $members {
      if {[dict get $sink macro]} continue
      set sink
    }]
    report_skew "scan_clk, $branch registers" $registers
    foreach sink $registers {
      if {[dict get $sink spare]} {
        report_spare $sink "scan_clk, $branch registers" $registers [dict get $insertion_limits scan_clk]
      }
    }
  }
  report_macro_clocks $sinks
  finish
}

# func: insertion of each clock, then the skew schedule
foreach clock {core_clk ctl_clk acq_clk} {
  set members [lmap sink $sinks {
    if {[dict get $sink clocks] ne $clock} continue
    set sink
  }]
  report_insertion $clock $members [dict get $insertion_limits $clock]
}

if {![file readable $schedule_file]} {
  report_problem "no skew schedule: $schedule_file is missing"
  finish
}
set schedule_heading [expr {[info exists skew_schedule_section] ? $skew_schedule_section : "Skew schedule"}]
set rows [schedule_rows $schedule_file $schedule_heading]
if {![llength $rows]} {
  report_problem "no skew schedule table under $schedule_heading in $schedule_file"
  finish
}

# Offsets count from the mean arrival of a clock's registers; ctl_clk has its
# edges aligned with core_clk, so its offsets count from the core registers.
set offset_reference {core_clk core_clk ctl_clk core_clk acq_clk acq_clk}
set register_means {}
foreach clock [dict keys $offset_reference] {
  set middles [lmap sink $sinks {
    if {[dict get $sink macro] || [dict get $sink clocks] ne $clock} continue
    dict get $sink middle
  }]
  if {[llength $middles]} {
    dict set register_means $clock [mean $middles]
  }
}

set scheduled {}
set spare_sinks {}
foreach row $rows {
  foreach key {Group Clock Members {Intended offset (ps)}} {
    if {![dict exists $row $key]} {
      report_problem "skew schedule row without the column $key: $row"
      finish
    }
  }
  set group [dict get $row Group]
  set clock [dict get $row Clock]
  set members_text [dict get $row Members]
  if {$clock eq "scan_clk"} continue
  if {![dict exists $offset_reference $clock]} {
    report_problem "skew schedule group $group names the unknown clock $clock"
    continue
  }
  if {![regexp {^\s*([-+]?[0-9]+(\.[0-9]+)?)} [dict get $row {Intended offset (ps)}] -> intent]} {
    report_problem "skew schedule group $group has no readable intended offset"
    continue
  }

  # a group that names instances holds their macro clock pins, any other
  # holds the registers of its clock
  set instances [regexp -all -inline {``([A-Za-z0-9_]+)``} $members_text]
  set instances [lmap {whole name} $instances {set name}]
  if {[llength $instances]} {
    if {[string match "*write clock*" $members_text]} {
      set pins {wclk}
    } elseif {[string match "*read clock*" $members_text]} {
      set pins {rclk}
    } else {
      set pins $macro_clock_pins
    }
    set members {}
    foreach sink $sinks {
      if {![dict get $sink macro] || [dict get $sink pin] ni $pins} continue
      foreach name $instances {
        if {$name in [split [dict get $sink instance] .]} {
          lappend members $sink
          dict set scheduled [dict get $sink name] $group
        }
      }
    }
  } else {
    set members [lmap sink $sinks {
      if {[dict get $sink macro] || [dict get $sink clocks] ne $clock} continue
      set sink
    }]
    foreach sink $members {
      dict set scheduled [dict get $sink name] $group
    }
  }

  report_skew $group $members
  if {![llength $members]} continue
  foreach sink $members {
    if {[dict get $sink clocks] ne $clock} {
      report_problem "[dict get $sink name] of group $group is on [dict get $sink clocks], not $clock"
    }
  }

  foreach sink $members {
    if {[dict get $sink spare]} {
      lappend spare_sinks [list $sink $group $members $clock $intent]
    }
  }

  # the reference groups read 0 by definition
  set reference [dict get $offset_reference $clock]
  if {![dict exists $register_means $reference]} {
    report_problem "no registers on $reference to measure group $group from"
    continue
  }
  if {[llength $instances] == 0 && $reference eq $clock} continue
  set offset [expr {[mean [lmap sink $members {dict get $sink middle}]] - [dict get $register_means $reference]}]
  set name [expr {$clock eq "ctl_clk" && ![llength $instances] ? "core-to-ctl offset" : "offset $group"}]
  set within [expr {abs($offset) <= $offset_limit}]
  if {$corner eq "slow"} {
    report_figure $name $offset ps "$intent +/- $intent_tolerance, |x| <= $offset_limit" \
      [expr {$within && abs($offset - $intent) <= $intent_tolerance}]
  } else {
    report_figure $name $offset ps "|x| <= $offset_limit" $within
  }
}

foreach entry $spare_sinks {
  lassign $entry sink group members clock intent
  if {![dict exists $register_means [dict get $offset_reference $clock]]} continue
  set offset [expr {[dict get $sink middle] - [dict get $register_means [dict get $offset_reference $clock]]}]
  report_spare $sink $group $members [dict get $insertion_limits $clock] $offset $intent
}

report_macro_clocks $sinks

# every clock pin belongs to some group of the schedule
set unscheduled [lmap sink $sinks {
  if {[dict exists $scheduled [dict get $sink name]]} continue
  dict get $sink name
}]
if {[llength $unscheduled]} {
  report_problem "[llength $unscheduled] clock pins are in no schedule group, first [lindex $unscheduled 0]"
}
finish
