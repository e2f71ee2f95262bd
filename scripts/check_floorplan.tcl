source flow/settings.tcl
source flow/queries.tcl
source constraints/scan_chains.tcl
source scripts/scan_trace.tcl

read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  ord::dbu_to_microns $value
}

# macros sit on their pin tracks, up to one track pitch from an edge
proc at_edge {a b} {
  expr {abs([um $a] - [um $b]) < 0.05}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# outline
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$height / $width}]
if {$aspect < 1.5 || $aspect > 1.7} {
  fail "core of [format %.1f $width] x [format %.1f $height] um is not about 1.6:1 with the long edges west and east"
} else {
  pass "core [format %.1f $width] x [format %.1f $height] um, aspect [format %.2f $aspect]"
}

# utilization: cells and macros over the core, fill aside; spare cells are
# counted apart and kept out of the cell checks below
set cell_area 0.0
set spare_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
if {$utilization < $utilization_target - 2 || $utilization > $utilization_target + 10} {
  fail "utilization [format %.1f $utilization]% is far from the starting $utilization_target%"
} else {
  pass "utilization [format %.1f $utilization]% (start $utilization_target%)"
}
if {$spare_area > 0} {
  puts "     spare cells [format %.1f $spare_area] um2 ([format %.2f [expr {100.0 * $spare_area / ($width * $height)}]]% of the core) besides"
}

# macros: against the core edge, pins facing inwards
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[at_edge [$box xMin] [$core xMin]]} {
    set facing [expr {$orient in {MY R180} ? "inwards" : "outwards"}]
  } elseif {[at_edge [$box xMax] [$core xMax]]} {
    set facing [expr {$orient in {R0 MX} ? "inwards" : "outwards"}]
  } elseif {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    # the NCO table stands inside, west of the MAC pool, and faces it
    set facing [expr {$orient in {MY R180} ? "inwards" : "outwards"}]
  } else {
    fail "macro $name stands off the west and east core edges"
    continue
  }
  if {$facing ne "inwards"} {
    fail "macro $name in $orient turns its pins away from the logic"
  } else {
    pass "macro $name in $orient, pins towards the logic"
  }
}
foreach master {fakeram7_64x256} {
  set north 0
  set south 0
  foreach inst [find_macros $master *] {
    set box [$inst getBBox]
    if {![at_edge [$box xMin] [$core xMin]]} {
      fail "LO table [$inst getName] is not on the west edge"
    }
    if {[at_edge [$box yMax] [$core yMax]]} { incr north }
    if {[at_edge [$box yMin] [$core yMin]]} { incr south }
  }
  if {$north != 1 || $south != 1} {
    fail "the LO tables do not fill the north-west and south-west corners"
  }
}

# keep-outs: no cell within the halo of a macro
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $macro_tap_halo]
  set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlaps [box_list [$cell getBBox]] $zone]} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$cell getName] in the halo of [$inst getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells in the macro halos"
} else {
  pass "macro halos of $macro_tap_halo um are clear"
}

# pin sides and layers
proc port_side {name} {
  switch -glob $name {
    band_* { return west }
    s_axil_* { return north }
    m_axis_* - acq_clk - acq_rst_n { return east }
    default { return south }
  }
}
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set wanted_layer [expr {$side in {west east} ? $pin_layer_vertical_edge : $pin_layer_horizontal_edge}]
  if {$side ne [port_side $name] || $layer ne $wanted_layer} {
    lappend wrong "$name ($side, $layer)"
  }
  dict set pin_places $name [list $side [um [$box xMin]] [um [$box yMin]]]
}
if {[llength $wrong]} {
  fail "[llength $wrong] pins off their side or layer: [lrange $wrong 0 9]"
} else {
  pass "[dict size $pin_places] pins on their sides"
}

