# three-MAC derivative: release 1.4's flow settings at release 1.0's clocks, on
# an outline of its own
source [file join [file dirname [info script]] grade_1g25lp.tcl]
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# floorplan
set core_sites 2271
set core_rows 727
