source flow/settings.tcl
source flow/queries.tcl
read_lef $tech_lef
foreach {flavour tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_def $::env(STITCH_DEF)
set block [ord::get_db_block]
set stitch_case $::env(STITCH_CASE)
if {$stitch_case ni {good data select clock}} {
  error "spare_stitch: STITCH_CASE must be good, data, select or clock, not $stitch_case"
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# core_clk scan flops whose output net drives the next scan input directly
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_first_stage [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  set inputs [lmap iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set iterm
  }]
  if {[llength $inputs] == 1} {
    lappend links [list $inst $net [lindex $inputs 0]]
  }
}

# the spare flop with a core_clk link closest to it
set best ""
foreach flop [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_flop0$} [$flop getName] -> cluster]} continue
  foreach link $links {
    set span [distance $flop [lindex $link 0]]
    if {$best eq "" || $span < [lindex $best 0]} {
      if {[clock_port_of [lindex $link 0]] ne "core_clk"} continue
      set best [list $span $cluster $flop {*}$link]
    }
  }
}
if {$best eq ""} {
  error "spare_stitch: no spare flop and core_clk scan link found"
}
lassign $best span cluster flop previous chain_net next_input
set mux [$block findInst ${cluster}_mux0]
set inverter [$block findInst ${cluster}_inv0]
set low [$block findNet ${cluster}_low]
if {$mux eq "NULL" || $inverter eq "NULL" || $low eq "NULL"} {
  error "spare_stitch: cluster $cluster lacks its mux, inverter or low tie net"
}
set follower [$next_input getInst]
puts "spare_stitch: [$flop getName] between [$previous getName] and [$follower getName],\
[format %.1f [ord::dbu_to_microns $span]] um from [$previous getName]"

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# scan_en as the previous flop sees it, through its buffer tree
set enable [[$previous findITerm SE] getNet]
set enable_inverted [odb::dbNet_create $block ${cluster}_scan_en_n]
rewire $inverter A $enable
rewire $inverter Y $enable_inverted

# mux: scan data on the scan_en term, tie low as functional data
set mux_out [odb::dbNet_create $block ${cluster}_mux0_y]
rewire $mux Y $mux_out
rewire $mux B1 $enable_inverted
switch $stitch_case {
  data {
    # the chain lands on the functional term
    rewire $mux A1 $enable
    rewire $mux B2 $chain_net
  }
  select {
    # the scan_en term keeps its tie instead of scan_en
    rewire $mux A2 $chain_net
  }
  default {
    rewire $mux A1 $enable
    rewire $mux A2 $chain_net
  }
}

rewire $flop D $mux_out
if {$stitch_case ne "clock"} {
  rewire $flop CLK [[$previous findITerm CLK] getNet]
}
set flop_out [odb::dbNet_create $block ${cluster}_flop0_qn]
rewire $flop QN $flop_out
rewire $follower SI $flop_out

write_def $::env(STITCH_OUT).def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(STITCH_OUT).v
puts "spare_stitch: $stitch_case case in $::env(STITCH_OUT).def and .v"
