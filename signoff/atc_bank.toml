# Bank partition sign-off
include = "signoff/atc_bank.limits.toml"
design = "designs/atc_bank.json"

[vars]
bank_build = "build/bank"

[[mode]]
name = "func"
sdc = ["flow/sdc/atc_bank.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/atc_bank.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[files]
synth = "$bank_build/synth/synth.v"
def = "$bank_build/final.def"
gds = "$bank_build/final.gds"

# Partition budgets: the top keeps 550 ps before each input and 650 ps after each output
[[timing.port]]
name = ["rst_n", "lk_valid*", "lk_slot*", "lk_ctx*", "lk_va*", "lk_set64*", "lk_set2m*", "res_credit", "op_*",
        "lk_pop*", "res_*", "inv_fin", "init_done", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no asynchronous reset and no clock mux, so test mode has nothing to switch inside it; the pin stays so that every partition copy takes the same test connection"
