# three-MAC derivative with its band tables on the two-port register file:
# release 1.5's settings on an outline of its own
source [file join [file dirname [info script]] grade_mac3.tcl]

# floor of the reset settling at SS, in ps
set reset_settling_floor 166.0

# floorplan
set core_sites 2242
set core_rows 717
set table_master fakeregfile_128x64

# The M3 and M5 tracks start at the die origin and repeat together every
# 0.144 um. Every register file keeps the place on that grid of release 1.5's
# FIFO, 12 nm west of a core edge of 2271 sites, where an M3 and an M5 track
# cross each of its 24 nm pins.
set regfile_east_gap [expr {fmod(0.012 - 0.054 * (2271 - $core_sites), 0.144)}]
if {$regfile_east_gap < 0} {
  set regfile_east_gap [expr {$regfile_east_gap + 0.144}]
}
set fifo_east_gap $regfile_east_gap
set table_east_gap $regfile_east_gap

# clock tree
# both pins of a band table stay early with the other tables
set macro_clock_schedule {
  *u_lo_table_*    clk  -40
  *u_history_*     rclk -40
  *u_history_*     wclk -40
  *u_taps_*        rclk -40
  *u_taps_*        wclk -40
  *u_nco_table*    clk  -40
  *u_out_fifo_ram* wclk 0
  *u_out_fifo_ram* rclk 0
}
set skew_schedule_section "Skew schedule of release 1.6"

# The twelve gates of the core_clk branch are spread over 194 um of east edge,
# and with the kit's LVT buffers the branch reached the table pins 7 to 14 ps
# after their target (layout rf1), where no delay buffer can help. Its own
# buffers are SLVT, so that it arrives early and the delay cells trim each
# pin to its offset.
set macro_clock_buffer BUFx12_ASAP7_75t_SL
set macro_branch_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set macro_branch_root_buffer BUFx12_ASAP7_75t_SL
set clock_delay_candidates {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
