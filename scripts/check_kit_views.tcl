source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set views [setting CHECK_VIEWS copy]
set copy_lefs [setting CHECK_COPIES ""]
set final_def [setting CHECK_DEF $build_dir/6_final.def]
set output_dir [setting CHECK_OUTPUT build/checks]
set checked_masters [setting CHECK_MASTERS {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64}]

file mkdir $output_dir
set report_file $output_dir/kit_views_$views.rpt
set ::routing_report $output_dir/kit_views_$views.drc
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

if {$views ni {kit copy}} {
  finish "FAIL CHECK_VIEWS is $views, not kit or copy"
}
foreach file [list $final_def {*}$copy_lefs] {
  if {![file readable $file]} {
    finish "FAIL missing input $file"
  }
}

# view of each macro: the kit's, or with copies the layout's own copy
set view_lef [dict create]
foreach master $macro_masters {
  dict set view_lef $master $lef_dir/$master.lef
}
if {$views eq "copy"} {
  foreach file $copy_lefs {
    set master [file rootname [file tail $file]]
    if {$master ni $macro_masters} {
      finish "FAIL $file is the view of no macro of the layout"
    }
    dict set view_lef $master $file
  }
}

read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [dict get $view_lef $master]
}
read_def $final_def

hook check_routing
if {![file exists $::routing_report]} {
  finish "FAIL the router wrote no violation report"
}

# markers: kind, sources, box in microns and layer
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
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set inst
}]
set placed_masters [lmap inst $macros {[$inst getMaster] getName}]
foreach master $checked_masters {
  if {$master ni $placed_masters} {
    finish "FAIL no $master in $final_def"
  }
}

lappend lines "router check of [file tail $final_def] with the $views views"
foreach master $macro_masters {
  lappend lines "  $master: [dict get $view_lef $master]"
}
foreach inst $macros {
  set box [$inst getBBox]
  lappend lines [format "%s %s at (%.3f %.3f) to (%.3f %.3f) um, %s" \
    [[$inst getMaster] getName] [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

# shape lists are {layer xmin ymin xmax ymax owner} in database units
proc touches {shape box} {
  lassign $shape layer x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  expr {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0}
}

proc box_shape {box owner {dx 0} {dy 0}} {
  list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $owner
}

# pins and obstructions of a macro, placed
proc view_shapes {inst} {
  set transform [$inst getTransform]
  set shapes {}
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box "pin [$mterm getName]"
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    lappend boxes $box obstruction
  }
  foreach {box owner} $boxes {
    if {[$box getTechLayer] eq "NULL"} continue
    set rect [$box getBox]
    $transform apply $rect
    lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner]
  }
  return $shapes
}

# wires, vias and pins of a net, near a box
proc net_shapes {net box} {
  set shapes {}
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach via_box [$sbox getViaBoxes] {
          lappend shapes [box_shape $via_box "via of $name"]
        }
      } else {
        lappend shapes [box_shape $sbox "wire of $name"]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach via_box [$via getBoxes] {
          lappend shapes [box_shape $via_box "via of $name" $x $y]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] "wire of $name"]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend shapes [box_shape $pin_box "pin [$bterm getName]"]
      }
    }
  }
  return [lmap shape $shapes {
    if {![touches $shape $box]} continue
    set shape
  }]
}

# Each marker is classed by the shapes on its layer that touch its box. A
# marker that only shapes of one macro's view touch is that view's own. One
# that a wire, via or pin of the block touches is the block's, and belongs to
# the view whose shapes it touches too. Block shapes are looked up on the nets
# that the router names as sources. Any other marker is unclassed and fails.
set own [dict create]
set at_view [dict create]
foreach master $macro_masters {
  dict set own $master 0
  dict set at_view $master 0
}
set elsewhere 0
set unclassed 0
set marker_lines {}
foreach marker $markers {
  lassign $marker kind sources x0 y0 x1 y1 layer
  set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  set touching {}
  set near_views {}
  foreach inst $macros {
    set inst_box [$inst getBBox]
    if {![touches [list - [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] $box]} continue
    foreach shape [view_shapes $inst] {
      if {[lindex $shape 0] eq $layer && [touches $shape $box]} {
        lappend touching [list view $inst [lindex $shape 5]]
        if {$inst ni $near_views} {
          lappend near_views $inst
        }
      }
    }
  }
  set block_owners {}
  set other_owners {}
  foreach source $sources {
    if {[regexp {^inst:(.+)$} $source -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || $inst ni $macros} {
        lappend other_owners "source $source"
      }
      continue
    }
    if {![regexp {^net:(.+)$} $source -> net_name]} {
      lappend other_owners "source $source"
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      finish "FAIL marker source $source is no net of the layout"
    }
    foreach shape [net_shapes $net $box] {
      if {[lindex $shape 0] eq $layer} {
        lappend block_owners [lindex $shape 5]
      }
    }
  }
  set block_owners [lsort -unique $block_owners]
  set view_owners [lsort -unique [lmap item $touching {
    format "%s %s" [[[lindex $item 1] getMaster] getName] [lindex $item 2]
  }]]

  if {[llength $block_owners]} {
    set class block
    if {[llength $near_views]} {
      foreach inst $near_views {
        dict incr at_view [[$inst getMaster] getName]
      }
    } else {
      incr elsewhere
    }
  } elseif {[llength $near_views] == 1 && ![llength $other_owners]} {
    set class own
    dict incr own [[[lindex $near_views 0] getMaster] getName]
  } else {
    set class unclassed
    incr unclassed
  }
  lappend marker_lines [format "%-9s %-16s %-4s (%s %s) to (%s %s)  %s; %s" $class $kind $layer \
    $x0 $y0 $x1 $y1 [join [lmap source $sources {regsub {^net:} $source ""}] ", "] \
    [join [concat [lmap inst $near_views {$inst getName}] $view_owners $block_owners $other_owners] ", "]]
}

lappend lines "markers: [llength $markers]"
lappend lines {*}$marker_lines
lappend lines [format "%-20s %6s %6s" view own block]
set failed {}
foreach master $macro_masters {
  lappend lines [format "%-20s %6d %6d" $master [dict get $own $master] [dict get $at_view $master]]
  if {[dict get $at_view $master]} {
    lappend failed "[dict get $at_view $master] at $master"
  }
}
lappend lines [format "%-20s %6s %6d" "away from macros" - $elsewhere]
lappend lines [format "%-20s %6s %6d" unclassed - $unclassed]
if {$elsewhere} {
  lappend failed "$elsewhere away from macros"
}
if {$unclassed} {
  lappend failed "$unclassed unclassed"
}

# markers of a view's own are listed, every other one fails
set own_total [tcl::mathop::+ 0 {*}[dict values $own]]
if {[llength $failed]} {
  finish "FAIL kit views $views: markers at block shapes, [join $failed {, }]; $own_total of the views' own"
}
finish "kit views $views: PASS, no marker at block shapes, $own_total of the views' own"
