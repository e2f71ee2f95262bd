# supply rectangles of a macro's LEF in microns: {pin layer x0 y0 x1 y1}
proc lef_supply_rects {file pins} {
  set channel [open $file]
  set rects {}
  set pin ""
  set layer ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [expr {$name in $pins ? $name : ""}]
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $pin $layer $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $rects
}

# parts of the span x0 to x1 outside every span of covers
proc uncovered_spans {x0 x1 covers} {
  set spans {}
  foreach cover [lsort -integer -index 0 $covers] {
    lassign $cover c0 c1
    if {$c0 > $x0} {
      lappend spans [list $x0 [expr {min($c0, $x1)}]]
    }
    set x0 [expr {max($x0, $c1)}]
    if {$x0 >= $x1} {
      return $spans
    }
  }
  if {$x0 < $x1} {
    lappend spans [list $x0 $x1]
  }
  return $spans
}

# Supply shapes of the kit's view that the copy read by the layout leaves
# out, in the master's database units: {layer x0 y0 x1 y1}. The copies only
# move the ends of horizontal stripes, so shapes are matched by layer and rows.
proc kit_only_pieces {master} {
  global lef_dir
  set pins {}
  set copy_spans [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    lappend pins [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        dict lappend copy_spans [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]] \
          [list [$box xMin] [$box xMax]]
      }
    }
  }

  set kit_lef $lef_dir/[$master getName].lef
  set rects [lef_supply_rects $kit_lef $pins]
  if {![llength $rects]} {
    error "kit keep-outs: no supply shapes of [join $pins {, }] in $kit_lef"
  }
  set pieces {}
  foreach rect $rects {
    lassign $rect pin layer x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set covers {}
    if {[dict exists $copy_spans [list $layer $y0 $y1]]} {
      set covers [dict get $copy_spans [list $layer $y0 $y1]]
    }
    foreach span [uncovered_spans $x0 $x1 $covers] {
      lappend pieces [list $layer [lindex $span 0] $y0 [lindex $span 1] $y1]
    }
  }
  return $pieces
}

# Routing obstructions over every such piece of each macro that the layout
# reads through a copy, placed with the macro, so that the router keeps the
# kit's spacing to them. Returns the obstructions.
proc add_kit_stripe_keepouts {} {
  global lef_copies
  set block [ord::get_db_block]
  set tech [$block getTech]
  set pieces [dict create]
  set obstructions {}
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $lef_copies} continue
    if {![dict exists $pieces [$master getName]]} {
      dict set pieces [$master getName] [kit_only_pieces $master]
    }
    set transform [$inst getTransform]
    foreach piece [dict get $pieces [$master getName]] {
      lassign $piece layer x0 y0 x1 y1
      set rect [odb::new_Rect $x0 $y0 $x1 $y1]
      $transform apply $rect
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr macros
  }
  if {![llength $obstructions]} {
    error "kit keep-outs: no copied view of [join $lef_copies {, }] differs from the kit's"
  }
  set layers [lsort -unique [lmap piece [concat {*}[dict values $pieces]] {lindex $piece 0}]]
  puts "kit keep-outs: [llength $obstructions] on [join $layers {, }] in $macros macros"
  return $obstructions
}

proc remove_kit_stripe_keepouts {obstructions} {
  set block [ord::get_db_block]
  set expected [expr {[llength [$block getObstructions]] - [llength $obstructions]}]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength [$block getObstructions]] != $expected} {
    error "kit keep-outs: [llength [$block getObstructions]] obstructions left, $expected expected"
  }
  puts "kit keep-outs: [llength $obstructions] removed"
}
