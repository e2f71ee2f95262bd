source flow/settings.tcl
source flow/queries.tcl

set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

proc give_up {} {
  global failures
  puts "check_spares: $failures failures"
  exit 1
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc net_is_driven {net} {
  if {[driver_of $net] ne "NULL"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# rule from the settings
foreach name {spare_cells spare_tie_cells spare_high_inputs spare_reach spare_share} {
  if {![info exists $name]} {
    fail "the settings hold no $name, so there is no spare rule to check against"
  }
}
if {$failures} give_up
if {[catch {llength $spare_cells} length] || $length == 0 || $length % 2} {
  fail "spare_cells is not a list of kind and master pairs: $spare_cells"
}
if {[catch {dict get $spare_tie_cells high}] || [catch {dict get $spare_tie_cells low}]} {
  fail "spare_tie_cells names no high and low tie cell: $spare_tie_cells"
}
if {[catch {dict size $spare_high_inputs}]} {
  fail "spare_high_inputs is not a list of master and pins: $spare_high_inputs"
}
if {![string is double -strict $spare_reach] || $spare_reach <= 0} {
  fail "spare_reach is not a distance: $spare_reach"
}
if {[catch {llength $spare_share} count] || $count != 2 || ![string is double -strict [lindex $spare_share 0]] \
  || ![string is double -strict [lindex $spare_share 1]] || [lindex $spare_share 0] > [lindex $spare_share 1]} {
  fail "spare_share is not a lower and upper percentage: $spare_share"
}
if {$failures} give_up

set multiplicity {}
set kind_masters {}
foreach {kind master} $spare_cells {
  if {![regexp {^[a-z]+$} $kind]} {
    fail "spare kind '$kind' is not a plain lower-case word"
  }
  dict incr multiplicity $kind
  dict lappend kind_masters $kind $master
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      fail "spare $kind $master is a cell that no step may use ($pattern)"
    }
  }
}
set tie_value {}
dict for {value master} $spare_tie_cells {
  dict set tie_value $master $value
}

# layout
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  fail "no layout to read: CHECK_DEF is [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {unset}}]"
  give_up
}
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "$::env(CHECK_DEF) could not be read: $message"
  give_up
}
set db [ord::get_db]
foreach master [lsort -unique [concat [dict values $spare_tie_cells] {*}[dict values $kind_masters]]] {
  if {[$db findMaster $master] eq "NULL"} {
    fail "the kit has no master $master"
  }
}
if {$failures} give_up

set block [ord::get_db_block]
set core [$block getCoreArea]

# spare instances by cluster, and the design's own cells
set spares {}
set ties {}
set clusters {}
set cluster_counts {}
set cluster_ties {}
set tie_nets {}
set logic_cells 0
set spare_area 0.0
set zones {}
set halo [ord::microns_to_dbu $macro_tap_halo]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {![string match spare_* $name]} {
    if {$master ne $tap_cell && $master ni $fill_cells} {
      incr logic_cells
    }
    continue
  }
  set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  if {[regexp {^spare_(\d+_\d+)_tie_(\w+)$} $name -> cluster value]} {
    if {![dict exists $tie_value $master] || [dict get $tie_value $master] ne $value} {
      fail "$name is a $master, not the $value tie cell"
    }
    lappend ties $inst
    dict set clusters $cluster 1
    dict set cluster_ties "$cluster $value" 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        dict set tie_nets $cluster [[$iterm getNet] getName] $value
      }
    }
  } elseif {[regexp {^spare_(\d+_\d+)_([a-z]+)\d+$} $name -> cluster kind]} {
    if {![dict exists $multiplicity $kind]} {
      fail "$name is of no spare kind in the settings"
      continue
    }
    if {$master ni [dict get $kind_masters $kind]} {
      fail "$name is a $master, not a [join [lsort -unique [dict get $kind_masters $kind]] { or }]"
    }
    lappend spares [list $inst $kind $cluster]
    dict set clusters $cluster 1
    dict incr cluster_counts "$cluster $kind"
  } else {
    fail "$name is named like a spare cell but is none"
  }
}
if {![llength $spares]} {
  fail "no spare cells (spare_*) in $::env(CHECK_DEF)"
  give_up
}

