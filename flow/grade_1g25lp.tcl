# low-power revision of the 1.25 GHz grade: the grade's settings, with a
# clock gate in front of every macro clock pin
source [file join [file dirname [info script]] grade_1g25.tcl]

# floor of the reset settling at SS, in ps
set reset_settling_floor 203.6

# macro clock gates
# The clock step takes each gate's clock pin off the register tree with the
# macro pins, and brings the macro pin behind it to its scheduled offset.
set macro_clock_gate_master ICGx8DC_ASAP7_75t_L

# hold
# The port budgets count from the register nearest the mean clock arrival,
# which moves once the wires are loaded, so the route step reads the
# constraints again after global routing. The margin covers the 4.5 ps by
# which the layout tool's extraction reads hold better than the sign-off's.
set constraints_after_wires 1
set hold_margin 15

