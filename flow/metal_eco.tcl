source [file join [file dirname [info script]] setup.tcl]

# The grade's build is read, and nothing is written there. Every cell keeps
# its place, so only connections and wires change.
set base_dir $build_dir
set build_dir $::env(METAL_BUILD)
file mkdir $build_dir/reports
source $::env(METAL_EDITS)

load_design $base_dir/6_final.odb
set ::clock_tree_built 1
load_constraints
add_shift_mode
read_parasitics $base_dir/6_final.spef

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc note {text} {
  puts "metal: $text"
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

# g3 as it stands
report_clock_slacks before

# the nets of the edit list by what the change does to them
set edited_insts {}
set new_nets {}
set losing {}
set gaining {}
foreach {inst_name pin net_name} $metal_edits {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  dict set edited_insts $inst_name 1
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "metal: $inst_name/$pin is on $net_name already"
    }
    dict set losing [$old getName] 1
  }
  if {[$block findNet $net_name] eq "NULL"} {
    dict set new_nets $net_name 1
  } else {
    dict set gaining $net_name 1
  }
}
set tapped {}
foreach name [dict keys $gaining] {
  if {![dict exists $losing $name]} {
    dict set tapped $name 1
  }
}
dict for {name -} $edited_insts {
  if {![string match spare_* $name]} {
    note "standing cell with a changed pin: $name"
  }
}
note "nets: [dict size $new_nets] new, [dict size $tapped] tapped, [dict size $losing] losing a pin"
note "tapped nets: [lsort [dict keys $tapped]]"
note "nets rerouted whole: [lsort [dict keys $losing]]"

# Every other net is held as special wiring, with its own wire set aside,
# so that the router neither moves nor reroutes it. A tapped net's wiring is
# held by a branch net of its own, which takes the net's new pins and ends
# on that wiring, so that only the branch is routed.
set held {}
proc hold_net {net owner} {
  global held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal: [$net getName] has no wire"
  }
  set swire [odb::dbSWire_create $owner ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $swire]
}

set branches {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $losing $name] || [$net getWire] eq "NULL"} continue
  if {[dict exists $tapped $name]} {
    set branch [odb::dbNet_create $block metal_branch_[dict size $branches]]
    dict set branches $name $branch
    hold_net $net $branch
  } else {
    hold_net $net $net
  }
}
note "held nets [dict size $held]"

# the piece of a held net's wiring on M2 to M5 nearest to a pin, where its
# branch ends
proc tap_box {net_name iterm} {
  global held
  lassign [dict get $held $net_name] net wire swire
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach shape [$swire getWires] {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {M2 M3 M4 M5}} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$length < 4 * $width} continue
    set x [expr {max($x0, min($px, $x1))}]
    set y [expr {max($y0, min($py, $y1))}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      if {$x1 - $x0 > $y1 - $y0} {
        set left [expr {max($x0, min($x - 2 * $width, $x1 - 4 * $width))}]
        set best [list $distance $layer $left $y0 [expr {$left + 4 * $width}] $y1]
      } else {
        set bottom [expr {max($y0, min($y - 2 * $width, $y1 - 4 * $width))}]
        set best [list $distance $layer $x0 $bottom $x1 [expr {$bottom + 4 * $width}]]
      }
    }
  }
  if {$best eq ""} {
    error "metal: $net_name has no wire on M2 to M5"
  }
  return $best
}

# New branches stay on M2 to M5, so that M6 and above and their vias keep
# the grade's masks.
set_routing_layers -signal M2-M5 -clock M2-M5
global_route -start_incremental

set branch_pins {}
foreach {inst_name pin net_name} $metal_edits {
  set inst [$block findInst $inst_name]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {[dict exists $branches $net_name]} {
    set branch [dict get $branches $net_name]
    if {[llength [$branch getBTerms]] == 0} {
      set term [odb::dbBTerm_create $branch [$branch getName]]
      $term setIoType INPUT
      set pin_shape [odb::dbBPin_create $term]
      lassign [tap_box $net_name $iterm] distance layer x0 y0 x1 y1
      odb::dbBox_create $pin_shape [$tech findLayer $layer] $x0 $y0 $x1 $y1
      $pin_shape setPlacementStatus FIRM
      note [format "branch of %s ends on %s at (%.3f %.3f), %.2f um from %s/%s" $net_name $layer \
        [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$distance / 1000.0}] $inst_name $pin]
    }
    $iterm connect $branch
    dict lappend branch_pins $net_name $iterm
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
  }
}

