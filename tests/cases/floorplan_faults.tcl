source flow/settings.tcl
source flow/queries.tcl
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_def $::env(FLOW_BUILD)/3_place.def
set block [ord::get_db_block]

# band_data[0] moved to the north edge
set pin [lindex [[$block findBTerm {band_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set x [expr {[[$block getDieArea] xMax] / 2}]
set y [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {$y - 48}] [expr {$x + 12}] $y

# LO table in the north-west corner turned to R0, pins to the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$inst getBBox] yMax] > [[$block getCoreArea] yMax] - 100} {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
  }
}

# a cell moved next to the south-east table
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMax] - 17200}] [expr {[$core yMin] + 270}]
    break
  }
}

# a scan chain cut where one flop feeds the next
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_in [$inst findITerm SI]
  set driver ""
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    $scan_in disconnect
    break
  }
}

# the core clock mux moved to the middle of the die
dict for {mux port} [clock_muxes] {
  if {$port eq "core_clk"} {
    set die [$block getDieArea]
    $mux setPlacementStatus PLACED
    $mux setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]
  }
}

# the floorplan check must refuse this placement
write_def $::env(FLOW_BUILD)/floorplan_faults.def
