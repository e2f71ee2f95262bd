source flow/settings.tcl
source flow/queries.tcl
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
set layout $::env(GATE_FAULT_DB)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set fault $::env(GATE_FAULT)
if {$fault ni {slew branch}} {
  error "macro_gate_faults: GATE_FAULT must be slew or branch, not $fault"
}

# clock gates that drive a macro clock pin, by name
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gates [[$driver getInst] getName] [$driver getInst]
    }
  }
}
if {![dict size $gates]} {
  error "macro_gate_faults: no clock gate drives a macro clock pin in $layout"
}
set gate [dict get $gates [lindex [lsort [dict keys $gates]] 0]]

# clock gates and their nets are dont-touch in the layout
set kept [$gate isDoNotTouch]
$gate setDoNotTouch 0

# The register clock gates' own cell, an RVT ICGx1, drives a macro clock pin
# at SS with a slew well over the kit's 320 ps.
if {$fault eq "slew"} {
  set small [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
  set was [[$gate getMaster] getName]
  if {![$gate swapMaster $small]} {
    error "macro_gate_faults: [$gate getName] cannot take ICGx1_ASAP7_75t_R"
  }
  puts "macro_gate_faults: [$gate getName] is now ICGx1_ASAP7_75t_R, was $was"
}

# the gate's clock pin onto the nearest register leaf of its own clock
if {$fault eq "branch"} {
  set clock_pin [$gate findITerm CLK]
  set clock [net_clock_port [$clock_pin getNet]]
  lassign [inst_centre $gate] x y
  set best ""
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} continue
    lassign [inst_centre [$driver getInst]] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best ne "" && $span >= [lindex $best 0]} continue
    if {[net_clock_port $net] ne $clock} continue
    set best [list $span $net $registers]
  }
  if {$best eq ""} {
    error "macro_gate_faults: no register leaf of $clock found"
  }
  lassign $best span leaf registers
  set was [[$clock_pin getNet] getName]
  [$clock_pin getNet] setDoNotTouch 0
  $leaf setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $leaf
  puts "macro_gate_faults: [$gate getName]/CLK moved from $was to [$leaf getName], which clocks $registers registers\
[format %.1f [ord::dbu_to_microns $span]] um away"
}

$gate setDoNotTouch $kept
write_db $::env(GATE_FAULT_OUT)
