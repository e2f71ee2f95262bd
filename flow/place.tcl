source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

load_design $build_dir/2_floorplan.odb
load_constraints
add_reset_settling_aim
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# Where the settings ask for it, repair leaves the scan_clk net to the clock
# muxes alone, from here and, once the port has its root buffer, behind it.
# A repair buffer on it can put the muxes at the south pins behind a detour
# with a slow edge, and their shift trees late.
set clock_muxes [clock_muxes]
set scan_clock_fixed [expr {[info exists scan_clock_root_net_fixed] && $scan_clock_root_net_fixed}]
if {$scan_clock_fixed} {
  [port_net scan_clk] setDoNotTouch 1
}
hook place
global_placement -timing_driven -density $place_density

# spare cells, where the grade's settings ask for them
if {[info exists spare_cells]} {
  insert_spare_cells
}

# the pin-side keep-outs only steer global placement; hold buffers use the room later
set block [ord::get_db_block]
set db [ord::get_db]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Each clock mux stands at the pin of the clock that it passes in functional
# mode, so that a tree starts at the same point in both modes.
set core [$block getCoreArea]
dict for {mux port} $clock_muxes {
  set pin [[$block findBTerm $port] getBBox]
  set master [$mux getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $mux setLocation $x $y
  puts "place: clock mux [$mux getName] at the $port pin"
}

# scan chains, stitched by where the registers landed
stitch_scan_chains
global_connect

# port buffers
if {$scan_clock_fixed} {
  [port_net scan_clk] setDoNotTouch 0
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes by the ports that case analysis holds in the functional
# constraints (scan_mode and the gated scan_out)
buffer_bare_ports

# The clock muxes and the buffer of scan_clk are on the clock trees, so they
# take the tree's cells: the low threshold flavour, and a root buffer for
# scan_clk, which drives all three muxes.
dict for {mux port} $clock_muxes {
  regsub {_[A-Z]+$} [[$mux getMaster] getName] _L flavour
  $mux swapMaster [$db findMaster $flavour]
}
foreach iterm [[port_net scan_clk] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    set buffer [$iterm getInst]
    $buffer swapMaster [$db findMaster $cts_root_buffer]
    $buffer setDoNotTouch 1
    set scan_clock_root $buffer
  }
}
if {$scan_clock_fixed} {
  foreach iterm [$scan_clock_root getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Repair must neither size nor copy a clock mux, or copies would take scan_clk
# from different nets and skew the shift tree. The mark comes after the port
# buffers, which cannot be put in front of a marked cell.
dict for {mux port} $clock_muxes {
  $mux setDoNotTouch 1
}
estimate_parasitics -placement

# electrical repair, which also builds the scan_en tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# legal placement
detailed_placement
optimize_mirroring
foreach mux [dict keys $clock_muxes] {
  $mux setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage 3_place
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v
