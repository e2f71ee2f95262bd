source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set view [setting CHECK_VIEW copy]
set view_lef [setting CHECK_LEF $build_dir/kit/fakeregfile_128x64.lef]
set final_def [setting CHECK_DEF $build_dir/6_final.def]
set output_dir [setting CHECK_OUTPUT build/checks]
set allowed [setting CHECK_ALLOWED ""]
set macro_master fakeregfile_128x64

file mkdir $output_dir
set report_file $output_dir/regfile_view_$view.rpt
set ::routing_report $output_dir/regfile_view_$view.drc
file delete -force $::routing_report

set lines {}
proc finish {verdict} {
  global lines report_file
  lappend lines $verdict
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [string match FAIL* $verdict]
}

foreach file [list $view_lef $final_def] {
  if {![file readable $file]} {
    finish "FAIL missing input $file"
  }
}

# the kit's views, with the register file's view under test
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  if {$master eq $macro_master} {
    read_lef $view_lef
  } else {
    read_lef [macro_lef $master]
  }
}
read_def $final_def

hook check_routing
if {![file exists $::routing_report]} {
  finish "FAIL the router wrote no violation report"
}

# markers: kind, layer, box and the nets that meet there
set channel [open $::routing_report]
set text [read $channel]
close $channel
set markers {}
foreach {whole kind sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  lappend markers [list $kind $sources $x0 $y0 $x1 $y1 $layer]
}
if {[llength $markers] != [regexp -all {violation type:} $text]} {
  finish "FAIL [regexp -all {violation type:} $text] violations reported, [llength $markers] read"
}

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set inst
}]
if {![llength $macros]} {
  finish "FAIL no $macro_master in $final_def"
}

# the pin of the register file that a net reaches, if any
proc macro_pin {net_name} {
  global macros
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $macros} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

lappend lines "router check of [file tail $final_def] with the $view view of $macro_master ($view_lef)"
foreach inst $macros {
  set box [$inst getBBox]
  lappend lines [format "%s at (%.3f %.3f) to (%.3f %.3f) um, %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}
lappend lines "markers: [llength $markers]"
set at_macro 0
foreach marker $markers {
  lassign $marker kind sources x0 y0 x1 y1 layer
  set pins {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> net_name]} {
      set pin [macro_pin $net_name]
      if {$pin ne ""} {
        lappend pins "$net_name to $pin"
      }
    }
  }
  if {[llength $pins]} {
    incr at_macro
  }
  lappend lines [format "%-16s %-4s (%s %s) to (%s %s)  %s%s" $kind $layer $x0 $y0 $x1 $y1 \
    [join [lmap source $sources {regsub {^net:} $source ""}] ", "] \
    [expr {[llength $pins] ? "; [join $pins ", "]" : ""}]]
}
lappend lines "markers at pins of $macro_master: $at_macro"

# the kit's view is only measured, the flow's copy is held to a limit
if {$allowed eq ""} {
  finish "regfile view $view: [llength $markers] markers, no limit"
}
if {[llength $markers] > $allowed} {
  finish "FAIL regfile view $view: [llength $markers] markers, at most $allowed allowed"
}
finish "regfile view $view: PASS, [llength $markers] markers, at most $allowed allowed"
