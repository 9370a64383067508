rtl/atc_pkg.sv
rtl/atc_apb_regs.sv
rtl/atc_bank.sv
rtl/atc_bank_lookup.sv
rtl/atc_bank_maint.sv
rtl/atc_bank_merge.sv
rtl/atc_bank_queue.sv
rtl/atc_bank_range.sv
rtl/atc_clock_gate.sv
rtl/atc_dispatch.sv
rtl/atc_giga_array.sv
rtl/atc_inv_tracker.sv
rtl/atc_iso_clamp.sv
rtl/atc_maint_seq.sv
rtl/atc_miss_arb.sv
rtl/atc_pwr_ctrl.sv
rtl/atc_req_port.sv
rtl/atc_reset_mux.sv
rtl/atc_reset_sync.sv
rtl/atc_result_buf.sv
rtl/atc_rr_arbiter.sv
rtl/atc_rsp_arb.sv
rtl/atc_slot_table.sv
rtl/atc_sram_256x128.sv
rtl/atc_sram_64x256.sv
rtl/atc_sync.sv
rtl/atc_walk_bitmap.sv
rtl/lyndhurst_atc.sv
tb/models/AND2x2_ASAP7_75t_R.sv
tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x128.sv
tb/atc_ref_model.sv
tb/atc_scoreboard.sv
tb/atc_regulator.sv
tb/atc_tb.sv
