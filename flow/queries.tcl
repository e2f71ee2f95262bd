# LEF of a macro: the kit's, or the flow's run-time copy
proc macro_lef {master} {
  global lef_dir lef_copies
  if {$master in $lef_copies} {
    return $::env(FLOW_BUILD)/kit/$master.lef
  }
  return $lef_dir/$master.lef
}

proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the net on an output pin, made if the netlist left the pin open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a register's clock pin, traced back through buffers,
# inverters, clock gates and the clock mux; the mux is followed on its
# functional input, so the answer is the register's clock in functional mode.
proc clock_port_of {inst} {
  net_clock_port [[$inst findITerm CLK] getNet]
}

proc net_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input ""
    foreach pin {CLK A1 A} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the port behind a net, traced back through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The clock muxes are the cells that scan_clk reaches through buffers and
# inverters. Each comes with the clock port that it passes in functional mode,
# found on its other inputs.
proc clock_muxes {} {
  set muxes {}
  set nets [list [port_net scan_clk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        set port [source_port [$input getNet]]
        if {$port ni {"" scan_clk scan_mode}} {
          dict set muxes $inst $port
        }
      }
    }
  }
  return $muxes
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a first stage of a two-stage synchronizer, whose name ends in .stage1[n]
# (the database keeps the brackets of such names escaped)
proc is_first_stage {name} {
  regexp {\.stage1\\?\[} $name
}

proc second_stage_name {name} {
  string map {.stage1 .stage2} $name
}
