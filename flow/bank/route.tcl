# Bank partition routing: global route, repair, detailed route and repair on extracted wires
set build $::env(BANK_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/common/read_kit.tcl
read_db $build/cts.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/atc_bank.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $kit_dont_use
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6

# Global route
# The pin rows of the south edge and the memories' pin faces are the crowded places, so M2
# keeps some room for the cells' own pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.2
global_route -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
global_route -start_incremental
# The router writes no report when nothing overflows, so the last global route's report starts
# empty and an empty one means no overflow.
file delete -force $build/route.congestion.rpt
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
if {![file exists $build/route.congestion.rpt]} {
  close [open $build/route.congestion.rpt w]
}
estimate_parasitics -global_routing

set stage global_route
source flow/bank/report.tcl
write_db $build/global_route.odb
write_def $build/global_route.def

# Detailed route
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 0

# Repair on extracted wires
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
routed_repair 10 $extraction

write_db $build/route.odb
write_def $build/route.def

extract_for_timing {*}$extraction
set stage route
source flow/bank/report.tcl
source flow/bank/checks.tcl
