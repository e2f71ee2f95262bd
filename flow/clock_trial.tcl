source [file join [file dirname [info script]] setup.tcl]

set database $build_dir/4_cts.odb
if {[info exists ::env(CLOCK_TRIAL_DB)]} {
  set database $::env(CLOCK_TRIAL_DB)
}
set report_file $build_dir/reports/clock_trial.rpt
if {[info exists ::env(CLOCK_TRIAL_REPORT)]} {
  set report_file $::env(CLOCK_TRIAL_REPORT)
}

# limits
set slew_limit 320
set intent_tolerance 20

if {![info exists macro_clock_gate_master]} {
  error "clock trial: the settings name no macro clock gate (macro_clock_gate_master)"
}
if {![file readable $database]} {
  error "clock trial: no layout $database"
}

load_design $database
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "clock trial: $text"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# rising clock edge at a pin, midway between early and late
proc clock_arrival {name corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 [get_pins $name]
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    problem "unreadable arrival at $name ($corner): [string trim $text]"
    return ""
  }
  expr {($early + $late) / 2.0}
}

# late slew, the larger of both edges
proc pin_slew {name corner} {
  with_output_to_variable text {
    report_slews -scenes $corner -digits 3 [get_pins $name]
  }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    problem "unreadable slew at $name ($corner): [string trim $text]"
    return ""
  }
  expr {max($rise, $fall)}
}

proc scheduled_offset {iterm} {
  global macro_clock_schedule
  foreach {pattern pin offset} $macro_clock_schedule {
    if {[string match $pattern [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return $offset
    }
  }
  return ""
}

# The worst enable path of a gate from its clock-gating setup check: the
# launch (a register's clock-to-output, or a port's input delay), the path's
# own delay, the gate's clock, uncertainty, setup and slack. Every figure must
# be read from the report, or the gate gets no result.
proc enable_check {gate corner} {
  set name [$gate getName]
  with_output_to_variable text {
    report_checks -to [get_pins $name/ENA] -path_delay max -scenes $corner \
      -format full_clock_expanded -digits 3
  }
  set result {}
  if {![regexp {Startpoint: (\S+)\s+\(([^)\n]*) clocked by [^)\s]+\)} $text -> start launch_kind]
      || ![regexp {Endpoint: (\S+)\s+\(rising clock gating-check end-point clocked by [^)\s]+\)} $text -> end]
      || $end ne $name} {
    problem "unreadable enable check of $name ($corner): no clock-gating check at ENA"
    return ""
  }
  dict set result start $start
  dict set result launch [expr {[string match "*input port*" $launch_kind] ? "port" : "register"}]

  set section launch
  set start_pins {}
  foreach line [split $text \n] {
    if {$section eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set result arrival $time
      set section capture
      continue
    }
    if {$section eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+data required time} $line]} {
      set section end
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set result slack $slack
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $line -> delay time what]} continue
    if {$section eq "launch"} {
      if {[regexp {^[\^v] (\S+)/(\S+) \(} $what -> inst pin] && $inst eq $start} {
        lappend start_pins $delay $time
      } elseif {[regexp {input external delay$} $what]} {
        dict set result launch_delay $delay
        dict set result launched $time
      }
    } elseif {$section eq "capture"} {
      if {[regexp {^clock \S+ \(rise edge\)} $what] && ![dict exists $result edge]} {
        dict set result edge $delay
      } elseif {[regexp {^[\^v] (\S+)/CLK \(} $what -> inst] && $inst eq $name} {
        dict set result gate_clock $time
      } elseif {$what eq "clock uncertainty"} {
        dict set result uncertainty [expr {-$delay}]
      } elseif {$what eq "clock reconvergence pessimism"} {
        dict set result crpr $delay
      } elseif {$what eq "library setup time"} {
        dict set result setup [expr {-$delay}]
      }
    }
  }

  # a register's clock pin, then its output
  if {[dict get $result launch] eq "register"} {
    if {[llength $start_pins] != 4} {
      problem "unreadable enable check of $name ($corner): no clock and output pin of $start"
      return ""
    }
    dict set result launch_delay [lindex $start_pins 2]
    dict set result launched [lindex $start_pins 3]
  }
  foreach key {arrival slack launch_delay launched edge gate_clock uncertainty crpr setup} {
    if {![dict exists $result $key]} {
      problem "unreadable enable check of $name ($corner): no $key in the report"
      return ""
    }
  }
  dict set result own_delay [expr {[dict get $result arrival] - [dict get $result launched]}]
  return $result
}

