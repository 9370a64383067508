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
set block [ord::get_db_block]

# Root buffer at the clock pin
# The root stands in the first row above the clock pin, so that the top's clock wire ends on one
# 2.3 fF input and the trunk starts at the spine edge. A BUFx16f root gave no shorter tree.
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set root_cell BUFx12f_ASAP7_75t_SL
set root_width [[[ord::get_db] findMaster $root_cell] getWidth]
set root_x [$block dbuToMicrons [expr {([$pin_box xMin] + [$pin_box xMax] - $root_width) / 2}]]
set root_y [$block dbuToMicrons [[$block getCoreArea] yMin]]
set root [insert_buffer -net [[$clock_port getNet] getName] -buffer_cell $root_cell -buffer_name clk_root \
  -net_name clk_root -location [list $root_x $root_y]]
set root [$block findInst [get_full_name $root]]
detailed_placement
$root setPlacementStatus LOCKED

# The builder adds a root of its own on the port net unless that net is held.
set_dont_touch [get_nets [[$clock_port getNet] getName]]

# Tree
# SLVT buffers, because in LVT the same tree reached 208 ps at the slow corner, over the 190 ps
# that the partition is given.
# Leaves take at most 32 registers within 40 um. Behind one queue entry's gate the registers lie
# 0.03 to 0.06 per um2, so 32 of them fill a patch of 23 to 33 um, and the distance bound only
# stops leaves in sparser branches.
# The memories stay sinks of the builder, which gives each 25 fF clock pin a BUFx12f leaf of its
# own and balances it with the registers. Hung on the register tree after it was built, they came
# 10 to 20 ps late, because no ungated branch reaches the north edge near the west memories.
# The skew bound keeps the builder from spending skew on timing, which the top's flat timing would
# not see, and the clock gates stay single, as the RTL instantiates them.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_size 32 -sink_clustering_max_diameter 40 {*}[tree_bounds 30]
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it exists, so the constraints are read again
set ::clock_tree_built 1
read_sdc flow/sdc/atc_bank.sdc
estimate_parasitics -placement

# Repair
# Setup is repaired to 10 ps, because the hold padding after routing works at the fast corner alone
# and takes some of it back. The hold margin covers the 4 to 6 ps that the partition loses in the
# top's flat timing.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
estimate_parasitics -placement

write_db $build/cts.odb
write_def $build/cts.def

set stage cts
source flow/bank/report.tcl
report_clock_skew > $build/cts.clock.rpt
foreach corner {slow fast} {
  report_latency_at $corner $build/cts.clock.rpt
}

# Memory clock arrivals
set report [open $build/cts.clock.rpt a]
foreach pin [get_pins -of_objects [get_cells -filter is_memory] -filter is_clock] {
  foreach corner {slow fast} {
    set arrival [arrival_at $corner $pin]
    regexp {\^\) r (\S+):(\S+)} $arrival -> early late
    puts $report "[get_full_name $pin] $corner: early $early late $late"
  }
}
close $report

source flow/bank/checks.tcl
