proc give_up {text} {
  puts "ir_standin: error: $text"
  exit 1
}

foreach name {STANDIN_LEFS STANDIN_DEF STANDIN_RC STANDIN_FOLDER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set folder $::env(STANDIN_FOLDER)
foreach file [concat $::env(STANDIN_LEFS) \
    [list $::env(STANDIN_DEF) $::env(STANDIN_RC) $folder/instances.power $folder/supply $folder/VDD.vsrc $folder/VSS.vsrc]] {
  if {![file isfile $file]} {
    give_up "$file: missing"
  }
}

# layout
# No Liberty is read. With the cells' Liberty loaded, the analysis takes each
# cell's current from its own power estimate at default activity and ignores
# the power set below, although its report still sums that power.
foreach lef $::env(STANDIN_LEFS) {
  read_lef $lef
}
read_def $::env(STANDIN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# resistance of each layer
# The kit's RC file gives each routing layer per um of a wire of the layer's
# default width, in kohm, and each cut per via. M8 and M9 are not in it, and
# take the 0.4 ohm per square of the Alkes-DDC floorplan, section Static drop.
set top_sheet 0.4
set wire_rc {}
set via_rc {}
set handle [open $::env(STANDIN_RC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set wire_rc $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set via_rc $layer $value
  }
}
close $handle
set dbu [$tech getDbUnitsPerMicron]
set top_level [[$tech findLayer M9] getRoutingLevel]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    if {[dict exists $wire_rc $name]} {
      set sheet [expr {[dict get $wire_rc $name] * 1000.0 * [$layer getWidth] / $dbu}]
    } elseif {$name in {M8 M9}} {
      set sheet $top_sheet
    } else {
      give_up "no resistance for routing layer $name"
    }
    $layer setResistance $sheet
    puts [format "layer %-3s %.4f ohm per square" $name $sheet]
  } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
      && [[$layer getLowerLayer] getType] eq "ROUTING" && [[$layer getUpperLayer] getRoutingLevel] <= $top_level} {
    if {![dict exists $via_rc $name]} {
      give_up "no resistance for cut layer $name"
    }
    set cut [expr {[dict get $via_rc $name] * 1000.0}]
    $layer setResistance $cut
    puts [format "layer %-3s %.2f ohm per cut" $name $cut]
  }
}

# instance power
set handle [open $folder/supply]
set supply [string trim [read $handle]]
close $handle
if {![string is double -strict $supply] || $supply <= 0} {
  give_up "$folder/supply: not a voltage: $supply"
}
set db_names {}
foreach inst [$block getInsts] {
  dict set db_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set handle [open $folder/instances.power]
set count 0
set total 0.0
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name power
  if {![dict exists $db_names $name] || ![string is double -strict $power]} {
    give_up "$folder/instances.power: cannot place line '$line'"
  }
  set_pdnsim_inst_power -inst [dict get $db_names $name] -power $power
  incr count
  set total [expr {$total + $power}]
}
close $handle
if {$count != [dict size $db_names]} {
  give_up "$folder/instances.power: $count instances, the layout has [dict size $db_names]"
}
puts [format "instance power: %d instances, %.3f mW" $count [expr {$total * 1e3}]]

# drop from the bump feed points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  file delete $folder/$net.voltage.csv
  if {[catch {analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv} message]} {
    give_up "analysis of $net: $message"
  }
}
