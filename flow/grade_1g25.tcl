# 1.25 GHz grade: core_clk 800 ps, ctl_clk 1600 ps, on release 1.0's outline
set mode_sdc {func constraints/func_1g25.sdc shift constraints/shift.sdc}
