# A block wire on M4 that ends 40 nm short of the pin-side end of a supply
# stripe of the register file's view, where the rule asks 72 nm beside a wide
# stripe. Written as a DEF for the kit view check, which must refuse it.
source [file join [file dirname [info script]] .. .. flow setup.tcl]

set final_def $::env(CHECK_DEF)
set fault_def $::env(FAULT_DEF)
set master_name fakeregfile_128x64

read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set copies [dict create]
foreach file [split [expr {[info exists ::env(CHECK_COPIES)] ? $::env(CHECK_COPIES) : ""}]] {
  if {$file ne ""} {
    dict set copies [file rootname [file tail $file]] $file
  }
}
foreach master $macro_masters {
  if {[dict exists $copies $master]} {
    read_lef [dict get $copies $master]
  } else {
    read_lef $lef_dir/$master.lef
  }
}
read_def $final_def

set block [ord::get_db_block]
set inst [lindex [find_macros $master_name *] 0]
if {$inst eq ""} {
  puts "no $master_name in $final_def"
  exit 1
}

# the first M4 box of the VDD pin, placed
set stripe ""
foreach mpin [[[$inst getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M4"} {
      set stripe [$box getBox]
      break
    }
  }
  if {$stripe ne ""} break
}
if {$stripe eq ""} {
  puts "no M4 stripe in the view of $master_name"
  exit 1
}
[$inst getTransform] apply $stripe

# the stripe end on the side of the signal pins
set pin_x {}
foreach mterm [[$inst getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set rect [$mterm getBBox]
  [$inst getTransform] apply $rect
  lappend pin_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
}
set pins_west [expr {[tcl::mathfunc::min {*}$pin_x] < [$stripe xMin]}]
set gap [ord::microns_to_dbu 0.040]
set length [ord::microns_to_dbu 0.300]
set y [expr {([$stripe yMin] + [$stripe yMax]) / 2}]
if {$pins_west} {
  set end [expr {[$stripe xMin] - $gap}]
  set start [expr {$end - $length}]
} else {
  set start [expr {[$stripe xMax] + $gap}]
  set end [expr {$start + $length}]
}

# wire of its own net, so that no other route changes
set layer [[ord::get_db_tech] findLayer M4]
set half_width [expr {[$layer getWidth] / 2}]
set net [odb::dbNet_create $block kit_view_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [expr {$start + $half_width}] $y
$encoder addPoint [expr {$end - $half_width}] $y
$encoder end

puts [format "kit_view_fault: M4 wire (%.3f %.3f) to (%.3f %.3f) um beside the VDD stripe of %s at (%.3f %.3f) to (%.3f %.3f) um" \
  [ord::dbu_to_microns $start] [ord::dbu_to_microns $y] [ord::dbu_to_microns $end] [ord::dbu_to_microns $y] \
  [$inst getName] [ord::dbu_to_microns [$stripe xMin]] [ord::dbu_to_microns [$stripe yMin]] \
  [ord::dbu_to_microns [$stripe xMax]] [ord::dbu_to_microns [$stripe yMax]]]
write_def $fault_def
