source [file join [file dirname [info script]] setup.tcl]

# release 1.0's build is read, and nothing is written there
set base_dir $build_dir
set build_dir $::env(ECO_BUILD)
file mkdir $build_dir/reports
set edits_file $::env(ECO_EDITS)

load_design $base_dir/6_final.odb
set ::clock_tree_built 1
load_constraints
add_shift_mode
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_parasitics $base_dir/6_final.spef

set block [ord::get_db_block]
set db [ord::get_db]

proc note {text} {
  puts "eco: $text"
}

# worst setup and hold of each clock in each scene
proc report_clock_slacks {label} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [get_property $end endpoint_clock]]
        set slack [get_property $end slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
      }
      foreach clock [lsort [dict keys $worst]] {
        note [format "%s %s %s %s %.1f ps" $label $check $name $clock [dict get $worst $clock]]
      }
    }
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The scan input or chain end that a net reaches through buffers. Repair
# also split some nets with pairs of inverters, so those are followed too.
proc next_in_chain {start index} {
  set found {}
  set nets [list $start 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([$inst getName] eq "scan_out_gate_$index" && $pin eq "A")} {
        if {!$inverted} {
          lappend found $iterm
        }
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet] $inverted
      } elseif {[string match INV* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: chain $index reaches [llength $found] scan inputs from net [$start getName]"
  }
  return [lindex $found 0]
}

# every chain from its scan input port to its scan-out gate
proc trace_chains {} {
  global scan_chain_clocks
  set chains {}
  for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    set chain {}
    set net [port_net "scan_in\[$index\]"]
    while 1 {
      set iterm [next_in_chain $net $index]
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SI"} break
      lappend chain $inst
      set net [output_net $inst QN]
    }
    dict set chains $index $chain
  }
  return $chains
}

proc report_chains {chains format} {
  global scan_chain_clocks
  dict for {index chain} $chains {
    puts [format $format $index [lindex $scan_chain_clocks $index] [llength $chain]]
  }
}

# release 1.0 as it stands
report_clock_slacks before
set chains [trace_chains]
report_chains $chains "scan before: chain %d on %s, %d flops"

set standing {}
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list $inst [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set old_pins {}
set old_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [pin_list $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set old_wires [$net getName] [$wire getLength]
  }
}

remove_fillers
global_route -start_incremental

# edits
proc database_net {reference} {
  global block
  lassign $reference kind name pin
  switch -- $kind {
    new {
      return [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      return [output_net $inst $pin]
    }
    port {
      return [port_net $name]
    }
  }
  error "eco: unknown net reference $reference"
}

# The database keeps the brackets of a flattened register name escaped, as the
# netlist reader gave them to the standing registers; a new name must match.
proc database_name {name} {
  if {[string first "\\\[" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

set new_insts {}
set new_registers {}
set clock_sources {}
set expected_swept {}
set cut_nets {}
set channel [open $edits_file]
set edits [split [string trim [read $channel]] \n]
close $channel
foreach edit $edits {
  set arguments [lrange $edit 1 end]
  switch -- [lindex $edit 0] {
    net {
      odb::dbNet_create $block [lindex $arguments 0]
    }
    register {
      # the scan twin comes in at once, as the scan swap of the flow gives it
      lassign $arguments name master
      regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> kind flavour
      set twin [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$flavour"]
      set inst [odb::dbInst_create $block $twin [database_name $name]]
      lappend new_insts $inst
      lappend new_registers $inst
    }
    clock {
      lassign $arguments name kind source
      dict set clock_sources [database_name $name] $source
    }
    cell {
      lassign $arguments name master
      lappend new_insts [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
    }
    cut {
      lassign $arguments name pin
      set iterm [[$block findInst $name] findITerm $pin]
      lappend cut_nets [$iterm getNet]
      $iterm disconnect
    }
    connect {
      lassign $arguments name pin
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm connect [database_net [lrange $arguments 2 end]]
    }
    expect_swept {
      lappend expected_swept [lindex $arguments 0]
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
}
note "cells created [llength $new_insts], of which [llength $new_registers] scan flops"

# gates of the cut cones that lost every load
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

set swept {}
set pending $cut_nets
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[has_load $net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TAP|fake)} $master] || [$inst isDoNotTouch]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept "[$inst getName] $master"
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  lappend pending {*}$inputs
}
note "gates swept [llength $swept]: [join $swept {, }]"
set swept_names [lmap entry $swept { lindex $entry 0 }]
set unexpected 0
foreach name $swept_names {
  if {$name ni $expected_swept} {
    incr unexpected
  }
}
set kept 0
foreach name $expected_swept {
  if {$name ni $swept_names} {
    incr kept
  }
}
note "gates swept beyond the dry run $unexpected, foreseen in it but kept $kept"

# New cells start at the mean place of the cells that they meet. Nets of
# many pins say little about where a cell belongs, so they count only where
# nothing else places a cell.
proc neighbour_places {inst placed pin_limit} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $pin_limit} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed $cell]} {
        lappend places [dict get $placed $cell]
      }
    }
  }
  return $places
}

