{
 "top": "gwyniad_avtp",
 "files": [
  "rtl/gw_apb_bridge.sv",
  "rtl/gw_apb_bridge_apb.sv",
  "rtl/gw_apb_bridge_core.sv",
  "rtl/gw_carry_save.sv",
  "rtl/gw_clock_gate.sv",
  "rtl/gw_coef_interp.sv",
  "rtl/gw_conv_sequencer.sv",
  "rtl/gw_converter.sv",
  "rtl/gw_lane_tree.sv",
  "rtl/gw_mac_lane.sv",
  "rtl/gw_mcr.sv",
  "rtl/gw_mcr_multiplier.sv",
  "rtl/gw_media.sv",
  "rtl/gw_out_format.sv",
  "rtl/gw_out_stage.sv",
  "rtl/gw_parser.sv",
  "rtl/gw_regs.sv",
  "rtl/gw_reset_sync.sv",
  "rtl/gw_rx_buffer.sv",
  "rtl/gw_sample_crossbar.sv",
  "rtl/gw_scheduler.sv",
  "rtl/gw_setting_reg.sv",
  "rtl/gw_sram.sv",
  "rtl/gw_stream_ctl.sv",
  "rtl/gw_stream_table.sv",
  "rtl/gw_sync.sv",
  "rtl/gw_tdm_meter.sv",
  "rtl/gwyniad_avtp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.259,
   "target_ns": 9.259
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gwyniad_avtp_tb",
  "files": [
   "model/gwyniad_avtp_model_pkg.sv",
   "tb/gwyniad_avtp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=formats",
   "+test=sequence",
   "+test=window,room",
   "+test=stop,commit_drain",
   "+test=loop,timestep",
   "+test=backpressure",
   "+test=coef",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=enable,commit_enable",
   "+test=rate48"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/gwyniad_avtp_model_pkg.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings/common.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_output",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}