# macro clock pins and their gates
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ni $macro_clock_pins} continue
    set iterm [$inst findITerm [$mterm getName]]
    if {[$iterm getNet] eq "NULL"} {
      problem "macro clock pin [pin_name $iterm] is not connected"
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      problem "macro clock pin [pin_name $iterm] has no driver"
      continue
    }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] ne $macro_clock_gate_master || [[$driver getMTerm] getName] ne "GCLK"} {
      problem "macro clock pin [pin_name $iterm] is driven by [pin_name $driver] ([[$gate getMaster] getName]), not by a $macro_clock_gate_master"
      continue
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL"} {
      problem "clock gate [$gate getName] of [pin_name $iterm] has no clock"
      continue
    }
    lappend pins $iterm $gate
  }
}

# every group of the schedule must find its pins
foreach {pattern pin offset} $macro_clock_schedule {
  set found 0
  foreach {iterm gate} $pins {
    if {[string match $pattern [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      incr found
    }
  }
  if {!$found} {
    problem "no gated macro clock pin $pin on $pattern"
  }
}

# figures of each pin
set rows {}
set register_means {}
foreach {iterm gate} $pins {
  set name [pin_name $iterm]
  set gate_name [$gate getName]
  set clock [net_clock_port [$iterm getNet]]
  set intent [scheduled_offset $iterm]
  if {$intent eq ""} {
    problem "$name has no offset in the skew schedule"
    continue
  }
  if {![dict exists $register_means $clock]} {
    dict set register_means $clock [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
  }

  set row [dict create pin $name gate $gate_name clock $clock intent $intent]
  lassign [$iterm getAvgXY] found x y
  lassign [inst_centre $gate] gate_x gate_y
  dict set row distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
  foreach corner {slow fast} {
    dict set row slew_$corner [pin_slew $name $corner]
    set at_pin [clock_arrival $name $corner]
    set at_gate [clock_arrival $gate_name/CLK $corner]
    dict set row delay_$corner [expr {$at_pin ne "" && $at_gate ne "" ? $at_pin - $at_gate : ""}]
    dict set row arrival_$corner $at_pin
    dict set row check_$corner [enable_check $gate $corner]
  }
  foreach corner {slow fast} {
    set at_pin [dict get $row arrival_$corner]
    dict set row offset_$corner [expr {$at_pin ne "" ? $at_pin - [dict get $register_means $clock $corner] : ""}]
  }
  lappend rows $row
}

# limits
foreach row $rows {
  set name [dict get $row pin]
  foreach corner {slow fast} {
    set slew [dict get $row slew_$corner]
    if {$slew ne "" && $slew > $slew_limit} {
      problem [format "%s: slew %.1f ps at %s, over %d ps" $name $slew $corner $slew_limit]
    }
    set check [dict get $row check_$corner]
    if {$check ne "" && [dict get $check slack] < 0} {
      problem [format "%s: enable check of %s misses by %.1f ps at %s" $name [dict get $row gate] [dict get $check slack] $corner]
    }
  }
  set offset [dict get $row offset_slow]
  if {$offset ne "" && abs($offset - [dict get $row intent]) > $intent_tolerance} {
    problem [format "%s: offset %+.1f ps at SS, more than %d ps from the intended %+d ps" \
      $name $offset $intent_tolerance [dict get $row intent]]
  }
}

# report
proc figure {value {form %.1f}} {
  if {$value eq ""} {
    return unread
  }
  format $form $value
}

set channel [open $report_file w]
puts $channel "clock trial of $database"
puts $channel "func mode, wires estimated from the placement, times in ps"
puts $channel "slew limit $slew_limit ps at SS and FF, offset within $intent_tolerance ps of intent at SS"
puts $channel ""
puts $channel "macro clock pins behind their gates"
puts $channel "(gate: CLK to GCLK; offs: from the mean clock arrival of the registers; en.: slack of the"
puts $channel "gate's clock-gating setup check at ENA; gap: gate to macro pin)"
puts $channel [format "%-38s %-8s %8s %8s %8s %8s %8s %7s %8s %8s %8s %6s" \
  pin clock "slew SS" "slew FF" "gate SS" "gate FF" "offs SS" intent "offs FF" "en. SS" "en. FF" "gap um"]
foreach row $rows {
  set slacks {}
  foreach corner {slow fast} {
    set check [dict get $row check_$corner]
    lappend slacks [expr {$check eq "" ? "unread" : [figure [dict get $check slack]]}]
  }
  puts $channel [format "%-38s %-8s %8s %8s %8s %8s %8s %7s %8s %8s %8s %6s" \
    [dict get $row pin] [dict get $row clock] \
    [figure [dict get $row slew_slow]] [figure [dict get $row slew_fast]] \
    [figure [dict get $row delay_slow]] [figure [dict get $row delay_fast]] \
    [figure [dict get $row offset_slow] %+.1f] [format %+d [dict get $row intent]] [figure [dict get $row offset_fast] %+.1f] \
    {*}$slacks [figure [dict get $row distance]]]
}

# The budget of a gate's enable: the period less the setup uncertainty, the
# gate's clock lead over the registers (its scheduled offset and its delay),
# its enable setup and the launch. The enable path's own delay must fit in it;
# the slack also counts the launching register's own clock arrival.
puts $channel ""
puts $channel "enable budgets at SS"
puts $channel "(lead: scheduled offset and gate delay; launch: clock to output of the launching register,"
puts $channel "or a port's input delay; budget: period less uncertainty, lead, setup and launch; path: the"
puts $channel "enable path's own delay; margin: budget less path)"
puts $channel [format "%-48s %7s %6s %6s %6s %7s %7s %7s %7s %7s  %s" \
  gate period uncert lead setup launch budget path margin slack "launched by"]
foreach row $rows {
  set check [dict get $row check_slow]
  if {$check eq "" || [dict get $row delay_slow] eq ""} {
    puts $channel [format "%-48s unread" [dict get $row gate]]
    continue
  }
  set period [get_property [get_clocks [dict get $row clock]] period]
  set lead [expr {-[dict get $row intent] + [dict get $row delay_slow]}]
  set budget [expr {$period - [dict get $check uncertainty] - $lead - [dict get $check setup] - [dict get $check launch_delay]}]
  set launched_by [dict get $check start]
  if {[dict get $check launch] eq "port"} {
    set launched_by "$launched_by (port, input delay)"
  }
  puts $channel [format "%-48s %7.1f %6.1f %6.1f %6.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" \
    [dict get $row gate] $period [dict get $check uncertainty] $lead [dict get $check setup] \
    [dict get $check launch_delay] $budget [dict get $check own_delay] \
    [expr {$budget - [dict get $check own_delay]}] [dict get $check slack] $launched_by]
}

puts $channel ""
if {[llength $problems]} {
  foreach text $problems {
    puts $channel "FAIL $text"
  }
} else {
  puts $channel "PASS [expr {[llength $pins] / 2}] gated macro clock pins"
}
close $channel
puts "clock trial: report in $report_file"

if {[llength $problems]} {
  puts "clock trial: [llength $problems] problems"
  exit 1
}
