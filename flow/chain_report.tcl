source flow/settings.tcl
source flow/queries.tcl
source constraints/scan_chains.tcl
source scripts/scan_trace.tcl

read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
set layout $::env(CHAIN_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# Chains as they stand in the layout, in the lines that the stitching writes
# to the placement log, so that the shift simulation of a layout changed
# after placement reads its own lengths.
set chained {}
set lines {}
set failures 0
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set clock [lindex $scan_chain_clocks $index]
  lassign [trace_chain $index] chain problem gate
  if {$problem eq ""} {
    foreach flop $chain {
      set domain [clock_port_of $flop]
      if {$domain ne $clock} {
        set problem "holds [$flop getName] of [expr {$domain eq "" ? "no clock" : $domain}]"
        break
      }
    }
  }
  if {$problem ne ""} {
    lappend lines "FAIL scan chain $index $problem"
    incr failures
    continue
  }
  set spares [llength [lsearch -all -glob [lmap flop $chain {$flop getName}] spare_*]]
  lappend lines "scan: chain $index on $clock, [llength $chain] flops"
  if {$spares} {
    lappend lines "scan: chain $index holds $spares spare flops"
  }
}

set channel [open $::env(CHAIN_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} {
  puts "chain report: $failures chains not traced"
  exit 1
}
puts "chain report: [llength $scan_chain_clocks] chains of $layout"
