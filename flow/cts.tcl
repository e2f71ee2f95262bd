source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/3_place.odb
load_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, balanced to
# their internal latency and far ahead of the registers. Their clock pins
# come off the net now and are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# clock tree
set cts_options {}
hook cts
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_options

# leaves of the tree below a root net, found through the tree's own buffers
proc tree_leaves {root} {
  global cts_buffers
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set cell [$iterm getInst]
      if {[[$cell getMaster] getName] in $cts_buffers} {
        lappend below [[$cell findITerm Y] getNet]
      }
    }
    if {[llength $below]} {
      lappend nets {*}$below
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

# distance from a pin to the nearest register pin on a net
proc distance_to_sinks {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found sx sy
    if {!$found} continue
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that drives the nearest leaf buffer, so that it is clocked at about the time
# of the registers around it and adds no load to their leaf.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach {iterm root} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set distance [distance_to_sinks $leaf $x $y]
    if {$distance eq ""} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $best
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm getIoType] eq "OUTPUT"} {
      set feed [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }

  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$feed getName], beside the leaf [$best getName]"
}
detailed_placement
global_connect

# timing repair behind the tree, with the port budgets counted from the
# registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
