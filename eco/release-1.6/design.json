{
 "top": "alkes_ddc",
 "files": [
  "build/mac3rf/tree/rtl/ddc_sync.sv",
  "build/mac3rf/tree/rtl/ddc_reset_sync.sv",
  "build/mac3rf/tree/rtl/ddc_clock_gate.sv",
  "build/mac3rf/tree/rtl/ddc_macro_clock_gate.sv",
  "build/mac3rf/tree/rtl/ddc_clock_mux.sv",
  "build/mac3rf/tree/rtl/ddc_sram_64x256.sv",
  "build/mac3rf/tree/rtl/ddc_sram_256x32.sv",
  "build/mac3rf/tree/rtl/ddc_regfile_128x64.sv",
  "build/mac3rf/tree/rtl/ddc_regfile_table_128x64.sv",
  "build/mac3rf/tree/rtl/ddc_input_capture.sv",
  "build/mac3rf/tree/rtl/ddc_lo_table.sv",
  "build/mac3rf/tree/rtl/ddc_mixer.sv",
  "build/mac3rf/tree/rtl/ddc_comb4.sv",
  "build/mac3rf/tree/rtl/ddc_cic.sv",
  "build/mac3rf/tree/rtl/ddc_slot_sequencer.sv",
  "build/mac3rf/tree/rtl/ddc_mac_unit.sv",
  "build/mac3rf/tree/rtl/ddc_nco.sv",
  "build/mac3rf/tree/rtl/ddc_band_filter.sv",
  "build/mac3rf/tree/rtl/ddc_output_stage.sv",
  "build/mac3rf/tree/rtl/ddc_out_fifo.sv",
  "build/mac3rf/tree/rtl/ddc_axil_slave.sv",
  "build/mac3rf/tree/rtl/ddc_regfile.sv",
  "build/mac3rf/tree/rtl/ddc_table_loader.sv",
  "build/mac3rf/tree/rtl/ddc_core_control.sv",
  "build/mac3rf/tree/rtl/alkes_ddc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.83333,
   "target_ns": 0.83333
  },
  {
   "port": "ctl_clk",
   "period_ns": 1.66667,
   "target_ns": 1.66667
  },
  {
   "port": "acq_clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "acq_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "alkes_ddc_tb",
  "files": [
   "build/mac3rf/tree/tb/ddc_model_pkg.sv",
   "build/mac3rf/tree/tb/ddc_bench_if.sv",
   "build/mac3rf/tree/tb/ddc_bench_pkg.sv",
   "build/mac3rf/tree/tb/ddc_protocol_checks.sv",
   "build/mac3rf/tree/tb/alkes_ddc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=spans",
   "+test=retune",
   "+test=rotate",
   "+test=impulse",
   "+test=core_reset",
   "+test=ctl_reset",
   "+test=acq_reset",
   "+test=regs",
   "+test=backpressure",
   "+test=offset_limit",
   "+test=scan"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/mac3rf/tree/tb/ddc_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_256x32",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_clocks_per_output",
  "claimed": 16
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Camino, Etude comparative de diverses structures de filtres numeriques, chapter 2 sections 2.2, 2.3.3 and 3.4, chapter 1 section 6.1.3"
  ]
 }
}