# nets that lost a pin are routed again whole
dict for {name -} $losing {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/metal_route_drc.rpt

# The router ends a branch on its pin's access point, which can leave a short
# piece of wire that lies on the tapped net's own wires of the same layer.
# Such a piece adds no connection, and the router's check marks it as an
# overlap once the branch is joined, so it is dropped from the branch.
proc covered {low high intervals} {
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$start > $low} {
      return 0
    }
    set low [expr {max($low, $end)}]
    if {$low >= $high} {
      return 1
    }
  }
  return [expr {$low >= $high}]
}

proc inside_held {layer box swire} {
  lassign $box x0 y0 x1 y1
  set across {}
  set along {}
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
    if {[$shape yMin] <= $y0 && [$shape yMax] >= $y1} {
      lappend across [list [$shape xMin] [$shape xMax]]
    }
    if {[$shape xMin] <= $x0 && [$shape xMax] >= $x1} {
      lappend along [list [$shape yMin] [$shape yMax]]
    }
  }
  expr {[covered $x0 $x1 $across] || [covered $y0 $y1 $along]}
}

# A piece that runs on along a wire of the tapped net, on its track, is cut
# back to that wire's end, so that the two meet end to end.
proc clip_segment {path half swire} {
  global clipped
  lassign [lindex $path 0] - layer
  lassign [lindex $path 1] - xa ya
  lassign [lindex $path 2] - xb yb
  if {$xa == $xb} {
    set axis y
    set track $xa
    set low [expr {min($ya, $yb)}]
    set high [expr {max($ya, $yb)}]
  } elseif {$ya == $yb} {
    set axis x
    set track $ya
    set low [expr {min($xa, $xb)}]
    set high [expr {max($xa, $xb)}]
  } else {
    return $path
  }
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
    if {$axis eq "y"} {
      if {[$shape xMin] + $half != $track || [$shape xMax] - $half != $track} continue
      set start [expr {[$shape yMin] + $half}]
      set end [expr {[$shape yMax] - $half}]
    } else {
      if {[$shape yMin] + $half != $track || [$shape yMax] - $half != $track} continue
      set start [expr {[$shape xMin] + $half}]
      set end [expr {[$shape xMax] - $half}]
    }
    if {$end <= $low || $start >= $high} continue
    if {$start <= $low && $end < $high} {
      set low $end
      incr clipped
    } elseif {$start > $low && $end >= $high} {
      set high $start
      incr clipped
    }
  }
  if {$axis eq "y"} {
    return [list [lindex $path 0] [list POINT $track $low] [list POINT $track $high]]
  }
  return [list [lindex $path 0] [list POINT $low $track] [list POINT $high $track]]
}

