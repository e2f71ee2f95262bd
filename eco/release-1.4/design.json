{
 "top": "alkes_ddc",
 "files": [
  "build/lp/tree/rtl/ddc_sync.sv",
  "build/lp/tree/rtl/ddc_reset_sync.sv",
  "build/lp/tree/rtl/ddc_clock_gate.sv",
  "build/lp/tree/rtl/ddc_macro_clock_gate.sv",
  "build/lp/tree/rtl/ddc_clock_mux.sv",
  "build/lp/tree/rtl/ddc_sram_64x256.sv",
  "build/lp/tree/rtl/ddc_sram_128x64.sv",
  "build/lp/tree/rtl/ddc_sram_256x32.sv",
  "build/lp/tree/rtl/ddc_regfile_128x64.sv",
  "build/lp/tree/rtl/ddc_input_capture.sv",
  "build/lp/tree/rtl/ddc_lo_table.sv",
  "build/lp/tree/rtl/ddc_mixer.sv",
  "build/lp/tree/rtl/ddc_comb4.sv",
  "build/lp/tree/rtl/ddc_cic.sv",
  "build/lp/tree/rtl/ddc_slot_sequencer.sv",
  "build/lp/tree/rtl/ddc_mac_unit.sv",
  "build/lp/tree/rtl/ddc_nco.sv",
  "build/lp/tree/rtl/ddc_band_filter.sv",
  "build/lp/tree/rtl/ddc_output_stage.sv",
  "build/lp/tree/rtl/ddc_out_fifo.sv",
  "build/lp/tree/rtl/ddc_axil_slave.sv",
  "build/lp/tree/rtl/ddc_regfile.sv",
  "build/lp/tree/rtl/ddc_table_loader.sv",
  "build/lp/tree/rtl/ddc_core_control.sv",
  "build/lp/tree/rtl/alkes_ddc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8,
   "target_ns": 0.8
  },
  {
   "port": "ctl_clk",
   "period_ns": 1.6,
   "target_ns": 1.6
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
   "build/lp/tree/tb/ddc_model_pkg.sv",
   "build/lp/tree/tb/ddc_bench_if.sv",
   "build/lp/tree/tb/ddc_bench_pkg.sv",
   "build/lp/tree/tb/ddc_protocol_checks.sv",
   "build/lp/tree/tb/alkes_ddc_tb.sv"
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
 "model": "build/lp/tree/tb/ddc_model_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func_1g25.sdc"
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
