{
 "top": "rdv_match",
 "files": [
  "rtl/rdv_match.sv",
  "rtl/rdv_match_bank.sv",
  "rtl/rdv_match_free_map.sv",
  "rtl/rdv_match_op.sv",
  "rtl/rdv_match_peers.sv",
  "rtl/rdv_match_queue.sv",
  "rtl/rdv_match_walk.sv",
  "rtl/rdv_sram_256x34.sv",
  "rtl/rdv_sram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "huesca_rdv_tb",
  "files": [
   "rtl/rdv_pkg.sv",
   "rtl/huesca_rdv.sv",
   "rtl/rdv_band_pulse.sv",
   "rtl/rdv_band_stage.sv",
   "rtl/rdv_cfg_cdc.sv",
   "rtl/rdv_credit.sv",
   "rtl/rdv_ingress.sv",
   "rtl/rdv_note_merge.sv",
   "rtl/rdv_regfile_128x64.sv",
   "rtl/rdv_release.sv",
   "rtl/rdv_release_alloc.sv",
   "rtl/rdv_release_arbiter.sv",
   "rtl/rdv_peer_pick.sv",
   "rtl/rdv_release_lists.sv",
   "rtl/rdv_release_opq.sv",
   "rtl/rdv_release_outq.sv",
   "rtl/rdv_release_records.sv",
   "rtl/rdv_reset_delay.sv",
   "rtl/rdv_reset_sync.sv",
   "rtl/rdv_ring_node.sv",
   "rtl/rdv_sensor_if.sv",
   "rtl/rdv_sram_256x128.sv",
   "rtl/rdv_sync.sv",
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
  "instance": "dut.u_match0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/rdv_ref_model.sv",
 "macros": [
  "fakeram7_256x34",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rdv_match/setup.tcl",
  "sdc": [
   "constraints/rdv_match.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
