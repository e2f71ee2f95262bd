add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns $stack_columns -max_rows 1 -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M5 M8} -max_rows $m8_stack_rows -cut_pitch $stack_cut_pitch
# cuts at the rule's own spacing; the tool's default stands too close
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
define_pdn_grid -name sram -macro -cells {fakeram7_.* fakeregfile_.*} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows $m8_stack_rows -cut_pitch $stack_cut_pitch

pdngen
