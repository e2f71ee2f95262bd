source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_design $::env(FLOW_NETLIST)
load_constraints
set_dont_use $dont_use_cells

# outline
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_one_macro {master pattern x y orientation} {
  set insts [find_macros $master $pattern]
  if {[llength $insts] != 1} {
    error "floorplan: [llength $insts] instances of $master match $pattern"
  }
  set inst [lindex $insts 0]
  set name [$inst getName]

  # place_macro puts the pins on their tracks, which can push a macro past
  # the core edge by part of a track pitch; it then steps back one pitch
  set core [[ord::get_db_block] getCoreArea]
  set pitch 0.048
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $pitch}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $pitch}]
    } else {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

# LO tables in the west corners, flush with the core edge, pins turned east
# towards the mixers; the south one is the north one turned over
lassign [macro_size fakeram7_64x256] lo_width lo_height
place_one_macro fakeram7_64x256 *u_lo_table_0.* $x0 [expr {$y1 - $lo_height}] MY
place_one_macro fakeram7_64x256 *u_lo_table_1.* $x0 $y0 R180

# band filter tables on the east edge, band 0 north and band 1 south, pins
# facing west into the MAC pool between them
lassign [macro_size $table_master] table_width table_height
set table_x [expr {$x1 - $table_width}]
if {[info exists table_east_gap]} {
  set table_x [expr {$table_x - $table_east_gap}]
}
place_one_macro $table_master *u_taps_0.* $table_x [expr {$y1 - $table_height}] R0
place_one_macro $table_master *u_history_0.* $table_x [expr {$y1 - 2 * $table_height - $macro_gap}] R0
place_one_macro $table_master *u_taps_1.* $table_x $y0 MX
place_one_macro $table_master *u_history_1.* $table_x [expr {$y0 + $table_height + $macro_gap}] MX

# FIFO register file at the middle of the east edge, next to the stream pins
set middle_y [expr {($y0 + $y1) / 2}]
lassign [macro_size fakeregfile_128x64] fifo_width fifo_height
set fifo_y [expr {$middle_y - $fifo_height / 2}]
set fifo_x [expr {$x1 - $fifo_width}]
if {[info exists fifo_east_gap]} {
  set fifo_x [expr {$fifo_x - $fifo_east_gap}]
}
place_one_macro fakeregfile_128x64 *u_out_fifo_ram.* $fifo_x $fifo_y R0

# NCO table on the west side of the MAC pool, turned so that its pins face
# the pool and the rotation multipliers in it
lassign [macro_size fakeram7_256x32] nco_width nco_height
set nco_x [expr {$table_x - $macro_pin_halo - $nco_pool_width - $nco_width}]
place_one_macro fakeram7_256x32 *u_nco_table.* $nco_x [expr {$middle_y - $nco_height / 2}] MY

# pin-side keep-outs
# a band in front of each macro's pins is held at low density, so that the
# hold buffers of the macro inputs find room next to the pins
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [expr {max([ord::dbu_to_microns [$box yMin]] - $macro_halo, $y0)}]
  set top [expr {min([ord::dbu_to_microns [$box yMax]] + $macro_halo, $y1)}]
  if {[$inst getOrient] in {MY R180}} {
    create_blockage -region [list $right $bottom [expr {$right + $macro_pin_halo}] $top] -max_density 30
  } else {
    create_blockage -region [list [expr {$left - $macro_pin_halo}] $bottom $left $top] -max_density 30
  }
}

# pins
proc place_pin_row {ports layer edge from to} {
  global x0 y0 x1 y1 core_margin
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {$x1 + $core_margin}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {$y1 + $core_margin}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# west: band inputs between the LO tables, each bit of a lane beside the same
# bit of the other three bands, so that every band-select mux is local
set west_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane == 2} {
    foreach band {0 1 2 3} { lappend west_ports "band_valid\[$band\]" "band_enable\[$band\]" }
  }
  for {set bit 0} {$bit < 10} {incr bit} {
    foreach band {0 1 2 3} {
      lappend west_ports "band_data\[[expr {40 * $band + 10 * $lane + $bit}]\]"
    }
  }
}
place_pin_row $west_ports $pin_layer_vertical_edge west \
  [expr {$y0 + $lo_height + $west_corner_clearance}] [expr {$y1 - $lo_height - $west_corner_clearance}]

# north: the register port between the LO table and the band 0 tables
set north_ports {}
foreach group {aw w b ar r} {
  lappend north_ports {*}[port_names "s_axil_${group}*"]
}
place_pin_row $north_ports $pin_layer_horizontal_edge north \
  [expr {$x0 + $lo_width + $macro_pin_halo}] [expr {$table_x - $macro_pin_halo}]

# east: the stream on both sides of the FIFO, between the band tables, with
# its clock and reset next to the FIFO's south end
set stream_data [port_names {m_axis_tdata[*]}]
set south_stream [concat [lrange $stream_data 0 31] {m_axis_tvalid m_axis_tready acq_clk acq_rst_n}]
place_pin_row $south_stream $pin_layer_vertical_edge east \
  [expr {$y0 + 2 * $table_height + $macro_gap + $macro_halo}] [expr {$fifo_y - $macro_halo}]
place_pin_row [lrange $stream_data 32 end] $pin_layer_vertical_edge east \
  [expr {$fifo_y + $fifo_height + $macro_halo}] [expr {$y1 - 2 * $table_height - $macro_gap - $macro_halo}]

# south: the three clocks side by side at the middle, where the clock muxes sit
set middle [expr {($x0 + $x1) / 2}]
place_pin_row {ctl_clk core_clk scan_clk} $pin_layer_horizontal_edge south \
  [expr {$middle - 1.5 * $clock_pin_pitch}] [expr {$middle + 1.5 * $clock_pin_pitch}]
set south_west [concat {core_rst_n ctl_rst_n scan_mode scan_en} [port_names {scan_in[*]}]]
place_pin_row $south_west $pin_layer_horizontal_edge south \
  [expr {$x0 + $lo_width + $macro_pin_halo}] [expr {$middle - 3 * $clock_pin_pitch}]
place_pin_row [port_names {scan_out[*]}] $pin_layer_horizontal_edge south \
  [expr {$middle + 3 * $clock_pin_pitch}] [expr {$table_x - $macro_pin_halo}]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_tap_halo -halo_width_y $macro_tap_halo

source $flow_dir/pdn.tcl

# scan flops
swap_scan_flops

hook floorplan
report_stage floorplan
save_stage 2_floorplan
