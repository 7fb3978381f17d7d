{
 "top": "edec",
 "files": [
  "rtl/edec_pkg.sv",
  "rtl/edec.sv",
  "rtl/edec_bitreader.sv",
  "rtl/edec_clock_gate.sv",
  "rtl/edec_clock_mux.sv",
  "rtl/edec_clocking.sv",
  "rtl/edec_ingest.sv",
  "rtl/edec_lane.sv",
  "rtl/edec_lane_channels.sv",
  "rtl/edec_lane_control.sv",
  "rtl/edec_lane_header.sv",
  "rtl/edec_lane_loop.sv",
  "rtl/edec_lane_packer.sv",
  "rtl/edec_lane_predict.sv",
  "rtl/edec_lane_rows.sv",
  "rtl/edec_lane_walker.sv",
  "rtl/edec_merge.sv",
  "rtl/edec_regs.sv",
  "rtl/edec_reset_mux.sv",
  "rtl/edec_reset_sync.sv",
  "rtl/edec_setup.sv",
  "rtl/edec_setup_alias.sv",
  "rtl/edec_setup_hist.sv",
  "rtl/edec_setup_prefix.sv",
  "rtl/edec_setup_scan.sv",
  "rtl/edec_sram_2048x39.sv",
  "rtl/edec_sram_256x34.sv",
  "rtl/edec_sram_256x64.sv",
  "rtl/edec_symdec.sv",
  "rtl/edec_symdec_config.sv",
  "rtl/edec_symdec_nbits.sv",
  "rtl/edec_symdec_window.sv",
  "rtl/edec_sync2.sv"
 ],
 "inc": [],
 "defines": {
  "EDEC_LANES": 4
 },
 "clocks": [
  {
   "port": "ref_clk",
   "period_ns": 26.04,
   "target_ns": 26.04
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "edec_tb",
  "files": [
   "tb/edec_tb_pkg.sv",
   "tb/edec_tb.sv",
   "tb/edec_tb_checks.sv",
   "tb/edec_tb_cs_driver.sv",
   "tb/edec_tb_reg_master.sv",
   "tb/edec_tb_smp_monitor.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=functional",
   "+test=transforms",
   "+test=flags",
   "+test=backpressure",
   "+test=dma_in_order",
   "+test=reset_port",
   "+test=reset_core",
   "+test=lock_glitch",
   "+test=registers",
   "+test=test_mode",
   "+test=group256"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/edec_model.py",
 "macros": [
  "fakeram7_256x34",
  "fakeram7_2048x39",
  "fakeram_256x64",
  "edec_pll"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings_edec4.tcl",
  "sdc": [
   "constraints/edec_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
