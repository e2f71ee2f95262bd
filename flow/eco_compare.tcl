set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh eco_compare.tcl NEW_NETLIST OLD_NETLIST DESCRIPTION EDITS"
  exit 2
}
lassign $argv new_file old_file description edits_file
source $description

proc fail {text} {
  puts stderr "eco compare: $text"
  exit 1
}

# pin directions of every cell and macro
proc read_directions {file} {
  global directions
  set channel [open $file]
  set master ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
      dict set directions $master $pin $direction
    }
  }
  close $channel
}

set directions {}
foreach {flavour tag} $vt_tags {
  read_directions $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_directions $lef_dir/$master.lef
}

proc direction {master pin} {
  global directions
  if {![dict exists $directions $master $pin]} {
    fail "no direction known for pin $pin of $master"
  }
  dict get $directions $master $pin
}

proc kind_of {master} {
  global macro_masters
  if {$master in $macro_masters} {
    return macro
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    return register
  }
  if {[regexp {^ICG} $master]} {
    return clock_gate
  }
  if {[regexp {^TIE} $master]} {
    return tie
  }
  return logic
}

# a net or instance name as written, without the escape and its closing space
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

proc port_bits {range name} {
  if {$range eq ""} {
    return [list $name]
  }
  regexp {\[(\d+):(\d+)\]} $range -> high low
  set bits {}
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# A flat netlist of cell instances with named pins. Each netlist becomes a
# dict: master and pins of each instance, driver and loads of each net,
# and the ports of each direction.
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text

  set netlist [dict create masters {} pins {} drivers {} inputs {} outputs {} aliases {}]
  set loads {}
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq "" || [regexp {^(module|endmodule|wire)\M} $statement]} {
      set statement [regsub {^endmodule\s*} $statement {}]
      if {$statement eq "" || [regexp {^(module|wire)\M} $statement]} continue
    }
    if {[regexp {^(input|output)\s*(\[\d+:\d+\])?\s*(.+)$} $statement -> way range names]} {
      foreach name [split $names ,] {
        foreach bit [port_bits $range [plain_name $name]] {
          dict lappend netlist ${way}s $bit
          if {$way eq "input"} {
            dict set netlist drivers $bit [list port $bit]
          } else {
            dict lappend loads $bit [list port $bit]
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      dict set netlist aliases [plain_name $left] [plain_name $right]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
      fail "$file: statement not understood: [string range $statement 0 120]"
    }
    set name [plain_name $name]
    dict set netlist masters $name $master
    set pins {}
    foreach {all pin expression} [regexp -all -inline {\.(\\?[\w\[\]]+)\s*\(([^()]*)\)} $body] {
      set pin [plain_name $pin]
      set expression [string trim $expression]
      # a bus pin of a macro, its highest bit first
      if {[string index $expression 0] eq "\{"} {
        set nets [split [string trim $expression "{} "] ,]
        set bit [llength $nets]
        set bits {}
        foreach net $nets {
          lappend bits "$pin\[[incr bit -1]\]" $net
        }
      } else {
        set bits [list $pin $expression]
      }
      foreach {pin net} $bits {
        set net [plain_name $net]
        if {$net eq ""} continue
        if {[regexp {^\d+'b} $net]} {
          fail "$file: $name/$pin is tied to a constant, which the edit list cannot carry"
        }
        lappend pins $pin $net
        if {[direction $master $pin] eq "OUTPUT"} {
          dict set netlist drivers $net [list inst $name $pin]
        } else {
          dict lappend loads $net [list inst $name $pin]
        }
      }
    }
    dict set netlist pins $name $pins
  }
  dict set netlist loads $loads
  return $netlist
}

# the net that an assign statement stands for
proc resolve {netlist net} {
  set aliases [dict get $netlist aliases]
  for {set depth 0} {$depth < 8 && [dict exists $aliases $net]} {incr depth} {
    set net [dict get $aliases $net]
  }
  return $net
}

proc pin_net {netlist inst pin} {
  set pins [dict get $netlist pins $inst]
  if {![dict exists $pins $pin]} {
    return ""
  }
  dict get $pins $pin
}

proc registers_of {netlist} {
  set found {}
  dict for {name master} [dict get $netlist masters] {
    if {[kind_of $master] eq "register"} {
      lappend found $name
    }
  }
  return $found
}

set new [read_netlist $new_file]
set old [read_netlist $old_file]
puts "eco compare: new netlist $new_file, [dict size [dict get $new masters]] cells"
puts "eco compare: old netlist $old_file, [dict size [dict get $old masters]] cells"

# endpoints: registers only in the new netlist, and the registers of the
# description whose fan-in changed
set new_registers [registers_of $new]
set old_registers [registers_of $old]
set old_masters [dict get $old masters]
set added {}
foreach name $new_registers {
  if {![dict exists $old_masters $name]} {
    lappend added $name
  }
}
set missing {}
foreach name $old_registers {
  if {![dict exists $new masters $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "registers of the old netlist missing from the new one: [join [lrange $missing 0 9] {, }]"
}
set changed {}
foreach pattern $changed_registers {
  set matched [lsearch -all -inline -regexp $new_registers $pattern]
  if {![llength $matched]} {
    fail "pattern $pattern matches no register of the new netlist"
  }
  foreach name $matched {
    if {$name in $added} {
      fail "$name is new, not changed"
    }
    lappend changed $name
  }
}
set endpoints [concat $added $changed]

# Fan-in cones in the new netlist, back to the registers that both netlists
# have, the ports and the macro outputs. The added registers are inside.
set cone_cells {}
set boundaries {}
set visited {}
set pending {}
foreach name $endpoints {
  set master [dict get $new masters $name]
  foreach {pin net} [dict get $new pins $name] {
    if {$pin ne "CLK" && [direction $master $pin] eq "INPUT"} {
      lappend pending [resolve $new $net]
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  if {![dict exists $new drivers $net]} {
    fail "net $net of the new netlist has no driver"
  }
  set driver [dict get $new drivers $net]
  if {[lindex $driver 0] eq "port"} {
    dict set boundaries $net [list port [lindex $driver 1]]
    continue
  }
  lassign $driver - inst pin
  set master [dict get $new masters $inst]
  switch -- [kind_of $master] {
    register {
      if {$inst ni $added} {
        dict set boundaries $net [list pin $inst $pin]
      }
    }
    macro - clock_gate {
      dict set boundaries $net [list pin $inst $pin]
    }
    default {
      dict set cone_cells $inst $master
      foreach {input input_net} [dict get $new pins $inst] {
        if {[direction $master $input] eq "INPUT"} {
          lappend pending [resolve $new $input_net]
        }
      }
    }
  }
}

# every boundary must stand in the old netlist as well
dict for {net boundary} $boundaries {
  lassign $boundary kind name pin
  if {$kind eq "port"} {
    if {$name ni [dict get $old inputs]} {
      fail "port $name is not an input of the old netlist"
    }
  } elseif {![dict exists $old_masters $name]} {
    fail "cell $name, which drives $net, is not in the old netlist"
  }
}

# An input port reaches the old logic through its port buffer, so a cone
# takes the buffer's output instead.
dict for {net boundary} $boundaries {
  lassign $boundary kind name
  if {$kind ne "port"} continue
  set loads [dict get $old loads $name]
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "inst"} {
    set buffer [lindex $loads 0 1]
    if {[regexp {^BUF} [dict get $old_masters $buffer]]} {
      dict set boundaries $net [list pin $buffer Y]
    }
  }
}

# A cone cell whose inputs all meet old nets is taken from the old netlist
# where a cell of the same function reads the same nets on the same pins.
# Its output then counts as a boundary, and the cells above it may follow.
proc function_of {master} {
  regsub {x[p0-9]+f?_ASAP7_75t_\w+$} $master {} function
  return $function
}

proc input_key {function pins} {
  set pairs {}
  foreach {pin net} $pins {
    lappend pairs "$pin=$net"
  }
  return "$function [lsort $pairs]"
}

set old_index {}
dict for {inst master} $old_masters {
  if {[kind_of $master] ne "logic"} continue
  set inputs {}
  foreach {pin net} [dict get $old pins $inst] {
    if {[direction $master $pin] eq "INPUT"} {
      lappend inputs $pin [resolve $old $net]
    }
  }
  dict set old_index [input_key [function_of $master] $inputs] $inst
}

proc old_net {boundary} {
  global old
  lassign $boundary kind name pin
  if {$kind eq "port"} {
    return $name
  }
  resolve $old [pin_net $old $name $pin]
}

set reused {}
set changes 1
while {$changes} {
  set changes 0
  dict for {inst master} $cone_cells {
    set inputs {}
    set output ""
    set complete 1
    foreach {pin net} [dict get $new pins $inst] {
      set net [resolve $new $net]
      if {[direction $master $pin] ne "INPUT"} {
        set output [list $pin $net]
      } elseif {[dict exists $boundaries $net]} {
        lappend inputs $pin [old_net [dict get $boundaries $net]]
      } else {
        set complete 0
      }
    }
    if {!$complete || $output eq ""} continue
    set key [input_key [function_of $master] $inputs]
    if {![dict exists $old_index $key]} continue
    set match [dict get $old_index $key]
    if {![dict exists [dict get $old pins $match] [lindex $output 0]]} continue
    dict set boundaries [lindex $output 1] [list pin $match [lindex $output 0]]
    dict set reused $inst $match
    dict unset cone_cells $inst
    set changes 1
  }
}

# the added registers may feed only the cones, or the patch reaches an
# endpoint that the description leaves out
foreach name $added {
  set master [dict get $new masters $name]
  foreach {pin net} [dict get $new pins $name] {
    if {[direction $master $pin] ne "OUTPUT"} continue
    set net [resolve $new $net]
    foreach load [dict get $new loads $net] {
      lassign $load kind inst
      if {$kind eq "port" || !([dict exists $cone_cells $inst] || $inst in $endpoints)} {
        fail "$name feeds $inst, which is outside the changed logic"
      }
    }
  }
}

# clock of each added register: the first cell behind its clock pin that is
# not a buffer, which both netlists have
proc clock_source {netlist inst} {
  set net [resolve $netlist [pin_net $netlist $inst CLK]]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [dict get $netlist drivers $net]
    if {[lindex $driver 0] eq "port"} {
      return [list port [lindex $driver 1]]
    }
    lassign $driver - cell pin
    set master [dict get $netlist masters $cell]
    if {![regexp {^BUF} $master]} {
      return [list pin $cell $pin]
    }
    set net [resolve $netlist [pin_net $netlist $cell A]]
  }
  fail "no clock source found for $inst"
}

# names in the database
proc new_name {name} {
  global name_prefix
  regsub -all {[^A-Za-z0-9]+} $name _ name
  return $name_prefix[string trim $name _]
}

set edits {}
foreach name $added {
  lappend edits [list register $name [dict get $new masters $name]]
  set source [clock_source $new $name]
  if {[lindex $source 0] eq "pin" && ![dict exists $old_masters [lindex $source 1]]} {
    fail "clock source [lindex $source 1] of $name is not in the old netlist"
  }
  lappend edits [list clock $name {*}$source]
}
dict for {inst master} $cone_cells {
  lappend edits [list cell [new_name $inst] $master]
}

# nets inside the cones are made anew, the others are found by a pin of the
# old netlist's cells
proc net_reference {net} {
  global boundaries
  if {[dict exists $boundaries $net]} {
    return [dict get $boundaries $net]
  }
  return [list new [new_name net_$net]]
}

set new_nets {}
set connected {}
foreach name [concat $endpoints [dict keys $cone_cells]] {
  set master [dict get $new masters $name]
  set target [expr {[dict exists $cone_cells $name] ? [new_name $name] : $name}]
  foreach {pin net} [dict get $new pins $name] {
    if {$pin eq "CLK" && [kind_of $master] eq "register"} continue
    # a changed register keeps all but its data inputs
    if {$name in $changed && [direction $master $pin] ne "INPUT"} continue
    set net [resolve $new $net]
    if {[direction $master $pin] eq "OUTPUT" && [llength [dict get $new loads $net]] == 0} continue
    set reference [net_reference $net]
    if {[lindex $reference 0] eq "new"} {
      dict set new_nets [lindex $reference 1] 1
    } else {
      dict set connected $reference 1
    }
    if {$name in $changed} {
      lappend edits [list cut $name $pin]
    }
    lappend edits [list connect $target $pin {*}$reference]
  }
}
foreach net [dict keys $new_nets] {
  set edits [linsert $edits 0 [list net $net]]
}

# Gates of the old netlist that the cut leaves without a load: the old data
# cones of the changed registers, as far as nothing else reads them
set old_loads [dict get $old loads]
set swept {}
set pending {}
foreach name $changed {
  set master [dict get $old_masters $name]
  foreach {pin net} [dict get $old pins $name] {
    if {$pin ni {CLK SE SI} && [direction $master $pin] eq "INPUT"} {
      set net [resolve $old $net]
      dict set old_loads $net [lsearch -all -inline -not -exact [dict get $old_loads $net] [list inst $name $pin]]
      lappend pending $net
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[llength [dict get $old_loads $net]] || ![dict exists $old drivers $net]} continue
  set driver [dict get $old drivers $net]
  if {[lindex $driver 0] ne "inst"} continue
  set inst [lindex $driver 1]
  set master [dict get $old_masters $inst]
  if {[kind_of $master] ni {logic tie} || [dict exists $swept $inst] || $inst in [dict values $reused]} continue
  dict set swept $inst $master
  foreach {pin input_net} [dict get $old pins $inst] {
    if {[direction $master $pin] eq "INPUT"} {
      set input_net [resolve $old $input_net]
      dict set old_loads $input_net [lsearch -all -inline -not -exact [dict get $old_loads $input_net] [list inst $inst $pin]]
      lappend pending $input_net
    }
  }
}
dict for {inst master} $swept {
  lappend edits [list expect_swept $inst $master]
}

# old nets that keep a driver and a load but gain or lose pins
set changed_nets [dict keys $connected]
dict for {net loads} $old_loads {
  if {![llength $loads] || ![dict exists $old drivers $net]} continue
  if {[llength $loads] != [llength [dict get $old loads $net]]} {
    set driver [dict get $old drivers $net]
    if {[lindex $driver 0] eq "inst" && [dict exists $swept [lindex $driver 1]]} continue
    lappend changed_nets [list net $net]
  }
}

set channel [open $edits_file w]
puts $channel [join $edits \n]
close $channel

# counts before any layout change
proc by_kind {cells} {
  set counts {}
  dict for {name master} $cells {
    regsub {_ASAP7_75t_\w+$} $master {} kind
    dict incr counts $kind
  }
  set text {}
  foreach kind [lsort [dict keys $counts]] {
    lappend text "$kind [dict get $counts $kind]"
  }
  join $text ", "
}

set reused_cells {}
dict for {inst match} $reused {
  dict set reused_cells $match [dict get $old_masters $match]
}
set added_cells {}
foreach name $added {
  dict set added_cells $name [dict get $new masters $name]
}
set starts {}
foreach boundary [dict keys $connected] {
  lassign $boundary kind name
  if {$kind eq "port" || [regexp {^BUF} [dict get $old_masters $name]]} {
    dict incr starts ports
  } else {
    dict incr starts [kind_of [dict get $old_masters $name]]
  }
}
puts "eco compare: registers added [llength $added] ([by_kind $added_cells]), each to take its scan twin"
puts "eco compare: registers with a changed fan-in [llength $changed]"
puts "eco compare: logic cells added [dict size $cone_cells] ([by_kind $cone_cells])"
puts "eco compare: cells added [expr {[llength $added] + [dict size $cone_cells]}]"
puts "eco compare: logic cells taken from the old netlist [dict size $reused] ([by_kind $reused_cells])"
puts "eco compare: cones start at old nets of [join [lmap {kind count} $starts {list $count $kind}] {, }]"
puts "eco compare: new nets [dict size $new_nets], old nets that gain loads [dict size $connected]"
puts "eco compare: old nets whose pins change [llength $changed_nets], and up to three for each added register (clock, scan enable, scan chain)"
puts "eco compare: old data pins cut [llength $changed], old gates left without a load [dict size $swept] ([by_kind $swept])"
puts "eco compare: edit list $edits_file, [llength $edits] lines"