# kinds and counts
set counts {}
foreach entry $spares {
  dict incr counts [lindex $entry 1]
}
set incomplete {}
foreach cluster [dict keys $clusters] {
  dict for {kind each} $multiplicity {
    set have [expr {[dict exists $cluster_counts "$cluster $kind"] ? [dict get $cluster_counts "$cluster $kind"] : 0}]
    if {$have != $each} {
      lappend incomplete "$cluster ($kind $have of $each)"
    }
  }
  foreach value [dict keys $spare_tie_cells] {
    if {![dict exists $cluster_ties "$cluster $value"]} {
      lappend incomplete "$cluster (no $value tie cell)"
    }
  }
}
if {[llength $incomplete]} {
  fail "[llength $incomplete] spare clusters are incomplete: [lrange $incomplete 0 4]"
}
dict for {kind each} $multiplicity {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  if {$count == 0} {
    fail "no spare $kind ([join [lsort -unique [dict get $kind_masters $kind]] { }])"
  } else {
    pass "spare $kind: $count [join [lsort -unique [dict get $kind_masters $kind]] { }], $each in each of [dict size $clusters] clusters"
  }
}

# used and unused spares
# A spare is used when an input sits on a net other than its cluster's tie
# nets, or its output drives a load. An input on no net leaves it unused, so
# that an unused spare with an open input still fails below.
set unused {}
set used {}
set used_counts {}
set open_used {}
set undriven_used {}
foreach entry $spares {
  lassign $entry inst kind cluster
  set own_ties [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : {}}]
  set wired 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lappend pins "[[$iterm getMTerm] getName] $net_name"
    if {$net eq "NULL"} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set wired 1
      }
    } elseif {![dict exists $own_ties $net_name]} {
      set wired 1
    }
  }
  if {!$wired} {
    lappend unused $entry
    continue
  }
  lappend used $entry
  dict incr used_counts $kind
  puts "     used [$inst getName] ($kind): [join $pins {, }]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] eq "OUTPUT"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_used $pin
    } elseif {![net_is_driven $net]} {
      lappend undriven_used "$pin ([$net getName])"
    }
  }
}
set eco [expr {[llength $used] > 0}]
if {$eco} {
  set by_kind [join [lmap kind [lsort [dict keys $used_counts]] {concat $kind [dict get $used_counts $kind]}] {, }]
  puts "     [llength $used] of [llength $spares] spares used ($by_kind), [llength $unused] unused"
  puts "     with spares used, the reach and share below are what remains over the unused spares for a later change"
  puts "     they are held to the grade's rule on the base layout only, so here they are reported and do not fail"
  puts "     this layout fails only on the cluster and placement checks, a badly tied unused spare, or an input of a used\
 spare on no net or on a net that nothing drives"
} else {
  puts "     no spare used, so the grade's reach and share rules apply"
}

# share of the other cells
set share [expr {100.0 * [llength $unused] / max($logic_cells, 1)}]
lassign $spare_share low high
if {!$eco && ($share < $low || $share > $high)} {
  fail "[llength $spares] spare cells are [format %.2f $share]% of the $logic_cells other cells, outside $low to $high%"
} elseif {!$eco} {
  pass "[llength $spares] spare cells and [llength $ties] tie cells, [format %.2f $share]% of the $logic_cells other cells"
} elseif {$share < $low || $share > $high} {
  puts "note [llength $unused] unused spare cells remain, [format %.2f $share]% of the $logic_cells other cells,\
 outside the rule of $low to $high%"
} else {
  pass "[llength $unused] unused spare cells remain, [format %.2f $share]% of the $logic_cells other cells (rule $low to $high%)"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts "     spare area [format %.1f $spare_area] um2 ([format %.2f [expr {100.0 * $spare_area / $core_area}]]% of the core), outside the utilization figure"

# unused spares: inputs on the tie cell of their cluster, at their resting value
set loose {}
set wrong_value {}
foreach entry $unused {
  lassign $entry inst kind cluster
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] eq "OUTPUT"} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || ![string match spare_${cluster}_tie_* [[$driver getInst] getName]]} {
      lappend loose $pin
      continue
    }
    set wanted [expr {[dict exists $spare_high_inputs $master] && [[$iterm getMTerm] getName] in [dict get $spare_high_inputs $master] ? "high" : "low"}]
    set value [dict get $tie_value [[[$driver getInst] getMaster] getName]]
    if {$value ne $wanted} {
      lappend wrong_value "$pin ($value)"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] spare inputs not tied to their cluster's tie cell, first [lrange $loose 0 2]"
} elseif {$eco} {
  pass "every input of the [llength $unused] unused spares on its cluster's tie cell"
} else {
  pass "every spare input on its cluster's tie cell"
}
if {[llength $wrong_value]} {
  fail "[llength $wrong_value] spare inputs tied to the wrong value, first [join [lrange $wrong_value 0 2] {, }]"
}

