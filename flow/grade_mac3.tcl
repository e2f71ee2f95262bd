# three-MAC derivative: release 1.4's flow settings at release 1.0's clocks, on
# an outline of its own
source [file join [file dirname [info script]] grade_1g25lp.tcl]
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# floor of the reset settling at SS, in ps
set reset_settling_floor 173.2

# floorplan
set core_sites 2271
set core_rows 727

# release 1.0's MAC pool, scaled with the core width
set nco_pool_width 31.0

# the outline holds the starting utilization within the rounding to whole rows
# and sites
set start_utilization_tolerance 0.5

# The register file's M4 pins end 24 nm short of the kit's supply stripes.
# Flush with the core edge, three of its pins found no access that keeps the
# kit's spacing to them (layout mac3l1, 7 kit-view markers), and 12 nm further
# west every pin does (trial mac3t1).
set fifo_east_gap 0.012

# Repair put the ctl mux's scan_clk input behind a BUFx2 32 um north of the
# pins, with a 121 ps edge, and the ctl registers 354 ps into the shift tree at
# SS (layout mac3l2). The root net of scan_clk is kept out of repair, as the
# muxes are.
set scan_clock_root_net_fixed 1
