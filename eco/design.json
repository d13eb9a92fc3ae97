{
 "top": "anafi_xfb",
 "files": [
  "build/eco/rtl/anafi_xfb.v",
  "build/eco/rtl/xfb_axi_master.v",
  "build/eco/rtl/xfb_clock_gate.v",
  "build/eco/rtl/xfb_cmd_decode.v",
  "build/eco/rtl/xfb_crossbar.v",
  "build/eco/rtl/xfb_ingress.v",
  "build/eco/rtl/xfb_packer_lane.v",
  "build/eco/rtl/xfb_query.v",
  "build/eco/rtl/xfb_reset_sync.v",
  "build/eco/rtl/xfb_reset_tree.v",
  "build/eco/rtl/xfb_slot_counters.v",
  "build/eco/rtl/xfb_sram_256x32.v",
  "build/eco/rtl/xfb_sram_256x64.v",
  "build/eco/rtl/xfb_sram_64x256.v",
  "build/eco/rtl/xfb_staging.v",
  "build/eco/rtl/xfb_stitcher.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "anafi_xfb_tb",
  "files": [
   "build/eco/tb/anafi_xfb_ref_model.sv",
   "build/eco/tb/anafi_xfb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=latency,four_slots,latency_lines",
   "+test=order,short_draws,layouts,drop_bound,drop_overrun,drop_leftover,drop_slots,stall_rate,gap_strides,line_close",
   "+test=hazard,aw_after_w,vis_share,vis_four,vis_one,vis_alone,vis_ahead,vis_gap,vis_gap_strides,vis_gap_slots,vis_three,displaced,vis_idle_packed",
   "+test=rebind,drop_bind,drop_query,overlap,overlap_stream,bind_beats,bind_draw,barrier_clip,backpressure,vis_stall",
   "+test=errors,timeout,reset,drop_reset",
   "+test=mixed +seed=1",
   "+test=mixed +seed=2",
   "+test=mixed +seed=3",
   "+test=vis_gap_matrix_low",
   "+test=vis_gap_matrix_high",
   "+test=vis_idle_gap"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/tb/anafi_xfb_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "line_cycles",
  "claimed": 2.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
