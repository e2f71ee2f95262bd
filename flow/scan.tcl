# swap after floorplan: every plain rising-edge flop takes its scan twin
proc swap_scan_flops {} {
  global scan_flop_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master -> kind flavour]} {
      continue
    }
    set twin [$db findMaster "[dict get $scan_flop_map $kind]_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} {
      error "scan: $master of [$inst getName] has no scan twin"
    }

    # the scan twin has more pins, so the cell is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# the second stage of a two-stage synchronizer, named after its first
proc synchronizer_second_stage {first} {
  set second [[ord::get_db_block] findInst [second_stage_name [$first getName]]]
  if {$second eq "NULL"} {
    error "scan: no second stage found behind [$first getName]"
  }
  return $second
}

# Stitch after the first global placement. Each clock domain gets the chains
# that constraints/scan_chains.tcl gives it, of equal length, cut from its
# registers in horizontal bands of equal count and run back and forth across
# the die. A synchronizer's first stage is always followed by its second
# stage, so that no chain ends on it and nothing else reads it.
proc stitch_scan_chains {} {
  global scan_chain_clocks scan_out_gate
  set block [ord::get_db_block]
  set db [ord::get_db]

  set registers {}
  set followers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of $inst]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    dict lappend registers $clock $inst
    if {[is_first_stage [$inst getName]]} {
      dict set followers $inst [synchronizer_second_stage $inst]
    }
  }
  set seconds [dict values $followers]

  set chains {}
  dict for {clock insts} $registers {
    set indexes [lsearch -all $scan_chain_clocks $clock]
    if {![llength $indexes]} {
      error "scan: no chain is given to clock $clock"
    }
    set heads {}
    foreach inst $insts {
      if {$inst ni $seconds} {
        lassign [inst_centre $inst] x y
        lappend heads [list $inst $x $y]
      }
    }
    # bands of equal flop count, a synchronizer pair counting as two
    set heads [lsort -integer -index 2 $heads]
    set count [llength $indexes]
    set size [expr {double([llength $insts]) / $count}]
    set bands [lrepeat $count {}]
    set weight 0
    foreach entry $heads {
      set band [expr {min(int($weight / $size), $count - 1)}]
      lset bands $band [concat [lindex $bands $band] [list $entry]]
      incr weight [expr {[dict exists $followers [lindex $entry 0]] ? 2 : 1}]
    }
    for {set band 0} {$band < $count} {incr band} {
      set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
      set chain {}
      foreach entry [lsort -integer $order -index 1 [lindex $bands $band]] {
        set inst [lindex $entry 0]
        lappend chain $inst
        if {[dict exists $followers $inst]} {
          lappend chain [dict get $followers $inst]
        }
      }
      dict set chains [lindex $indexes $band] $chain
    }
  }

  set scan_mode [port_net scan_mode]
  set gate_master [$db findMaster $scan_out_gate]
  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # scan_out is 0 outside scan mode
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    set out [odb::dbNet_create $block "scan_out_chain_$index"]
    $bterm connect $out
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $out
    set pin [$bterm getBBox]
    $gate setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $gate setPlacementStatus PLACED
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
    puts "scan: chain $index on [lindex $scan_chain_clocks $index], [llength $chain] flops"
  }
}