# used spares: every input on a driven net, a tie net or a signal
if {[llength $open_used]} {
  fail "[llength $open_used] used spare inputs on no net, first [lrange $open_used 0 2]"
}
if {[llength $undriven_used]} {
  fail "[llength $undriven_used] used spare inputs on a net that nothing drives, first [join [lrange $undriven_used 0 2] {, }]"
}
if {$eco && ![llength $open_used] && ![llength $undriven_used]} {
  pass "every input of the [llength $used] used spares on a driven net"
}

# placed on the rows, clear of other cells and of the macro halos
set row_sites {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  dict lappend row_sites $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
set occupants {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set mirrored {R0 MY MY R0 MX R180 R180 MX}
set illegal {}
foreach inst [concat [lmap entry $spares {lindex $entry 0}] $ties] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
    continue
  }
  set on_site 0
  if {[dict exists $row_sites [$box yMin]]} {
    foreach segment [dict get $row_sites [$box yMin]] {
      lassign $segment x0 x1 step orient
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && ([$box xMin] - $x0) % $step == 0 \
        && [$inst getOrient] in [list $orient [dict get $mirrored $orient]]} {
        set on_site 1
      }
    }
  }
  if {!$on_site} {
    lappend illegal "$name off the row sites at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
    continue
  }
  foreach other [dict get $occupants [$box yMin]] {
    lassign $other x0 x1 neighbour
    if {$neighbour ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1} {
      lappend illegal "$name overlaps [$neighbour getName]"
    }
  }
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {[$box xMin] < $zx1 && $zx0 < [$box xMax] && [$box yMin] < $zy1 && $zy0 < [$box yMax]} {
      lappend illegal "$name in a macro halo"
    }
  }
}
if {[llength $illegal]} {
  fail "[llength $illegal] spare cells placed illegally: [lrange $illegal 0 2]"
} else {
  pass "spare cells on the row sites, clear of other cells and of the macro halos"
}

# every point of the core outside the macros has each kind within reach
set step 1.0
set places {}
foreach entry $unused {
  lassign $entry inst kind
  set box [$inst getBBox]
  dict lappend places $kind [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set free_zones [lmap zone $zones {lmap value $zone {um $value}}]
proc nearest {points x y} {
  set best 1e9
  foreach {px py} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
proc sample_axis {low high step} {
  set values {}
  for {set value $low} {$value < $high} {set value [expr {$value + $step}]} {
    lappend values $value
  }
  lappend values $high
}
set samples {}
foreach y [sample_axis [um [$core yMin]] [um [$core yMax]] $step] {
  foreach x [sample_axis [um [$core xMin]] [um [$core xMax]] $step] {
    set inside 0
    foreach zone $free_zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {$x > $zx0 && $x < $zx1 && $y > $zy0 && $y < $zy1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend samples $x $y
    }
  }
}
set sample_count [expr {[llength $samples] / 2}]
foreach kind [lsort [dict keys $multiplicity]] {
  if {![dict exists $places $kind]} {
    if {$eco} {
      puts "note no unused spare $kind remains, so a later change has none within reach"
    }
    continue
  }
  set worst 0.0
  set far 0
  set where {}
  foreach {x y} $samples {
    set distance [nearest [dict get $places $kind] $x $y]
    if {$distance > $spare_reach} {
      incr far
    }
    if {$distance > $worst} {
      set worst $distance
      set where [list $x $y]
    }
  }
  set location [format "(%.1f, %.1f)" {*}$where]
  set remaining [expr {[llength [dict get $places $kind]] / 2}]
  if {$far && !$eco} {
    fail "$far of $sample_count core points farther than $spare_reach um from a spare $kind, worst [format %.1f $worst] um at $location"
  } elseif {$far} {
    puts "note spare $kind: remaining reach [format %.1f $worst] um over the $remaining unused, beyond the rule of\
 $spare_reach um at $far of $sample_count core points, worst at $location"
  } elseif {$eco} {
    pass "spare $kind: remaining reach [format %.1f $worst] um over the $remaining unused, within the rule of\
 $spare_reach um, worst at $location"
  } else {
    pass "spare $kind within [format %.1f $worst] um of every core point (reach $spare_reach um, worst at $location)"
  }
}

if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: passed"
