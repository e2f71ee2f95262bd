source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_place.odb
load_constraints
add_reset_settling_aim
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM clock pins
# Left on the register tree, the SRAMs would land anywhere from 40 ps before
# the registers to 10 ps after them. Their clock pins come off the net now
# and get a tree of their own once the register tree stands.
set macro_clocks {}
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      # a gated pin stays on its gate, whose clock pin comes off instead
      if {[info exists macro_clock_gate_master]} {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $macro_clock_gate_master} {
          set gate_clock [[$driver getInst] findITerm CLK]
          lappend macro_clocks $gate_clock [$gate_clock getNet]
          dict set macro_gates $gate_clock $iterm
          $gate_clock disconnect
          continue
        }
      }
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# macro clock gates
# Each gate stands beside its macro's clock pin, on the pin side of the
# macro, as the last driver of the pin. Repair must neither size the gate
# nor buffer the gated net, since a buffer behind the gate would add its
# delay to the macro pin alone.
if {[info exists macro_clock_gate_master]} {
  set core [[ord::get_db_block] getCoreArea]
  set halo [ord::microns_to_dbu $macro_halo]
  dict for {gate_clock pin} $macro_gates {
    set gate [$gate_clock getInst]
    set macro [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
      set x [expr {[$macro xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro xMax] + $halo}]
    }
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$pin getNet] setDoNotTouch 1
  }
  detailed_placement
}

# clock tree
set cts_options {}
hook cts
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options
set ::clock_tree_built 1
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# arrival of the rising clock edge at a pin, midway between early and late
proc clock_arrival {iterm corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 [get_pins [pin_name $iterm]]
  }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [pin_name $iterm]"
  }
  expr {($early + $late) / 2.0}
}

# A buffer of the given cell in front of a pin, kept as it is by repair. No
# buffer can be put in front of a cell that is kept, so the mark is lifted
# for the moment.
proc buffer_before {iterm master name} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lassign [$iterm getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [pin_name $iterm]] \
    -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  set_dont_touch $buffer
  $inst setDoNotTouch $kept
  estimate_parasitics -placement
}

