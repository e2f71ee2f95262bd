# One cluster of spare_cells at each point of a grid over the core. A point on
# a macro or its halo moves its cluster to the nearest free place within half a
# pitch. Farther than that the macro covers the point's whole square, and the
# cluster is left out.
proc insert_spare_cells {} {
  global spare_cells spare_pitch spare_tie_cells spare_high_inputs macro_tap_halo
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]

  # row sites, and the orientation of each row by its height
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  foreach row $rows {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }

  # masters of a cluster, the tie cells in the middle of the row so that
  # the tie nets stay short
  set members {}
  set width 0
  foreach {kind name} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name for kind $kind"
    }
    dict incr counts $kind
    lappend members [list $kind[expr {[dict get $counts $kind] - 1}] $master]
    incr width [$master getWidth]
  }
  set ties {}
  foreach {value name} $spare_tie_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no tie cell $name"
    }
    lappend ties [list tie_$value $master]
  }
  set half 0
  set middle 0
  foreach member $members {
    if {2 * $half >= $width} break
    incr half [[lindex $member 1] getWidth]
    incr middle
  }
  set members [linsert $members $middle {*}$ties]
  foreach tie $ties {
    incr width [[lindex $tie 1] getWidth]
  }

  # macros with their halos, where no cluster may stand
  set halo [ord::microns_to_dbu $macro_tap_halo]
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # grid
  set pitch [ord::microns_to_dbu $spare_pitch]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $grid_rows}]
  set reach [expr {max($pitch_x, $pitch_y) / 2}]

  set clusters 0
  set moved 0
  set skipped 0
  set area 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
      set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x - $width / 2.0}]
      set y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y - $row_height / 2.0}]
      set x [spare_snap $x [$core xMin] $site_width floor]
      set y [spare_snap $y [$core yMin] $row_height floor]
      set spot [spare_free_spot $x $y $width $row_height $zones $core $site_width]
      if {$spot eq "" || abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y) > $reach} {
        incr skipped
        continue
      }
      if {$spot ne [list $x $y]} {
        incr moved
      }
      lassign $spot x y

      set prefix spare_${column}_$grid_row
      set orient [dict get $row_orient $y]
      set nets {}
      foreach {value name} $spare_tie_cells {
        dict set nets $value [odb::dbNet_create $block ${prefix}_$value]
      }
      foreach member $members {
        lassign $member suffix master
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set pin [[$iterm getMTerm] getName]
          if {[$iterm getIoType] eq "OUTPUT"} {
            if {[regexp {^tie_(\w+)$} $suffix -> value]} {
              $iterm connect [dict get $nets $value]
            }
          } elseif {[dict exists $spare_high_inputs [$master getName]] && $pin in [dict get $spare_high_inputs [$master getName]]} {
            $iterm connect [dict get $nets high]
          } else {
            $iterm connect [dict get $nets low]
          }
        }
        $inst setDoNotTouch 1
      }
      dict for {value net} $nets {
        $net setDoNotTouch 1
      }
      incr clusters
    }
  }
  puts [format "spares: %d clusters of %d cells on a %d x %d grid of %.2f x %.2f um (%d moved off macros, %d left out), %.1f um2" \
    $clusters [llength $members] $columns $grid_rows [ord::dbu_to_microns [expr {round($pitch_x)}]] \
    [ord::dbu_to_microns [expr {round($pitch_y)}]] $moved $skipped [expr {$area / 1.0e6}]]
}

proc spare_snap {value origin step direction} {
  set steps [tcl::mathfunc::$direction [expr {(double($value) - $origin) / $step}]]
  expr {$origin + int($steps) * $step}
}

proc spare_overlaps {x0 y0 x1 y1 zone} {
  lassign $zone zx0 zy0 zx1 zy1
  expr {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1}
}

proc spare_blocked {x y width height zones core} {
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 1
  }
  foreach zone $zones {
    if {[spare_overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] $zone]} {
      return 1
    }
  }
  return 0
}

# the nearest place beside each zone that the cluster touches, on the sites
proc spare_free_spot {x y width height zones core site_width} {
  if {![spare_blocked $x $y $width $height $zones $core]} {
    return [list $x $y]
  }
  set best ""
  foreach zone $zones {
    if {![spare_overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] $zone]} continue
    lassign $zone zx0 zy0 zx1 zy1
    set candidates [list \
      [list [spare_snap [expr {$zx0 - $width}] [$core xMin] $site_width floor] $y] \
      [list [spare_snap $zx1 [$core xMin] $site_width ceil] $y] \
      [list $x [spare_snap [expr {$zy0 - $height}] [$core yMin] $height floor]] \
      [list $x [spare_snap $zy1 [$core yMin] $height ceil]]]
    foreach candidate $candidates {
      lassign $candidate cx cy
      if {[spare_blocked $cx $cy $width $height $zones $core]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  lrange $best 1 2
}
