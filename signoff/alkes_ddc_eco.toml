include = "signoff/alkes_ddc.limits.toml"
name = "alkes_ddc-eco"
design = "eco/design.json"

[files]
synth = "build/eco/1_reference.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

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

# release 1.1 is an ECO on the routed database of release 1.0
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  # removed gates: the old read data cones of s_axil_rdata[23:16]
  "_46725_", "_46728_", "_46731_", "_46734_", "_46735_", "_46736_", "_46741_", "_46744_", "_46747_",
  "_46750_", "_46751_", "_46752_", "_46756_", "_46761_", "_46765_", "_46766_", "_46767_", "_46771_",
  "_46776_", "_46780_", "_46781_", "_46782_", "_46787_", "_46790_", "_46793_", "_46796_", "_46797_",
  "_46798_", "_46803_", "_46806_", "_46809_", "_46812_", "_46813_", "_46814_", "_46818_", "_46823_",
  "_46827_", "_46828_", "_46829_", "_46834_", "_46837_", "_46840_", "_46843_", "_46844_", "_46845_",
  # added clock sinks: the new flops
  "u_out_fifo.drop_late$_DFF_P_",
  "u_regfile.drop_count[0]$_DFF_P_", "u_regfile.drop_count[1]$_DFF_P_", "u_regfile.drop_count[2]$_DFF_P_",
  "u_regfile.drop_count[3]$_DFF_P_", "u_regfile.drop_count[4]$_DFF_P_", "u_regfile.drop_count[5]$_DFF_P_",
  "u_regfile.drop_count[6]$_DFF_P_", "u_regfile.drop_count[7]$_DFF_P_",
  # changed logic: the read data registers of bits 23:16, with their new cones
  "u_axil_slave.s_axil_rdata[16]", "u_axil_slave.s_axil_rdata[17]", "u_axil_slave.s_axil_rdata[18]",
  "u_axil_slave.s_axil_rdata[19]", "u_axil_slave.s_axil_rdata[20]", "u_axil_slave.s_axil_rdata[21]",
  "u_axil_slave.s_axil_rdata[22]", "u_axil_slave.s_axil_rdata[23]",
  # changed logic: the scan inputs of the flops that now follow a new flop in its chain
  "u_output_stage.scale_held[13]", "u_regfile.decimation[0]", "u_regfile.g_copy[0].g_channel[0].freq[12]",
  "u_regfile.g_copy[0].g_channel[0].freq[28]", "u_regfile.g_copy[1].g_channel[0].freq[28]",
  "u_regfile.g_copy[1].g_channel[0].phase[28]", "u_regfile.swap_count[7]",
]
reason = "removed gates: the 45 gates of the old read data cones of s_axil_rdata[23:16], which lost every load when the patch gave those registers their new cones; added clock sinks and logic: the nine new flops, drop_count[7:0] on leaves of the ctl_clk tree and drop_late on a leaf of the core_clk tree; changed logic: the eight read data registers of STATUS[23:16], and the seven standing flops whose scan input now comes from a new flop"

# Goals from the dry run of make eco-edits, before any layout run. It adds 140
# cells (9 registers, 131 gates). Repair may add two hold buffers on the shift
# paths of each new flop and one buffer for each ten new gates, so 140 + 18 + 14.
[[goal]]
figure = "cells_added"
max = 172

# every standing cell is locked while the new cells are placed
[[goal]]
figure = "cells_moved"
max = 0

# The dry run changes the pins of 216 old nets, and each new register changes
# up to three more (clock, scan enable, scan chain), so 243. The 141 new nets
# and about 32 of the repair buffers come on top, 416 in all. The router may
# move as many neighbours aside, so the bound is twice that.
[[goal]]
figure = "nets_rerouted"
max = 832

# committed hand-off views of release 1.1, renewed by make refresh-views
[[rebuilt]]
committed = "views/release-1.1/alkes_ddc.lef"
built = "build/eco/views/alkes_ddc.lef"

