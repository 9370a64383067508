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
# The spine holds some 30% of cell area. A target density of 0.5 spread the spine's mux logic and
# improved setup in trial builds, but it also moved registers, hold buffers and clock buffers into
# the north strip (3,466 cells against 2,412 in r17), which lies farthest from the VDD_AON bumps, and
# sign-off's VDD_AON drop rose to 2.46% against the top's 2% (run r19). At 0.6 the trial build's
# drop was 1.8%.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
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
