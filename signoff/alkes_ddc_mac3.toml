include = "signoff/alkes_ddc_mac3.limits.toml"
name = "alkes_ddc_mac3"
design = "eco/release-1.5/design.json"

[files]
synth = "build/grade_mac3/1_synth.v"
def = "build/grade_mac3/6_final.def"
gds = "build/grade_mac3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/grade_mac3/kit/fakeram7_128x64.lef"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/grade_mac3/kit/fakeram7_256x32.lef"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/grade_mac3/kit/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray", "u_out_fifo.write_req", "u_out_fifo.write_ack", "u_out_fifo.read_req", "u_out_fifo.read_ack"]
reason = "Gray-coded FIFO pointers and the four-phase clear handshake between core_clk and acq_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
reason = "outside pin, asserted asynchronously and passed to the core domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ctl_rst_n"]
to = ["u_ctl_rst_sync.stage1", "u_ctl_rst_sync.stage2"]
reason = "outside pin, asserted asynchronously and passed to the ctl domain through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["acq_rst_n"]
to = ["u_acq_rst_sync.stage1", "u_acq_rst_sync.stage2"]
reason = "outside pin, asserted asynchronously and passed to the acq domain through its reset synchronizer"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# the derivative has an outline of its own, with release 1.0's ports on the
# same edges in the same order
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pin_order"]

# Outline of the first synthesis with scan flops (Alkes-DDC floorplan, section
# Three-MAC derivative): 7,323.5 um2 of cells and taps and the eight SRAMs
# (5,188.8 um2) at 52% starting utilization give a core of 24,062 um2 at 1.6:1,
# 2271 sites by 727 rows (24,071.8 um2), and a die of 124.794 x 198.450 um
# (24,765.4 um2) with the pin margin; the bound leaves only rounding.
[[goal]]
figure = "die_area_um2"
max = 24800.0

# Goals set before the layout run: hold at FF in both modes keeps the 8 ps that
# flat timing at a top can take (Alkes-DDC clocking, section Hold in shift at
# FF), from the flow alone
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.008

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.008

# committed hand-off views of release 1.5, renewed by make GRADE=mac3 refresh-views
[[rebuilt]]
committed = "views/release-1.5/alkes_ddc.lef"
built = "build/grade_mac3/views/alkes_ddc.lef"

[[rebuilt]]
committed = "views/release-1.5/alkes_ddc_func_*.lib"
built = "build/grade_mac3/views/alkes_ddc_func_*.lib"

[[rebuilt]]
committed = "views/release-1.5/alkes_ddc_shift_*.lib"
built = "build/grade_mac3/views/alkes_ddc_shift_*.lib"

# supply feed points under the chip's bumps (see Alkes-DDC floorplan, section Static drop)
[power]
