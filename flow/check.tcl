source [file join [file dirname [info script]] setup.tcl]

# The placed design against its constraints, read as sign-off reads them,
# with scan_en held; the run stops at the first fault.
set mode $::env(CHECK_MODE)
load_design $build_dir/3_place.odb
source $platform_dir/setRC.tcl
read_sdc [dict get $mode_sdc $mode]
estimate_parasitics -placement

# unconstrained endpoints
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
puts $text

# Spare flops have their clock pins tied, so they alone may stand unclocked.
if {[regexp {Warning: There are (\d+) unclocked register/latch pins\.\n((?:  \S+\n?)*)} $text section count pins]} {
  if {[llength $pins] == $count && ![llength [lsearch -all -not -glob $pins spare_*/CLK]]} {
    set text [string map [list $section ""] $text]
    puts "check: the $count unclocked registers are spare flops"
  }
}
if {[regexp {Warning} $text]} {
  error "check: $mode mode has unconstrained endpoints, unclocked registers or loops"
}

# macros: placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "check: macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check: macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "check: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "check: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros placed legally"

# standard cells
check_placement -verbose

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "check: $mode mode passed"
