# deliberate test fault: a floorplan whose cells fill one point less of the core
source [file join [file dirname [info script]] .. .. flow setup.tcl]
load_design $::env(FAULT_INPUT)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set removed 0.0
foreach inst [$block getInsts] {
  if {$removed >= 0.01 * $core_area} break
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set removed [expr {$removed + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  odb::dbInst_destroy $inst
}
puts [format "utilization fault: %.1f um2 of cells removed from a core of %.1f um2" $removed $core_area]
file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
