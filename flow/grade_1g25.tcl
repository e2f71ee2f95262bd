# 1.25 GHz grade: core_clk 800 ps, ctl_clk 1600 ps, on release 1.0's outline
set mode_sdc {func constraints/func_1g25.sdc shift constraints/shift.sdc}

# floor of the reset settling at SS, in ps
set reset_settling_floor 151.2

# spare cells for metal-only ECOs, added after global placement
# Each cluster has two inverters, because a mux or a polarity fix usually
# needs one beside another gate. The kit has no 2:1 mux, so an AO22 with a
# spare inverter on its select stands for one.
set spare_cells {
  inv  INVx2_ASAP7_75t_R
  inv  INVx2_ASAP7_75t_R
  buf  BUFx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor  NOR2x1_ASAP7_75t_R
  aoi  AOI21x1_ASAP7_75t_R
  oai  OAI21x1_ASAP7_75t_R
  mux  AO22x1_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}
set spare_tie_cells {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}
# Inputs rest at their non-controlling value, so that one new wire turns a
# gate into an inverter of that input. All other inputs are tied low.
set spare_high_inputs {
  NAND2x1_ASAP7_75t_R {A B}
  AOI21x1_ASAP7_75t_R {A1 A2}
  OAI21x1_ASAP7_75t_R {B}
}
# largest grid pitch and reach to each kind in um, share of the other cells in %
set spare_pitch 20.0
set spare_reach 25.0
set spare_share {0.8 1.3}
