include = "signoff/alkes_ddc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/kit/fakeregfile_128x64.lef"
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