proc trim_branch {net_name branch swire} {
  global clipped
  set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  set wire [$branch getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while 1 {
    set opcode [lindex $opcodes [$decoder next]]
    switch $opcode {
      PATH {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list PATH [$decoder getLayer] [$decoder getWireType]]]
      }
      POINT {
        lappend path [list POINT {*}[$decoder getPoint]]
      }
      TECH_VIA {
        lappend path [list TECH_VIA [$decoder getTechVia]]
      }
      RECT {
        lappend path [list RECT {*}[$decoder getRect]]
      }
      END_DECODE {
        break
      }
      default {
        error "metal: the branch of $net_name holds a $opcode, which the trim does not read"
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }

  set kept {}
  set dropped 0
  foreach path $paths {
    lassign [lindex $path 0] - layer
    set half [expr {[$layer getWidth] / 2}]
    set box {}
    if {[llength $path] == 3 && [lindex $path 1 0] eq "POINT" && [lindex $path 2 0] eq "POINT"} {
      set path [clip_segment $path $half $swire]
      lassign [lindex $path 1] - xa ya
      lassign [lindex $path 2] - xb yb
      set box [list [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
        [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
    } elseif {[llength $path] == 3 && [lindex $path 1 0] eq "POINT" && [lindex $path 2 0] eq "RECT"} {
      lassign [lindex $path 1] - x y
      lassign [lindex $path 2] - dx0 dy0 dx1 dy1
      set box [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
    if {$box ne "" && [inside_held $layer $box $swire]} {
      incr dropped
      continue
    }
    lappend kept $path
  }
  if {$dropped == 0 && $clipped == 0} {
    return 0
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $kept {
    foreach item $path {
      switch [lindex $item 0] {
        PATH {
          $encoder newPath [lindex $item 1] [lindex $item 2]
        }
        POINT {
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        TECH_VIA {
          $encoder addTechVia [lindex $item 1]
        }
        RECT {
          $encoder addRect {*}[lrange $item 1 4]
        }
      }
    }
  }
  $encoder end
  return $dropped
}

dict for {net_name branch} $branches {
  lassign [dict get $held $net_name] - - swire
  if {[$branch getWire] ne "NULL"} {
    set clipped 0
    set dropped [trim_branch $net_name $branch $swire]
    if {$dropped || $clipped} {
      note "branch of $net_name: $dropped pieces on its wires dropped, $clipped cut back"
    }
  }
}

# the held wires go back, and each branch joins its net
dict for {name entry} $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
dict for {net_name branch} $branches {
  set net [$block findNet $net_name]
  set wire [$branch getWire]
  if {$wire eq "NULL"} {
    error "metal: the branch of $net_name was not routed"
  }
  note [format "branch of %s: %.2f um" $net_name [expr {[$wire getLength] / 1000.0}]]
  [$net getWire] append $wire
  foreach iterm [dict get $branch_pins $net_name] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach term [$branch getBTerms] {
    odb::dbBTerm_destroy $term
  }
  odb::dbNet_destroy $branch
}

# new wires
foreach name [lsort [concat [dict keys $new_nets] [dict keys $losing]]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "metal: $name has no wire"
    }
    note "no wire of $name, which keeps only its driver"
    continue
  }
  note [format "wire of %s: %.2f um" $name [expr {[$wire getLength] / 1000.0}]]
}

dict for {name -} $edited_insts {
  if {[string match spare_* $name]} {
    [$block findInst $name] setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# the router's check of the joined wires, which must find nothing
detailed_route -check_only -output_drc $build_dir/reports/metal_final_drc.rpt
set channel [open $build_dir/reports/metal_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  error "metal: the router's check finds $markers markers on the joined wires"
}
note "router's check of the joined wires: no marker"

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/6_final.v

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_parasitics $build_dir/6_final.spef
report_clock_slacks after
report_stage 6_final

# worst setup and hold of each end of a new flop and of each register on
# the clock leaves that gained one, in every scene
proc report_ends {label pins {side -to}} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {check delay} {setup max hold min} {
      foreach path [find_timing_paths -path_delay $delay -scenes $name $side $pins -group_path_count 50 -endpoint_path_count 1] {
        note [format "%s %s %s %s %.1f ps" $label $check $name [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
}
set new_flops {}
set leaf_ends {}
dict for {name -} $edited_insts {
  set inst [$block findInst $name]
  if {![string match spare_* $name] || ![[$inst getMaster] isSequential]} continue
  lappend new_flops $name
  set clock_net [[$inst findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    set sink [$iterm getInst]
    if {[$sink getName] eq $name || ![[$sink getMaster] isSequential]} continue
    foreach data {D SI} {
      if {[$sink findITerm $data] ne "NULL"} {
        lappend leaf_ends [get_pins "[$sink getName]/$data"]
      }
    }
  }
}
report_ends "new flop" [get_pins [lmap name $new_flops {string cat $name /D}]]
report_ends "leaf sink" $leaf_ends
foreach flop $new_flops {
  report_ends "from $flop" [get_pins $flop/CLK] -from
}