set placed {}
dict for {name entry} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set placed $inst [inst_centre $inst]
  }
}
set unplaced $new_insts
foreach pin_limit {16 100000} {
  for {set pass 0} {$pass < 16 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
      set places [neighbour_places $inst $placed $pin_limit]
      if {![llength $places]} {
        lappend waiting $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / double([llength $places]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / double([llength $places]))}]
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed $inst [list $x $y]
    }
    set unplaced $waiting
  }
}
if {[llength $unplaced]} {
  error "eco: no place found for [llength $unplaced] new cells"
}

# Every standing cell is locked while the new ones are legalized, and placed
# again after, so that only new cells move.
proc lock_standing {status} {
  global standing block
  dict for {name entry} $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $entry 3] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_standing LOCKED
detailed_placement
lock_standing PLACED

# clock of each new register: the leaf net of the nearest register that the
# same cell clocks; its scan enable from that register too
proc clock_source_of {net} {
  global leaf_sources
  set name [$net getName]
  if {[dict exists $leaf_sources $name]} {
    return [dict get $leaf_sources $name]
  }
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set source ""
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      set source [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set leaf_sources $name $source
  return $source
}

set leaf_sources {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_registers} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    dict lappend registers [clock_source_of $clock_net] $inst
  }
}

proc distance {first second} {
  lassign [inst_centre $first] x1 y1
  lassign [inst_centre $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set gap [distance $inst $candidate]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

# Each sink that a leaf gains makes it a little later, which takes hold slack
# from the standing paths that it captures. A new flop therefore takes the
# leaf with the fewest new sinks among the registers within this reach
# beyond the nearest one, and the nearest of those.
set leaf_reach [ord::microns_to_dbu 20.0]
set leaf_sinks {}
foreach inst $new_registers {
  set source [dict get $clock_sources [$inst getName]]
  if {![dict exists $registers $source]} {
    error "eco: no register of the tree clocked by $source"
  }
  set ranked [lsort -integer -index 1 [lmap candidate [dict get $registers $source] {
    list $candidate [distance $inst $candidate]
  }]]
  set nearest_gap [lindex $ranked 0 1]
  set neighbour ""
  foreach entry $ranked {
    lassign $entry candidate gap
    if {$gap > $nearest_gap + $leaf_reach} break
    set leaf [[$candidate findITerm CLK] getNet]
    set sinks [expr {[dict exists $leaf_sinks $leaf] ? [dict get $leaf_sinks $leaf] : 0}]
    if {$neighbour eq "" || $sinks < $fewest} {
      set neighbour $candidate
      set fewest $sinks
    }
  }
  dict incr leaf_sinks [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  note "[$inst getName] clocked from leaf [[[$neighbour findITerm CLK] getNet] getName] beside [$neighbour getName]"
}

# Each new flop joins the shortest chain of its own clock, the nearest one of
# those of equal length, after its nearest flop, so that the chains of a clock
# stay balanced. A synchronizer's first stage keeps its second stage behind it.
set chain_of {}
dict for {index chain} $chains {
  foreach inst $chain {
    dict set chain_of $inst $index
  }
}
foreach inst $new_registers {
  set clock [clock_port_of $inst]
  set shortest {}
  dict for {index chain} $chains {
    if {[lindex $scan_chain_clocks $index] ne $clock} continue
    if {$shortest eq "" || [llength $chain] < $shortest} {
      set shortest [llength $chain]
    }
  }
  set candidates {}
  dict for {member index} $chain_of {
    if {[lindex $scan_chain_clocks $index] ne $clock} continue
    if {[llength [dict get $chains $index]] != $shortest} continue
    if {![is_first_stage [$member getName]]} {
      lappend candidates $member
    }
  }
  set before [nearest $inst $candidates]
  set index [dict get $chain_of $before]
  set chain [dict get $chains $index]
  set position [lsearch -exact $chain $before]
  set next_input [next_in_chain [output_net $before QN] $index]
  [$inst findITerm SI] connect [$next_input getNet]
  $next_input disconnect
  $next_input connect [output_net $inst QN]
  dict set chains $index [linsert $chain [expr {$position + 1}] $inst]
  dict set chain_of $inst $index
  note "[$inst getName] stitched into chain $index after [$before getName]"
}
set traced [trace_chains]
if {$traced ne $chains} {
  error "eco: the chains traced after stitching differ from the plan"
}
report_chains $traced "scan: chain %d on %s, %d flops"
global_connect

# nets whose pins changed lose their wires and get new global routes, so
# that repair sees the wires of the new logic
proc changed_nets {} {
  global block old_pins
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [pin_list $net]} {
      lappend changed $net
    }
  }
  return $changed
}

set unwired {}
proc remove_changed_wires {} {
  global unwired
  foreach net [changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      dict set unwired [$net getName] 1
    }
  }
}
remove_changed_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_slacks repair
global_route -start_incremental