# SRAM branches
# The SRAM pins of each clock get a tree of their own, from a buffer beside
# the clock mux. The tree builder balances them to one another well ahead of
# the registers. Delay buffers in front of the buffer that drives each pin
# then bring it to its scheduled offset; in front of the pin itself a small
# buffer would drive the pin's 25 fF far too slowly.
set branches {}
foreach {iterm root} $macro_clocks {
  dict lappend branches $root $iterm
}
set buffer_master [$db findMaster $macro_clock_buffer]
set branch_nets {}
dict for {root pins} $branches {
  set clock [net_clock_port $root]
  set buffer [odb::dbInst_create $block $buffer_master sram_root_$clock]
  set net [odb::dbNet_create $block sram_$clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [[[driver_of $root] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend branch_nets [$net getName]
}

# gated branches
# The gates are kept once their clock pins are on a branch. A branch to a
# single gate gets no tree: its root buffer drives the gate alone, where the
# tree builder would add a level that no delay buffer can take back.
if {[info exists macro_clock_gate_master]} {
  dict for {gate_clock pin} $macro_gates {
    [$gate_clock getInst] setDoNotTouch 1
  }
  set trees [lmap name $branch_nets {
    if {[llength [[$block findNet $name] getITerms]] <= 2} continue
    set name
  }]
  if {[llength $trees]} {
    set branch_nets $trees
  }
}
if {[info exists macro_branch_buffers]} {
  clock_tree_synthesis -buf_list $macro_branch_buffers -root_buf $macro_branch_root_buffer -clk_nets $branch_nets {*}$cts_options
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $branch_nets {*}$cts_options
}
estimate_parasitics -placement

# ctl_clk against core_clk
# Both trees start at the south pins, but the ctl tree is built apart and
# reaches its registers earlier. Buffers on the functional input of the ctl
# mux delay the ctl tree to its scheduled offset from the core registers,
# and leave the shift tree as it is.
set clock_muxes [clock_muxes]
foreach candidate [dict keys $clock_muxes] {
  if {[dict get $clock_muxes $candidate] ne "ctl_clk"} continue
  foreach iterm [$candidate getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] eq "ctl_clk"} {
      set ctl_input $iterm
    }
  }
}
set core_mean [mean_clock_arrival core_clk slow]
set ctl_mean [mean_clock_arrival ctl_clk slow]
set step 15.0
for {set count 0} {$count < 8} {incr count} {
  set gap [expr {$core_mean + $ctl_clock_offset - $ctl_mean}]
  if {$gap < $step / 2} break
  buffer_before $ctl_input $clock_delay_buffer ctl_clk_delay
  set earlier $ctl_mean
  set ctl_mean [mean_clock_arrival ctl_clk slow]
  set step [expr {max($ctl_mean - $earlier, 1.0)}]
}
puts [format "cts: ctl registers at %+.1f ps from the core registers, after %d delay buffers" \
  [expr {$ctl_mean - $core_mean}] $count]

# SRAM pins to their offsets
proc scheduled_offset {iterm} {
  global macro_clock_schedule
  foreach {pattern pin offset} $macro_clock_schedule {
    if {[string match $pattern [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return $offset
    }
  }
  error "cts: [pin_name $iterm] has no offset in the skew schedule"
}

# late slew at a pin, the larger of both edges
proc pin_slew {iterm corner} {
  with_output_to_variable text {
    report_slews -scenes $corner -digits 3 [get_pins [pin_name $iterm]]
  }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "cts: no slew at [pin_name $iterm]"
  }
  expr {max($rise, $fall)}
}

# Where the level gives a choice of delay cells, each step tries every cell
# in one buffer and keeps the one that leaves the pin nearest its target, or
# none. A fixed cell moves a pin by 25 to 30 ps, which can overshoot the
# target by more than the step would gain.
proc remove_delay_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    set inst [$load getInst]
    if {$inst eq $buffer} continue
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $input
    $inst setDoNotTouch $kept
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc trim_to_offset {iterm driver_input target name} {
  global clock_delay_candidates schedule_tolerance
  set db [ord::get_db]
  set count 0
  set arrival [clock_arrival $iterm slow]
  while {$target - $arrival > $schedule_tolerance / 2.0 && $count < 8} {
    set buffer_name ${name}_$count
    buffer_before $driver_input [lindex $clock_delay_candidates 0] $buffer_name
    set buffer [[driver_of [$driver_input getNet]] getInst]
    $buffer setDoNotTouch 0
    set best ""
    set best_error [expr {abs($target - $arrival)}]
    foreach master $clock_delay_candidates {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs($target - [clock_arrival $iterm slow])}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    if {$best eq ""} {
      remove_delay_buffer $buffer
      break
    }
    $buffer swapMaster [$db findMaster $best]
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
    set arrival [clock_arrival $iterm slow]
    incr count
  }
  return $count
}

set register_means {}
set trimmed {}
foreach {iterm root} $macro_clocks {
  # A gated pin is measured at the macro behind its gate, and its delay
  # buffers go ahead of the gate.
  set gate_clock ""
  if {[dict exists $macro_gates $iterm]} {
    set gate_clock $iterm
    set iterm [dict get $macro_gates $iterm]
  }
  set clock [net_clock_port $root]
  if {![dict exists $register_means $clock]} {
    dict set register_means $clock [mean_clock_arrival $clock slow]
  }
  set offset [scheduled_offset $iterm]
  set target [expr {[dict get $register_means $clock] + $offset}]
  set arrival [clock_arrival $iterm slow]
  if {$gate_clock ne ""} {
    set driver_input $gate_clock
  } else {
    set driver_input [[[driver_of [$iterm getNet]] getInst] findITerm A]
  }
  if {[info exists clock_delay_candidates]} {
    regsub -all {[^A-Za-z0-9_]} [pin_name $iterm] _ name
    lappend trimmed [list $iterm $gate_clock $driver_input $target $offset $clock clock_delay_$name]
    continue
  }
  set step 15.0
  set count 0
  while {$target - $arrival > $step / 2 && $count < 8} {
    regsub -all {[^A-Za-z0-9_]} [pin_name $iterm] _ name
    buffer_before $driver_input $clock_delay_buffer clock_delay_$name
    set earlier $arrival
    set arrival [clock_arrival $iterm slow]
    set step [expr {max($arrival - $earlier, 1.0)}]
    incr count
  }
  if {$gate_clock ne ""} {
    puts [format "cts: %s at %+.1f ps from the %s registers (scheduled %+d), after %d delay buffers, gate %.1f ps, slew %.1f ps at SS" \
      [pin_name $iterm] [expr {$arrival - $target + $offset}] $clock $offset $count \
      [expr {$arrival - [clock_arrival $gate_clock slow]}] [pin_slew $iterm slow]]
    continue
  }
  puts [format "cts: %s at %+.1f ps from the %s registers (scheduled %+d), after %d delay buffers" \
    [pin_name $iterm] [expr {$arrival - $target + $offset}] $clock $offset $count]
}

# Each buffer also changes the load of the branch that it hangs on, so a
# second pass measures every pin again.
set counts {}
foreach pass {a b} {
  foreach entry $trimmed {
    lassign $entry iterm gate_clock driver_input target offset clock name
    dict incr counts $name [trim_to_offset $iterm $driver_input $target ${name}_$pass]
  }
}
foreach entry $trimmed {
  lassign $entry iterm gate_clock driver_input target offset clock name
  set arrival [clock_arrival $iterm slow]
  set shown [format "cts: %s at %+.1f ps from the %s registers (scheduled %+d), after %d delay buffers" \
    [pin_name $iterm] [expr {$arrival - $target + $offset}] $clock $offset [dict get $counts $name]]
  if {$gate_clock ne ""} {
    append shown [format ", gate %.1f ps, slew %.1f ps at SS" \
      [expr {$arrival - [clock_arrival $gate_clock slow]}] [pin_slew $iterm slow]]
  }
  puts $shown
}
detailed_placement
global_connect

# timing repair behind the tree, with the port budgets counted from the
# registers' mean clock arrival, and hold in both modes
read_sdc -mode func [dict get $::mode_sdc func]
add_reset_settling_aim
add_shift_mode
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
foreach corner [dict keys $corners] {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_stage cts
save_stage 4_cts