# west pins clear of the LO table corners
set lo_boxes [lmap inst [find_macros fakeram7_64x256 *] { $inst getBBox }]
set crowded 0
dict for {name place} $pin_places {
  lassign $place side x y
  if {$side ne "west"} continue
  foreach box $lo_boxes {
    if {$y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded west pins beside an LO table"
} else {
  pass "west pins clear of the LO table corners"
}

# clock pins side by side at the middle of the south edge
set clock_x [lmap name {ctl_clk core_clk scan_clk} { lindex [dict get $pin_places $name] 1 }]
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set spread [expr {[tcl::mathfunc::max {*}$clock_x] - [tcl::mathfunc::min {*}$clock_x]}]
set centre [expr {([tcl::mathfunc::max {*}$clock_x] + [tcl::mathfunc::min {*}$clock_x]) / 2}]
if {$spread > 4 * $clock_pin_pitch || abs($centre - $middle) > 0.1 * $width} {
  fail "clock pins spread over [format %.1f $spread] um, [format %.1f [expr {$centre - $middle}]] um from the middle"
} else {
  pass "clock pins within [format %.1f $spread] um at the middle of the south edge"
}

# clock muxes at the pins of the clocks that they pass in functional mode
set mux_reach 10.0
set muxes [clock_muxes]
if {[dict size $muxes] != 3} {
  fail "[dict size $muxes] clock muxes found behind scan_clk, not one for each of the three functional clocks"
}
dict for {mux port} $muxes {
  lassign [inst_centre $mux] x y
  set pin [[$block findBTerm $port] getBBox]
  set distance [expr {[um [expr {abs($x - ([$pin xMin] + [$pin xMax]) / 2) + abs($y - ([$pin yMin] + [$pin yMax]) / 2)}]]}]
  if {$distance > $mux_reach} {
    fail "clock mux [$mux getName] stands [format %.1f $distance] um from the $port pin"
  } else {
    pass "clock mux [$mux getName] within [format %.1f $distance] um of the $port pin"
  }
}

# scan chains
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match DFFHQN* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] plain flops were not swapped, first [lindex $plain_flops 0]"
}

set lengths {}
set chained {}
set stitched_spares {}
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  lassign [trace_chain $index] chain problem out
  foreach flop $chain {
    if {[dict exists $scan_flops $flop]} {
      dict set scan_flops $flop 1
    }
  }
  if {$problem eq "" && [source_port [[$out findITerm B] getNet]] ne "scan_mode"} {
    set problem "reaches scan_out\[$index\] without the scan_mode gate"
  }
  if {$problem eq ""} {
    foreach flop $chain {
      set domain [clock_port_of $flop]
      if {$domain ne $clock} {
        set problem "holds [$flop getName] of [expr {$domain eq "" ? "no clock" : $domain}]"
        break
      }
    }
  }
  if {$problem eq ""} {
    set last [lindex $chain end]
    if {[is_first_stage [$last getName]]} {
      set problem "ends on the synchronizer stage [$last getName]"
    }
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      set name [[lindex $chain $position] getName]
      if {[is_first_stage $name]} {
        set follower [[lindex $chain $position+1] getName]
        if {$follower ne [second_stage_name $name]} {
          set problem "puts $follower behind the synchronizer stage $name"
          break
        }
      }
    }
  }
  if {$problem ne ""} {
    fail "scan chain $index $problem"
  } else {
    set spares [lmap flop $chain {
      if {[dict exists $scan_flops $flop]} continue
      set flop
    }]
    dict lappend lengths $clock [expr {[llength $chain] - [llength $spares]}]
    foreach flop $spares {
      lappend stitched_spares "[$flop getName] on chain $index"
    }
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

# spare flops that an ECO wired must sit on a chain
set idle_spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm QN] getNet]
  set used [expr {![on_tie [[$inst findITerm D] getNet]] || ![on_tie [[$inst findITerm CLK] getNet]]
    || ($output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1)}]
  if {!$used} {
    incr idle_spares
  } elseif {![dict exists $chained $inst]} {
    fail "spare flop [$inst getName] is wired but on no scan chain"
  }
}
if {[llength $stitched_spares]} {
  pass "[llength $stitched_spares] spare flops stitched ([join $stitched_spares {, }]), $idle_spares idle"
}

# balance of the chains as stitched, spare flops added later counted apart
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 2} {
    fail "chains of $clock differ by $spread flops: $counts"
  } else {
    pass "chains of $clock: $counts"
  }
}

# routing layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
lassign [split $signal_layers -] low high
if {[lsearch $layer_order $high] > [lsearch $layer_order M7] || [lsearch $layer_order $low] < 0} {
  fail "signal layers $signal_layers reach beyond M1 to M7"
}
lassign [split $clock_layers -] low high
if {[lsearch $layer_order $high] > [lsearch $layer_order M7]} {
  fail "clock layers $clock_layers reach beyond M7"
}
if {$supply_pin_layer ne "M9"} {
  fail "supply pins on $supply_pin_layer, not M9"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > [lsearch $layer_order M7]} {
      incr high_wires
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal wires above M7"
} else {
  pass "signals on $signal_layers, clocks on $clock_layers, supply pins on $supply_pin_layer"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
