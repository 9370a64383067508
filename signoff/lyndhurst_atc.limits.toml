# Lyndhurst-ATC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the first estimate of 17,000; the size check allows 1.5 times this when synthesized

[limits]
ir_drop_pct = 2.0              # this level's share of 3% at 1.25x peak, taken at peak: 2.4% less the partition's 0.4%

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs: one core clock period

[[timing.clock]]
name = "clk"
modes = ["func", "banks_off"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "banks_off"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["req*"]
modes = ["func", "banks_off"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rsp*"]
modes = ["func", "banks_off"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["miss_*", "fill_*", "inv_*", "pwr_*"]
modes = ["func", "banks_off"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "banks_off", "scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                   # test ports, and every port in scan shift
modes = ["func", "banks_off", "scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.96

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 122500                   # five bump rows high, four partitions and their channels wide, frozen with the RTL
