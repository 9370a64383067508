# Bank partition final stage: fill and the final database, timed at both corners
set build $::env(BANK_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/common/read_kit.tcl
read_db $build/hold.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/atc_bank.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6

# Fill
filler_placement $kit_fillers
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

extract_for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set stage final
source flow/bank/report.tcl
source flow/bank/checks.tcl
