source flow/settings.tcl
source flow/queries.tcl
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

proc clusters_in {x0 y0 x1 y1} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+_\d+)_} [$inst getName] -> cluster]} continue
    lassign [inst_centre $inst] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      dict set found $cluster 1
    }
  }
  dict keys $found
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

# the first input, by cell name, of a spare that sits on a net other than
# its cluster's tie nets
proc used_spare_input {} {
  foreach inst [lsort -command compare_names [[ord::get_db_block] getInsts]] {
    if {![regexp {^spare_(\d+_\d+)_[a-z]+\d+$} [$inst getName] -> cluster]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} continue
      if {![regexp "^spare_${cluster}_(high|low)\$" [$net getName]]} {
        return $iterm
      }
    }
  }
  error "spare_faults: no spare in $::env(CHECK_DEF) has an input on a signal"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

switch $::env(CHECK_FAULT) {
  region {
    # every spare cluster within a pitch of a point at mid height in the west
    # half, cells, tie cells and tie nets alike
    set x [expr {[$core xMin] + [$core dx] / 4}]
    set y [expr {[$core yMin] + [$core dy] / 2}]
    set pitch [ord::microns_to_dbu $spare_pitch]
    set doomed [clusters_in [expr {$x - $pitch}] [expr {$y - $pitch}] [expr {$x + $pitch}] [expr {$y + $pitch}]]
    if {![llength $doomed]} {
      error "spare_faults: no spare cluster near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(\d+_\d+)_} [$inst getName] -> cluster] && $cluster in $doomed} {
        odb::dbInst_destroy $inst
      }
    }
    foreach net [$block getNets] {
      if {[regexp {^spare_(\d+_\d+)_} [$net getName] -> cluster] && $cluster in $doomed} {
        odb::dbNet_destroy $net
      }
    }
    puts "spare_faults: removed the spare clusters $doomed"
  }
  tie {
    # one input of a spare NAND cut from its tie net
    foreach inst [$block getInsts] {
      if {[string match spare_*_nand0 [$inst getName]]} {
        [$inst findITerm B] disconnect
        puts "spare_faults: [$inst getName]/B left open"
        break
      }
    }
  }
  used {
    # one input of a spare that an ECO wired to a signal, left on no net
    set victim [used_spare_input]
    set net [[$victim getNet] getName]
    $victim disconnect
    puts "spare_faults: [pin_name $victim] taken off $net and left open"
  }
  undriven {
    # the same input moved to a net of its own, which nothing drives
    set victim [used_spare_input]
    set net [odb::dbNet_create $block spare_fault_undriven]
    $victim disconnect
    $victim connect $net
    puts "spare_faults: [pin_name $victim] moved to the undriven net [$net getName]"
  }
  default {
    error "spare_faults: no fault named $::env(CHECK_FAULT)"
  }
}

write_def $::env(CHECK_FAULT_DEF)