# Timing repair touches only what the patch brought in: every standing cell
# is kept as it is, and so is every standing net whose pins are unchanged.
set open_nets [changed_nets]
foreach net [$block getNets] {
  set kept_nets([$net getName]) [$net isDoNotTouch]
  if {$net ni $open_nets} {
    $net setDoNotTouch 1
  }
}
dict for {name entry} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

lock_standing LOCKED
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
lock_standing PLACED
global_connect

foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr {[info exists kept_nets($name)] ? $kept_nets($name) : 0}]
}
dict for {name entry} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch [lindex $entry 4]
  }
}

remove_changed_wires
note "standing nets whose wires were removed [dict size $unwired]"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

# counts against release 1.0
set added {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} continue
  dict set current $name 1
  if {![dict exists $standing $name]} {
    regsub {_ASAP7_75t_\w+$} $master {} kind
    dict incr added $kind
  }
}
set removed 0
set resized 0
set moved 0
dict for {name entry} $standing {
  lassign $entry - master location
  if {[lsearch -exact $fill_cells [$master getName]] >= 0} continue
  if {![dict exists $current $name]} {
    incr removed
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getMaster] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set rewired 0
set new_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $old_pins $name]} {
    incr new_nets
  } elseif {[dict exists $old_wires $name] && ($wire eq "NULL" || [$wire getLength] != [dict get $old_wires $name])} {
    incr rewired
  }
}
note "cells added [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {kind count} [lsort -stride 2 $added] {list $kind $count}] {, }])"
note "cells removed $removed, resized $resized, moved $moved"
note "nets new $new_nets, standing nets whose wires changed $rewired"

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/6_final.v

# final timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_parasitics $build_dir/6_final.spef
foreach corner [dict keys $corners] {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_clock_slacks after
report_stage 6_final
