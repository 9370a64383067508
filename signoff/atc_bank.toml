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

# Partition budgets: the top keeps 550 ps before each input and 650 ps after each output in func,
# and 4 ns of the 10 ns shift clock. Each input group's minimum is the earliest arrival that flat
# timing measured from the top over every top layout of runs r26 to r31, less 10 ps
# (flow/sdc/atc_bank_inputs.txt and doc/plan.rst, Boundary timing). The first row that names a port
# binds, as in that table.
[[timing.port]]
name = ["lk_valid*"]
modes = ["func"]
input_ns = [-0.015, 0.550]

[[timing.port]]
name = ["lk_valid*"]
modes = ["scan_shift"]
input_ns = [-0.015, 4.0]

[[timing.port]]
name = ["lk_slot*"]
modes = ["func"]
input_ns = [0.009, 0.550]

[[timing.port]]
name = ["lk_slot*"]
modes = ["scan_shift"]
input_ns = [0.009, 4.0]

[[timing.port]]
name = ["lk_ctx*"]
modes = ["func"]
input_ns = [0.001, 0.550]

[[timing.port]]
name = ["lk_ctx*"]
modes = ["scan_shift"]
input_ns = [0.001, 4.0]

[[timing.port]]
name = ["lk_va*"]
modes = ["func"]
input_ns = [-0.017, 0.550]

[[timing.port]]
name = ["lk_va*"]
modes = ["scan_shift"]
input_ns = [-0.017, 4.0]

[[timing.port]]
name = ["lk_set64*", "lk_set2m*"]
modes = ["func"]
input_ns = [-0.011, 0.550]

[[timing.port]]
name = ["lk_set64*", "lk_set2m*"]
modes = ["scan_shift"]
input_ns = [-0.011, 4.0]

[[timing.port]]
name = ["op_valid"]
modes = ["func"]
input_ns = [-0.012, 0.550]

[[timing.port]]
name = ["op_valid"]
modes = ["scan_shift"]
input_ns = [-0.012, 4.0]

[[timing.port]]
name = ["op_kind*"]
modes = ["func"]
input_ns = [0.029, 0.550]

[[timing.port]]
name = ["op_kind*"]
modes = ["scan_shift"]
input_ns = [0.029, 4.0]

[[timing.port]]
name = ["op_ctx*"]
modes = ["func"]
input_ns = [0.007, 0.550]

[[timing.port]]
name = ["op_ctx*"]
modes = ["scan_shift"]
input_ns = [0.007, 4.0]

[[timing.port]]
name = ["op_pages*"]
modes = ["func"]
input_ns = [0.005, 0.550]

[[timing.port]]
name = ["op_pages*"]
modes = ["scan_shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = ["op_perm*"]
modes = ["func"]
input_ns = [0.012, 0.550]

[[timing.port]]
name = ["op_perm*"]
modes = ["scan_shift"]
input_ns = [0.012, 4.0]

[[timing.port]]
name = ["op_va*"]
modes = ["func"]
input_ns = [-0.001, 0.550]

[[timing.port]]
name = ["op_va*"]
modes = ["scan_shift"]
input_ns = [-0.001, 4.0]

[[timing.port]]
name = ["op_pa*"]
modes = ["func"]
input_ns = [0.004, 0.550]

[[timing.port]]
name = ["op_pa*"]
modes = ["scan_shift"]
input_ns = [0.004, 4.0]

[[timing.port]]
name = ["res_credit"]
modes = ["func"]
input_ns = [-0.004, 0.550]

[[timing.port]]
name = ["res_credit"]
modes = ["scan_shift"]
input_ns = [-0.004, 4.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.031, 0.550]

[[timing.port]]
name = ["rst_n"]
modes = ["scan_shift"]
input_ns = [0.031, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.007, 0.550]

[[timing.port]]
name = ["scan_in*"]
modes = ["scan_shift"]
input_ns = [-0.007, 4.0]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func"]
input_ns = [0.000, 0.550]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["scan_shift"]
input_ns = [0.000, 4.0]

[[timing.port]]
name = ["lk_pop*", "res_*", "op_pop", "inv_fin", "init_done", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["lk_pop*", "res_*", "op_pop", "inv_fin", "init_done", "scan_out*"]
modes = ["scan_shift"]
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
