# Bank partition placement: a first global placement, scan stitching, then placement and repair
set build $::env(BANK_BUILD)
source flow/common/read_kit.tcl
read_db $build/floorplan.odb
set ::env(FLOW_TEST_FREE) 1
read_sdc flow/sdc/atc_bank.sdc
source flow/common/rc.tcl
set_dont_use $kit_dont_use
set signal_layers M2-M6
set_routing_layers -signal $signal_layers -clock M4-M6

# First placement, which only orders the chains
global_placement -density 0.62 -pad_left 1 -pad_right 1
source flow/bank/scan_stitch.tcl

# Port buffers
# Each port meets one buffer, so that the top sees one known load and drive at every pin, and the
# scan outputs are buffered once the chains end on them.
buffer_ports

# Placement with the chains
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
estimate_parasitics -placement

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL*} $build/place.v

set stage place
source flow/bank/report.tcl
source flow/bank/checks.tcl
