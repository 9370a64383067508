# Bank partition hold repair at the fast corner alone
# With both corners loaded, the ports' budgets count from one register for both corners, and the
# fast corner's input ports then read up to 5 ps better than at sign-off, which takes the register
# nearest each corner's own mean arrival. Alone, this corner reads as sign-off does.
set build $::env(BANK_BUILD)
set ::env(FLOW_CORNERS) fast
source flow/common/read_kit.tcl
read_db $build/route.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/atc_bank.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# Hold is padded to 12 ps, so that the input ports keep about 10 ps at sign-off. The top's flat
# timing reads them 4 to 6 ps worse than the partition alone.
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
routed_repair 12 $extraction

write_db $build/hold.odb
write_def $build/hold.def

extract_for_timing {*}$extraction
report_worst_slack -min -digits 1
