set design alkes_ddc
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# libraries
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_flavours {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corners {slow SS fast FF}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64}
# The kit's views of the register file, the 256x32 and the 128x64 SRAMs end
# an M4 supply stripe 24 nm from some of their signal pins, against 40 nm of
# spacing, so no wire can reach those pins within the rule. The flow reads
# run-time copies that start the stripes at 0.096 um.
set lef_copies {fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64}
# A second pass of the detailed route keeps the wiring clear of the kit's
# stripe ends, so that the block keeps the rules against either view. Its
# keep-outs are removed before the database is saved.
set kit_stripe_keepouts 1

# cells that no step may use: fractional drive strengths congest the pins,
# DFFHQx4 has no scan twin and scan flops come in by the scan swap; the RTL's
# own clock gates may still be sized
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* DFFL* DHL* DLL*}

# floorplan
# 2198 sites by 704 rows (118.7 by 190.1 um): the cells of the first
# synthesis with scan flops (6,446 um2), the taps and the SRAMs (5,189 um2) at 52%
set site asap7sc7p5t
set core_sites 2198
set core_rows 704
set core_margin 1.08
set utilization_target 52

# macros
# a band of low density on the pin edge of each macro leaves room for the
# hold buffers of its inputs
set macro_pin_halo 6.0
set macro_halo 1.08
set macro_gap 2.16
set nco_pool_width 30.0
set macro_tap_halo 1.08
set table_master fakeram7_128x64

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set west_corner_clearance 8.0
set clock_pin_pitch 2.0

# power grid
# The rails join M5 straps under the middle of each M9 strap. M5 and the macros'
# M5 straps reach M8 through stacks at each crossing, and M8 joins M9. Only
# straps and the pads inside them lie on M8, because the kit's deck asks 1 um
# beside any M8 edge of 1 um or longer.
set rail_width 0.018
set m5_strap_width 0.12
set m9_strap_width 3.0
set m9_strap_pitch 8.0
set m9_strap_offset 1.5
set stack_columns 2
set m8_strap_width 1.6
set m8_strap_pitch 5.4
set m8_strap_offset 1.0
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set supply_pin_layer M9
# V6 cuts must stand 45 nm apart, and the grid's default via arrays put them
# 34 nm apart, so every stack through V6 takes cuts at this pitch
set stack_cut_pitch 0.078
# five rows of cuts keep the M6 pads of a stack to M8 within the 0.64 um
# that the deck allows on M6
set m8_stack_rows 5

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_out_gate AND2x2_ASAP7_75t_R

# clock tree
# LVT buffers keep the insertion delay within its limit at the slow corner
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 60
set cts_cluster_size 24
set cts_cluster_diameter 40

# skew schedule, in ps from the mean arrival of the registers of the same
# clock at the slow corner, as the clocking document gives it
set ctl_clock_offset 0
set macro_clock_schedule {
  *u_lo_table_*    clk  -40
  *u_history_*     clk  -40
  *u_taps_*        clk  -40
  *u_nco_table*    clk  -40
  *u_out_fifo_ram* wclk 0
  *u_out_fifo_ram* rclk 0
}
set schedule_tolerance 8
set clock_delay_buffer BUFx2_ASAP7_75t_L

# reset settling
# The assertion of a reset can resolve only in its synchronizer's rst_hold, and
# the time that it has to settle is the setup slack of rst_hold's worst path at
# SS (Alkes-DDC clocking, section Resets and crossings). Each level keeps at
# least its floor, in ps; the repair steps aim at the floor and the guard, which
# covers the change from the flow's wire estimates to the extracted wires.
set reset_settling_floor 246.2
set reset_settling_guard 20

# timing repair
set setup_margin 10
set hold_margin 10
set slew_margin 10
set cap_margin 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
# fill of each threshold flavour, since the implant layers must match their neighbours
set fill_cells {}
foreach tag {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# constraints of each mode
set mode_sdc {func constraints/func.sdc shift constraints/shift.sdc}

# a speed grade's own settings, over those above
if {[info exists ::env(FLOW_GRADE)]} {
  source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}
