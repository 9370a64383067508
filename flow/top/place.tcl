# Top placement: scan chains, port buffers, global placement around the fixed boundary cells, repair,
# legalization
set build $::env(TOP_BUILD)
source flow/top/read_views.tcl
read_db $build/floorplan.odb
set ::env(FLOW_TEST_FREE) 1
read_sdc flow/sdc/lyndhurst_atc.sdc
source flow/common/rc.tcl
set_dont_use $kit_dont_use
# Every port keeps its own buffer, which sign-off asks for, through every repair
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M5-M7

# The miss port's output stage, fixed beside its pins
source $build/floorplan_numbers.tcl
source flow/top/rows.tcl
source flow/top/port_stage.tcl

# First placement, which only orders the chains
global_placement -density 0.6 -pad_left 1 -pad_right 1
source flow/top/scan_stitch.tcl

# Port buffers
# The scan outputs are buffered once the chains end on them.
buffer_ports -inputs -outputs

# Reset synchronisers' test bypass, kept as synthesis left it from here on
# Marked before buffer_ports, the bypass cells kept rst_n and presetn from getting their port buffers.
set_dont_touch [get_cells *u_reset_sync.u_bypass.*]

source flow/top/port_buffers.tcl

# Placement
# The spine holds some 30% of cell area. At a target density of 0.6 the placer packed the mux logic
# of the slot tables and the dispatchers into hubs whose east-west wiring overflowed the global
# route by a track here and there; at 0.5 a trial build's first global route counted 635 tracks over
# after placement against 1,804, and its setup after the ECO read 29.7 ps against 14.3 ps.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1
source flow/top/test_tree.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

set stage place
source flow/top/report.tcl
