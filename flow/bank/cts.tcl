# Bank partition clock tree and repair at the slow and fast corners
set build $::env(BANK_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/common/read_kit.tcl
read_db $build/place.odb
set ::env(FLOW_TEST_FREE) 1
read_sdc flow/sdc/atc_bank.sdc
source flow/common/rc.tcl
set_dont_use $kit_dont_use
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6

# Tree
# SLVT buffers keep the insertion inside the 190 ps that the partition is given, and the skew
# bound stops the builder from spending skew on timing, which the top's flat timing would not see.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -max_skew 30 -no_gate_clones
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it exists, so the constraints are read again
set ::clock_tree_built 1
read_sdc flow/sdc/atc_bank.sdc
estimate_parasitics -placement

# Repair
# The hold margin covers the 4 to 6 ps that the partition loses in the top's flat timing.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
estimate_parasitics -placement

write_db $build/cts.odb
write_def $build/cts.def

set stage cts
source flow/bank/report.tcl
report_clock_skew > $build/cts.clock.rpt
report_clock_latency >> $build/cts.clock.rpt
source flow/bank/checks.tcl
