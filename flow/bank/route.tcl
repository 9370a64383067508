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
source flow/common/route_markers.tcl
set_dont_use $kit_dont_use
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6

# Global route
# The pin rows of the south edge and the memories' pin faces are the crowded places, so M2
# keeps some room for the cells' own pin access.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.2
clear_route_markers
global_route -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup

# Hold, one mode at a time
# Shift links first, then the functional paths with the scan inputs left out, since the kit's scan
# flops keep a hold check on SI whatever the scan enable. Hold is repaired to the uncertainty alone
# here, and the routed repair below closes what the extracted wires take back.
source flow/bank/modes.tcl
set scan_inputs [get_pins -of_objects [all_registers] -filter "lib_pin_name == SI"]
read_mode scan_shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0
read_mode func
set_false_path -hold -to $scan_inputs
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0
unset_path_exceptions -hold -to $scan_inputs
read_mode free
detailed_placement
global_connect
# The hold buffers and the cells that detailed placement moved are routed by a second full global
# route, as in the top: an incremental update left one track of overflow here in run r30.
# The router writes no report when nothing overflows, so the last global route's report starts
# empty and an empty one means no overflow.
file delete -force $build/route.congestion.rpt
clear_route_markers
global_route -congestion_report_file $build/route.congestion.rpt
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

# Repair on extracted wires, one mode at a time
# The hold margin is the flow's reading of hold at FF against sign-off's: in run r26 the last repair
# read the partition's worst hold as 13.4 ps and sign-off as 12.8 ps.
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
read_mode scan_shift
routed_repair 1 $extraction
read_mode func
set_false_path -hold -to $scan_inputs
routed_repair 1 $extraction
unset_path_exceptions -hold -to $scan_inputs
read_mode free

write_db $build/route.odb
write_def $build/route.def

extract_for_timing {*}$extraction
set stage route
source flow/bank/report.tcl
source flow/bank/checks.tcl
