# Top final stage: repair on extracted wires, fill, the final database and netlist
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/route.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $kit_dont_use
# Every port keeps its own buffer, which sign-off asks for, through every repair
set_opt_config -keep_port_buffers 1
set_routing_layers -signal M2-M7 -clock M5-M7

source flow/top/boundary_nets.tcl
# Repair on extracted wires
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
repair_routed_timing -hold_margin 10 -extract_args $extraction

# Fill
filler_placement $kit_fillers
global_connect
check_placement
drt::check_drc -output_file $build/final.drc.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

extract_parasitics -for_timing {*}$extraction
set stage final
source flow/top/report.tcl
