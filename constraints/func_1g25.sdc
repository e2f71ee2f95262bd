source /opt/signoff/sdc.tcl
source constraints/scan_chains.tcl

# core_clk
create_clock -name core_clk -period 800 [get_ports core_clk]

# ctl_clk
# the chip clock unit divides core_clk by two and delivers it edge-aligned on its
# own pin, so paths between the two clocks are timed both ways as synchronous
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctl_clk]

# acq_clk
create_clock -name acq_clk -period 1250 [get_ports acq_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low selects the functional clock in every clock mux and keeps the
# scan outputs at 0
set_case_analysis 0 [get_ports scan_mode]
# scan_en low puts every scan flop and clock gate test input in capture; the
# layout leaves it free, so that the scan paths get hold repair there too
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are characterized at the typical corner only, so their own
# arcs and checks take twice the margin of the cells, and a check grows both ways
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check 1.10 $macro_cells

# drivers and loads
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# converter bands (west)
set outside [at_mean_arrival core_clk]
set band_inputs [get_ports {band_data[*] band_valid[*]}]
set_input_delay {*}$outside -max 520 $band_inputs
set_input_delay {*}$outside -min 40 $band_inputs
set_output_delay {*}$outside -max 520 [get_ports {band_enable[*]}]
set_output_delay {*}$outside -min -40 [get_ports {band_enable[*]}]

# register port (north)
set outside [at_mean_arrival ctl_clk]
set axil_inputs [get_ports {s_axil_*} -filter "direction == input"]
set axil_outputs [get_ports {s_axil_*} -filter "direction == output"]
set_input_delay {*}$outside -max 800 $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max 800 $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# output stream (east)
set outside [at_mean_arrival acq_clk]
set_input_delay {*}$outside -max 563 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 563 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# scan ports, on the clock of the chain that each bit serves, with half of its period outside
set half_periods {core_clk 400 ctl_clk 800 acq_clk 625}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set half [dict get $half_periods $clock]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
set async_resets [get_ports {core_rst_n ctl_rst_n acq_rst_n}]
# the resets are asserted asynchronously and released through a synchronizer in
# their domain, so they get a bound of one core period instead of a budget
set_max_delay 800 -ignore_clock_latency -from $async_resets
# the release is resynchronized, so no hold relation to any clock exists
set_false_path -hold -from $async_resets

# core and acq crossings
# The FIFO's Gray pointers and the reset indications that travel with them
# enter the other domain only at the first stage of a two-stage synchronizer,
# so each such path is bounded to one core period and has no hold relation.
# The synchronizer's own reset term comes from its own domain and stays timed.
proc first_stage_data {synchronizer} {
  get_pins -of_objects [get_cells -hierarchical "*.$synchronizer.stage1*"] -filter "name == D"
}
set into_acq [first_stage_data u_write_sync]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $into_acq
set_false_path -hold -from [get_clocks core_clk] -to $into_acq
set into_core [first_stage_data u_read_sync]
set_max_delay 800 -ignore_clock_latency -from [get_clocks acq_clk] -to $into_core
set_false_path -hold -from [get_clocks acq_clk] -to $into_core
