# The polarity of scan_en on a net: 0 for scan_en, 1 for its inverse, "" for
# neither. Repair rebuffers the scan_en tree with inverter pairs as well as
# buffers, so both count as copies.
proc scan_en_polarity {net} {
  set polarity 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" ? $polarity : ""}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set polarity [expr {1 - $polarity}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The scan data pin of a mux made of an AO22: one term has scan_en on one
# pin and scan data on the other, the other term has the inverted scan_en.
# An AO22 that has scan_en or its inverse without making such a mux gives
# "broken", any other gives "".
proc scan_mux_data_pin {inst} {
  set data {}
  set inverse 0
  set touched 0
  foreach term {{A1 A2} {B1 B2}} {
    lassign $term first second
    set enabled ""
    set inverted 0
    foreach {select other} [list $first $second $second $first] {
      set net [[$inst findITerm $select] getNet]
      set polarity [expr {$net eq "NULL" ? "" : [scan_en_polarity $net]}]
      if {$polarity eq "0"} {
        set enabled $other
      } elseif {$polarity eq "1"} {
        set inverted 1
      }
    }
    if {$enabled ne "" && !$inverted} {
      lappend data $enabled
    } elseif {$inverted && $enabled eq ""} {
      incr inverse
    }
    if {$enabled ne "" || $inverted} {
      set touched 1
    }
  }
  if {[llength $data] == 1 && $inverse == 1} {
    return [lindex $data 0]
  }
  expr {$touched ? "broken" : ""}
}

# Instances whose pin is on the net, also behind repair buffers and
# inverters. Scan inputs are also followed through a scan mux to the D pin of
# a plain flop, a spare flop stitched in by a metal-only ECO. What stopped the
# search at a mux is left in mux_notes.
proc loads_on {net pin} {
  global mux_notes
  set mux_notes {}
  set found {}
  set nets [list [list $net $pin]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net wanted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets [list $out $wanted]
        }
      } elseif {$wanted eq "SI" && [string match AO22* $master]} {
        set data [scan_mux_data_pin $inst]
        if {$data eq $name} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend nets [list $out D]
          }
        } elseif {$data eq "broken"} {
          lappend mux_notes "meets [$inst getName], whose terms are not selected by scan_en and its inverse"
        } elseif {$data ne ""} {
          lappend mux_notes "enters the mux [$inst getName] at $name, not at its scan data pin $data"
        }
      } elseif {$name eq $wanted && ($wanted ne "D" || [string match DFFHQN* $master])} {
        lappend found $inst
      }
    }
  }
  return $found
}

# the port that a net reaches through buffers
proc port_ahead {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Follows scan chain INDEX from its scan_in port and gives the flops in
# order, what stopped it if anything, and the gate that drives its scan_out
# port. A flop already in the global dict chained stops it too.
proc trace_chain {index} {
  global chained mux_notes
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} "has no net on scan_in\[$index\]" ""]
  }
  set net [$bterm getNet]
  set chain {}
  while 1 {
    set next [loads_on $net SI]
    if {[llength $next] > 1} {
      return [list $chain "branches at [$net getName]" ""]
    }
    if {![llength $next]} break
    set flop [lindex $next 0]
    if {[dict exists $chained $flop]} {
      return [list $chain "meets [$flop getName] twice" ""]
    }
    dict set chained $flop $index
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $chain "ends at the open output of [$flop getName]" ""]
    }
  }
  set notes $mux_notes
  if {![llength $chain]} {
    return [list {} [expr {[llength $notes] ? [lindex $notes 0] : "is empty"}] ""]
  }
  foreach gate [loads_on $net A] {
    set output [$gate findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [port_ahead [$output getNet]] eq "scan_out\[$index\]"} {
      return [list $chain "" $gate]
    }
  }
  if {[llength $notes]} {
    return [list $chain [lindex $notes 0] ""]
  }
  list $chain "does not reach scan_out\[$index\]" ""
}

# a net that a tie cell drives, or none
proc on_tie {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}
