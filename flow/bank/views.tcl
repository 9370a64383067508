# Bank partition views for the top at one corner: timing model, parasitics, and the abstract
set build $::env(BANK_BUILD)
set source $::env(BANK_VIEW_SOURCE)
set views $::env(BANK_VIEWS)

# Each corner has a session of its own, since with several corners loaded every model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(BANK_VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
source flow/common/read_kit.tcl
read_db $build/$source.odb

# The top's own cells drive the ports, so the constraints go without driving cells, which would
# otherwise count into every arc. Scan ports stay free, so that their checks reach the model.
set ::env(FLOW_NO_DRIVERS) 1
set ::env(FLOW_TEST_FREE) 1
set routed [expr {$source eq "final"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc flow/sdc/atc_bank.sdc
source flow/common/rc.tcl

# Parasitics
# A floorplan has no wires and an ideal clock, so its model serves only to plan the top.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_for_timing -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $views/atc_bank_$corner.spef
}

write_block_model $corner atc_bank_$corner $views/atc_bank_$corner.lib

# Abstract
# Every layer up to M6 is blocked over the whole partition, since the top routes across it on M7
# only. The pins are the signal pins of the south edge and the M6 supply straps.
if {[info exists ::env(BANK_VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $views/atc_bank.lef
}
