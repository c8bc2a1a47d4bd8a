{
 "top": "huesca_rdv",
 "files": [
  "build/eco/src/rtl/rdv_pkg.sv",
  "build/eco/src/rtl/huesca_rdv.sv",
  "build/eco/src/rtl/rdv_band_pulse.sv",
  "build/eco/src/rtl/rdv_band_stage.sv",
  "build/eco/src/rtl/rdv_cfg_cdc.sv",
  "build/eco/src/rtl/rdv_credit.sv",
  "build/eco/src/rtl/rdv_ingress.sv",
  "build/eco/src/rtl/rdv_match.sv",
  "build/eco/src/rtl/rdv_match_bank.sv",
  "build/eco/src/rtl/rdv_match_free_map.sv",
  "build/eco/src/rtl/rdv_match_op.sv",
  "build/eco/src/rtl/rdv_match_peers.sv",
  "build/eco/src/rtl/rdv_match_queue.sv",
  "build/eco/src/rtl/rdv_match_walk.sv",
  "build/eco/src/rtl/rdv_note_merge.sv",
  "build/eco/src/rtl/rdv_regfile_128x64.sv",
  "build/eco/src/rtl/rdv_release.sv",
  "build/eco/src/rtl/rdv_release_alloc.sv",
  "build/eco/src/rtl/rdv_release_arbiter.sv",
  "build/eco/src/rtl/rdv_release_fetch.sv",
  "build/eco/src/rtl/rdv_release_lists.sv",
  "build/eco/src/rtl/rdv_release_opq.sv",
  "build/eco/src/rtl/rdv_release_outq.sv",
  "build/eco/src/rtl/rdv_release_records.sv",
  "build/eco/src/rtl/rdv_reset_delay.sv",
  "build/eco/src/rtl/rdv_reset_sync.sv",
  "build/eco/src/rtl/rdv_ring_node.sv",
  "build/eco/src/rtl/rdv_sensor_if.sv",
  "build/eco/src/rtl/rdv_sram_256x128.sv",
  "build/eco/src/rtl/rdv_sram_256x34.sv",
  "build/eco/src/rtl/rdv_sram_256x64.sv",
  "build/eco/src/rtl/rdv_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "huesca_rdv_tb",
  "files": [
   "tb/thermal_sensor_env.sv",
   "tb/rdv_ref_model.sv",
   "tb/huesca_rdv_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=capacity",
   "+test=resets_core",
   "+test=resets_ring",
   "+test=resets_both",
   "+test=backpressure",
   "+test=skew",
   "+test=order",
   "+test=cap",
   "+test=credit",
   "+test=ring"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/rdv_ref_model.sv",
 "macros": [
  "fakeram7_256x34",
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64",
  "thermal_sensor",
  "rdv_match",
  "rdv_release"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/huesca_rdv/setup.tcl",
  "sdc": [
   "constraints/huesca_rdv.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ]
}
