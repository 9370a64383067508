{"top": "atc_bank",
 "files": ["rtl/atc_pkg.sv", "rtl/atc_clock_gate.sv", "rtl/atc_rr_arbiter.sv", "rtl/atc_sram_256x128.sv",
           "rtl/atc_sram_64x256.sv", "rtl/atc_walk_bitmap.sv", "rtl/atc_bank_lookup.sv", "rtl/atc_bank_maint.sv",
           "rtl/atc_bank_merge.sv", "rtl/atc_bank_queue.sv", "rtl/atc_bank_range.sv", "rtl/atc_bank.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
 "reset": {"port": "rst_n", "active": "low", "sync": true},
 "bench": null,
 "spec": "doc/interface.rst", "model": null,
 "macros": ["fakeram_256x128", "fakeram7_64x256"], "platform": "asap7",
 "flow": {"config": "flow/bank.mk", "sdc": ["flow/sdc/atc_bank.sdc"]},
 "goal": {"figure": "area", "claimed": null}, "lineage": {"kind": "own", "documents": []}}
