source scripts/path_groups.tcl

# a register name that the netlist does not have, and two sets of points
# between which no path runs
lappend path_groups \
  {mixer products} func {cells {u_mixer.product_*}} {} \
  {stream registers to band pins} func {cells {u_out_fifo.m_axis_tdata*}} {ports {band_enable[*]}}

# the three-unit groups, which find no third unit and no shared sum on a
# two-unit layout
lappend path_groups {*}$three_unit_groups
