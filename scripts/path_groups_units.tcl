# The MAC groups of the project's path check, one group for each unit, to
# compare the units of one layout
set path_groups {}
foreach unit {0 1 2} {
  lappend path_groups "unit $unit operand to product" func \
    [list cells [list "u_band_filter.g_unit\\\[$unit\\\].u_mac.operand_*"]] \
    [list cells [list "u_band_filter.g_unit\\\[$unit\\\].u_mac.product_*"]]
  lappend path_groups "unit $unit accumulator loop" func \
    [list cells [list "u_band_filter.g_unit\\\[$unit\\\].u_mac.acc_*"]] \
    [list cells [list "u_band_filter.g_unit\\\[$unit\\\].u_mac.acc_*"]]
}
set three_unit_groups {}
