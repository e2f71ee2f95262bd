add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -max_rows 1 -cut_pitch $stack_cut_pitch

# M8 straps across the block and over the macros
# They form a grid of their own, built after the rail stacks: in the core grid
# they would stop the stacks from passing M8 at all.
define_pdn_grid -name upper -voltage_domains CORE
add_pdn_stripe -grid upper -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset \
  -spacing $m8_strap_spacing -starts_with POWER
# cuts at the rule's own spacing; the tool's default stands too close
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114

# macro grid
define_pdn_grid -name sram -macro -cells {fakeram7_.* fakeregfile_.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

# A rail's stack ends on M9 with a cut of its own. Where an M8 strap of the same
# net lies on that rail, the cut overlaps the strap's own cut array to M9 and
# breaks the V8 width and spacing rules, so it is removed and the stack ends on
# the strap.
set block [ord::get_db_block]
set strap_height [ord::microns_to_dbu $m8_strap_width]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M8" && [$box getDY] == $strap_height} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set stacked {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getDY] >= $strap_height} {
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] != "M8"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend stacked $box
          break
        }
      }
    }
  }

  foreach box $stacked {
    odb::dbSBox_destroy $box
  }
  puts "$net: [llength $stacked] stack cuts removed under M8 straps"
}
