# Alkes-DDC zoom decimator, low-power revision of the 1.25 GHz grade: the limits of
# the grade (core_clk at 1.25 GHz, ctl_clk at 625 MHz, release 1.0's outline and port
# shares), and a bound on power on the sign-off's workload at the typical corner.
# Names of clocks, modes and port prefixes follow the plan: modes func and shift;
# clocks core_clk, ctl_clk, acq_clk and scan_clk; ports band_*, s_axil_*, m_axis_*, scan_*.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 0.800           # longest bound on a crossing or reset input: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800              # 1.25 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.600              # core_clk divided by 2, edge-aligned
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "acq_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz, asynchronous
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz, shift only
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# West edge: converter interface on core_clk, 65% of the period outside, data held 40 ps
[[timing.port]]
name = ["band_*"]
modes = ["func"]
input_ns = [0.040, 0.520]
output_ns = [-0.040, 0.520]

# North edge: AXI4-Lite on ctl_clk, 50% of its period outside
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# East edge: AXI4-Stream on acq_clk, 45% of its period outside
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.563]
output_ns = [0.0, 0.563]

# Scan ports, where the functional SDC times them at all
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: every timed port gets half of the scan_clk period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[power]
# 3 mW per SRAM at 1.2 GHz, scaled with the clock
macro_mw = { fakeram7_64x256 = 3.125, fakeram7_128x64 = 3.125, fakeram7_256x32 = 3.125, fakeregfile_128x64 = 3.125 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_clocks_per_output"     # workload run at the widest span (decimation 64)
max = 16.0

[[goal]]
figure = "bench_input_samples_per_clock"
min = 8.0

# The outline of release 1.0 (23,232.6 um2), so that the grade drops into the same
# place on the chip; the bound leaves only rounding.
[[goal]]
figure = "die_area_um2"
max = 23300.0

# Power on the workload at TT: the grade gives 72.6 mW, of which 25.0 mW is the
# 3.125 mW added per SRAM above; the kit's SRAM views charge every edge of a macro
# clock pin, enabled or not, so gating each macro clock with its own enable is
# expected to save about 18 mW on the workload.
[[goal]]
figure = "power_mw"
max = 60.0
