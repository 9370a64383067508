# Lyndhurst-ATC bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 of one partition

[limits]
ir_drop_pct = 0.4              # this level's share of 3% at 1.25x peak, taken at peak: 2.4% less the top's 2.0%

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 11100                    # the partition outline that 52% starting utilization gives, frozen with the RTL
