# Alkes-DDC zoom decimator, three-MAC derivative with its band tables on the kit's
# two-port register file (alkes_ddc_mac3rf): the limits of release 1.0 (same clocks,
# modes, port budgets, supply and routing) for release 1.5's function with smaller
# macros, on an outline of its own.
# Names of clocks, modes and port prefixes follow the plan: modes func and shift;
# clocks core_clk, ctl_clk, acq_clk and scan_clk; ports band_*, s_axil_*, m_axis_*, scan_*.

kind = "block"
kit = "asap7"
cells = 112000                 # ceiling: twice the estimate of about 56,000 placed instances

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 0.833           # longest bound on a crossing or reset input: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.83333            # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.66667            # core_clk divided by 2, edge-aligned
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
input_ns = [0.040, 0.542]
output_ns = [-0.040, 0.542]

# North edge: AXI4-Lite on ctl_clk, 50% of its period outside
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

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
# every macro of this level: the LO and NCO tables, and the register files of the band
# tables and the FIFO (it has no fakeram7_128x64)
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_256x32 = 3.0, fakeregfile_128x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_clocks_per_output"     # workload run at the widest span (decimation 64)
max = 16.0

[[goal]]
figure = "bench_input_samples_per_clock"
min = 8.0

# Outline: release 1.5's first synthesis (7,240.8 um2 of cells, 82.7 um2 of taps) with
# 4,867.8 um2 of macros at 52% starting utilization gives a core of about 23,440 um2 at
# 1.6:1 and a die of about 24,155 um2 with the pin margin (release 1.5: 24,765); the
# bound leaves rounding and a small growth of the wrappers.
[[goal]]
figure = "die_area_um2"
max = 24300.0

# Power on the workload at TT: release 1.5 measured 48.44 mW; every table access still
# clocks one macro pin with the same energy per edge, plus four macro clock gates.
[[goal]]
figure = "power_mw"
max = 50.0
