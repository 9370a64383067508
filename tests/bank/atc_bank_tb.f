rtl/atc_pkg.sv
rtl/atc_clock_gate.sv
rtl/atc_sram_256x128.sv
rtl/atc_sram_64x256.sv
rtl/atc_bank_queue.sv
rtl/atc_walk_bitmap.sv
rtl/atc_bank_range.sv
rtl/atc_bank_merge.sv
rtl/atc_bank_maint.sv
rtl/atc_bank_lookup.sv
rtl/atc_bank.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tests/bank/atc_bank_tb.sv