[[rebuilt]]
committed = "views/release-1.1/alkes_ddc_func_*.lib"
built = "build/eco/views/alkes_ddc_func_*.lib"

[[rebuilt]]
committed = "views/release-1.1/alkes_ddc_shift_*.lib"
built = "build/eco/views/alkes_ddc_shift_*.lib"

# supply feed points under the chip's bumps (see Alkes-DDC floorplan, section Static drop)
[power]
# generated by scripts/bump_sources.py from build/flow/6_final.def: each rail's bumps at 50 um, pads of 16 um
sources.VDD = [["M9", 14.580, 38.120], ["M9", 14.580, 40.120], ["M9", 14.580, 42.120], ["M9", 14.580, 44.120], ["M9", 14.580, 46.120], ["M9", 14.580, 48.120], ["M9", 14.580, 50.120], ["M9", 14.580, 52.120], ["M9", 14.580, 54.120], ["M9", 6.580, 38.120], ["M9", 6.580, 40.120], ["M9", 6.580, 42.120], ["M9", 6.580, 44.120], ["M9", 6.580, 46.120], ["M9", 6.580, 48.120], ["M9", 6.580, 50.120], ["M9", 6.580, 52.120], ["M9", 6.580, 54.120], ["M9", 14.580, 88.120], ["M9", 14.580, 90.120], ["M9", 14.580, 92.120], ["M9", 14.580, 94.120], ["M9", 14.580, 96.120], ["M9", 14.580, 98.120], ["M9", 14.580, 100.120], ["M9", 14.580, 102.120], ["M9", 14.580, 104.120], ["M9", 6.580, 88.120], ["M9", 6.580, 90.120], ["M9", 6.580, 92.120], ["M9", 6.580, 94.120], ["M9", 6.580, 96.120], ["M9", 6.580, 98.120], ["M9", 6.580, 100.120], ["M9", 6.580, 102.120], ["M9", 6.580, 104.120], ["M9", 14.580, 138.120], ["M9", 14.580, 140.120], ["M9", 14.580, 142.120], ["M9", 14.580, 144.120], ["M9", 14.580, 146.120], ["M9", 14.580, 148.120], ["M9", 14.580, 150.120], ["M9", 14.580, 152.120], ["M9", 14.580, 154.120], ["M9", 6.580, 138.120], ["M9", 6.580, 140.120], ["M9", 6.580, 142.120], ["M9", 6.580, 144.120], ["M9", 6.580, 146.120], ["M9", 6.580, 148.120], ["M9", 6.580, 150.120], ["M9", 6.580, 152.120], ["M9", 6.580, 154.120], ["M9", 62.580, 38.120], ["M9", 62.580, 40.120], ["M9", 62.580, 42.120], ["M9", 62.580, 44.120], ["M9", 62.580, 46.120], ["M9", 62.580, 48.120], ["M9", 62.580, 50.120], ["M9", 62.580, 52.120], ["M9", 62.580, 54.120], ["M9", 54.580, 38.120], ["M9", 54.580, 40.120], ["M9", 54.580, 42.120], ["M9", 54.580, 44.120], ["M9", 54.580, 46.120], ["M9", 54.580, 48.120], ["M9", 54.580, 50.120], ["M9", 54.580, 52.120], ["M9", 54.580, 54.120], ["M9", 62.580, 88.120], ["M9", 62.580, 90.120], ["M9", 62.580, 92.120], ["M9", 62.580, 94.120], ["M9", 62.580, 96.120], ["M9", 62.580, 98.120], ["M9", 62.580, 100.120], ["M9", 62.580, 102.120], ["M9", 62.580, 104.120], ["M9", 54.580, 88.120], ["M9", 54.580, 90.120], ["M9", 54.580, 92.120], ["M9", 54.580, 94.120], ["M9", 54.580, 96.120], ["M9", 54.580, 98.120], ["M9", 54.580, 100.120], ["M9", 54.580, 102.120], ["M9", 54.580, 104.120], ["M9", 62.580, 138.120], ["M9", 62.580, 140.120], ["M9", 62.580, 142.120], ["M9", 62.580, 144.120], ["M9", 62.580, 146.120], ["M9", 62.580, 148.120], ["M9", 62.580, 150.120], ["M9", 62.580, 152.120], ["M9", 62.580, 154.120], ["M9", 54.580, 138.120], ["M9", 54.580, 140.120], ["M9", 54.580, 142.120], ["M9", 54.580, 144.120], ["M9", 54.580, 146.120], ["M9", 54.580, 148.120], ["M9", 54.580, 150.120], ["M9", 54.580, 152.120], ["M9", 54.580, 154.120], ["M9", 110.580, 38.120], ["M9", 110.580, 40.120], ["M9", 110.580, 42.120], ["M9", 110.580, 44.120], ["M9", 110.580, 46.120], ["M9", 110.580, 48.120], ["M9", 110.580, 50.120], ["M9", 110.580, 52.120], ["M9", 110.580, 54.120], ["M9", 102.580, 38.120], ["M9", 102.580, 40.120], ["M9", 102.580, 42.120], ["M9", 102.580, 44.120], ["M9", 102.580, 46.120], ["M9", 102.580, 48.120], ["M9", 102.580, 50.120], ["M9", 102.580, 52.120], ["M9", 102.580, 54.120], ["M9", 110.580, 88.120], ["M9", 110.580, 90.120], ["M9", 110.580, 92.120], ["M9", 110.580, 94.120], ["M9", 110.580, 96.120], ["M9", 110.580, 98.120], ["M9", 110.580, 100.120], ["M9", 110.580, 102.120], ["M9", 110.580, 104.120], ["M9", 102.580, 88.120], ["M9", 102.580, 90.120], ["M9", 102.580, 92.120], ["M9", 102.580, 94.120], ["M9", 102.580, 96.120], ["M9", 102.580, 98.120], ["M9", 102.580, 100.120], ["M9", 102.580, 102.120], ["M9", 102.580, 104.120], ["M9", 110.580, 138.120], ["M9", 110.580, 140.120], ["M9", 110.580, 142.120], ["M9", 110.580, 144.120], ["M9", 110.580, 146.120], ["M9", 110.580, 148.120], ["M9", 110.580, 150.120], ["M9", 110.580, 152.120], ["M9", 110.580, 154.120], ["M9", 102.580, 138.120], ["M9", 102.580, 140.120], ["M9", 102.580, 142.120], ["M9", 102.580, 144.120], ["M9", 102.580, 146.120], ["M9", 102.580, 148.120], ["M9", 102.580, 150.120], ["M9", 102.580, 152.120], ["M9", 102.580, 154.120]]
sources.VSS = [["M9", 42.580, 13.120], ["M9", 42.580, 15.120], ["M9", 42.580, 17.120], ["M9", 42.580, 19.120], ["M9", 42.580, 21.120], ["M9", 42.580, 23.120], ["M9", 42.580, 25.120], ["M9", 42.580, 27.120], ["M9", 42.580, 29.120], ["M9", 34.580, 13.120], ["M9", 34.580, 15.120], ["M9", 34.580, 17.120], ["M9", 34.580, 19.120], ["M9", 34.580, 21.120], ["M9", 34.580, 23.120], ["M9", 34.580, 25.120], ["M9", 34.580, 27.120], ["M9", 34.580, 29.120], ["M9", 42.580, 63.120], ["M9", 42.580, 65.120], ["M9", 42.580, 67.120], ["M9", 42.580, 69.120], ["M9", 42.580, 71.120], ["M9", 42.580, 73.120], ["M9", 42.580, 75.120], ["M9", 42.580, 77.120], ["M9", 42.580, 79.120], ["M9", 34.580, 63.120], ["M9", 34.580, 65.120], ["M9", 34.580, 67.120], ["M9", 34.580, 69.120], ["M9", 34.580, 71.120], ["M9", 34.580, 73.120], ["M9", 34.580, 75.120], ["M9", 34.580, 77.120], ["M9", 34.580, 79.120], ["M9", 42.580, 113.120], ["M9", 42.580, 115.120], ["M9", 42.580, 117.120], ["M9", 42.580, 119.120], ["M9", 42.580, 121.120], ["M9", 42.580, 123.120], ["M9", 42.580, 125.120], ["M9", 42.580, 127.120], ["M9", 42.580, 129.120], ["M9", 34.580, 113.120], ["M9", 34.580, 115.120], ["M9", 34.580, 117.120], ["M9", 34.580, 119.120], ["M9", 34.580, 121.120], ["M9", 34.580, 123.120], ["M9", 34.580, 125.120], ["M9", 34.580, 127.120], ["M9", 34.580, 129.120], ["M9", 42.580, 163.120], ["M9", 42.580, 165.120], ["M9", 42.580, 167.120], ["M9", 42.580, 169.120], ["M9", 42.580, 171.120], ["M9", 42.580, 173.120], ["M9", 42.580, 175.120], ["M9", 42.580, 177.120], ["M9", 42.580, 179.120], ["M9", 34.580, 163.120], ["M9", 34.580, 165.120], ["M9", 34.580, 167.120], ["M9", 34.580, 169.120], ["M9", 34.580, 171.120], ["M9", 34.580, 173.120], ["M9", 34.580, 175.120], ["M9", 34.580, 177.120], ["M9", 34.580, 179.120], ["M9", 90.580, 13.120], ["M9", 90.580, 15.120], ["M9", 90.580, 17.120], ["M9", 90.580, 19.120], ["M9", 90.580, 21.120], ["M9", 90.580, 23.120], ["M9", 90.580, 25.120], ["M9", 90.580, 27.120], ["M9", 90.580, 29.120], ["M9", 82.580, 13.120], ["M9", 82.580, 15.120], ["M9", 82.580, 17.120], ["M9", 82.580, 19.120], ["M9", 82.580, 21.120], ["M9", 82.580, 23.120], ["M9", 82.580, 25.120], ["M9", 82.580, 27.120], ["M9", 82.580, 29.120], ["M9", 90.580, 63.120], ["M9", 90.580, 65.120], ["M9", 90.580, 67.120], ["M9", 90.580, 69.120], ["M9", 90.580, 71.120], ["M9", 90.580, 73.120], ["M9", 90.580, 75.120], ["M9", 90.580, 77.120], ["M9", 90.580, 79.120], ["M9", 82.580, 63.120], ["M9", 82.580, 65.120], ["M9", 82.580, 67.120], ["M9", 82.580, 69.120], ["M9", 82.580, 71.120], ["M9", 82.580, 73.120], ["M9", 82.580, 75.120], ["M9", 82.580, 77.120], ["M9", 82.580, 79.120], ["M9", 90.580, 113.120], ["M9", 90.580, 115.120], ["M9", 90.580, 117.120], ["M9", 90.580, 119.120], ["M9", 90.580, 121.120], ["M9", 90.580, 123.120], ["M9", 90.580, 125.120], ["M9", 90.580, 127.120], ["M9", 90.580, 129.120], ["M9", 82.580, 113.120], ["M9", 82.580, 115.120], ["M9", 82.580, 117.120], ["M9", 82.580, 119.120], ["M9", 82.580, 121.120], ["M9", 82.580, 123.120], ["M9", 82.580, 125.120], ["M9", 82.580, 127.120], ["M9", 82.580, 129.120], ["M9", 90.580, 163.120], ["M9", 90.580, 165.120], ["M9", 90.580, 167.120], ["M9", 90.580, 169.120], ["M9", 90.580, 171.120], ["M9", 90.580, 173.120], ["M9", 90.580, 175.120], ["M9", 90.580, 177.120], ["M9", 90.580, 179.120], ["M9", 82.580, 163.120], ["M9", 82.580, 165.120], ["M9", 82.580, 167.120], ["M9", 82.580, 169.120], ["M9", 82.580, 171.120], ["M9", 82.580, 173.120], ["M9", 82.580, 175.120], ["M9", 82.580, 177.120], ["M9", 82.580, 179.120]]
