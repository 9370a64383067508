{
 "top": "atc_bank",
 "files": [
  "rtl/atc_pkg.sv",
  "rtl/atc_clock_gate.sv",
  "rtl/atc_sram_256x128.sv",
  "rtl/atc_sram_64x256.sv",
  "rtl/atc_walk_bitmap.sv",
  "rtl/atc_bank_lookup.sv",
  "rtl/atc_bank_maint.sv",
  "rtl/atc_bank_merge.sv",
  "rtl/atc_bank_queue.sv",
  "rtl/atc_bank_range.sv",
  "rtl/atc_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "atc_tb",
  "files": [
   "rtl/atc_apb_regs.sv",
   "rtl/atc_dispatch.sv",
   "rtl/atc_giga_array.sv",
   "rtl/atc_inv_tracker.sv",
   "rtl/atc_iso_clamp.sv",
   "rtl/atc_maint_seq.sv",
   "rtl/atc_miss_arb.sv",
   "rtl/atc_pwr_ctrl.sv",
   "rtl/atc_req_port.sv",
   "rtl/atc_reset_mux.sv",
   "rtl/atc_reset_sync.sv",
   "rtl/atc_result_buf.sv",
   "rtl/atc_rr_arbiter.sv",
   "rtl/atc_rsp_arb.sv",
   "rtl/atc_slot_table.sv",
   "rtl/atc_sync.sv",
   "rtl/lyndhurst_atc.sv",
   "tb/atc_ref_model.sv",
   "tb/atc_scoreboard.sv",
   "tb/atc_regulator.sv",
   "tb/atc_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_bank0",
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=fills",
   "+test=invalidations",
   "+test=power",
   "+test=rail_loss",
   "+test=resets",
   "+test=miss_backpressure",
   "+test=stream",
   "+test=apb_test",
   "+test=random +seed=1",
   "+test=random +seed=2 +power=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/atc_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bank.mk",
  "sdc": [
   "flow/sdc/atc_bank.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}