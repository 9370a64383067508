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
# The spine holds most of the top's cells. A lower target density spreads them into the strips:
# at 0.5 registers, hold buffers and clock buffers moved into the north strip, the farthest part
# from the VDD_AON bumps, and sign-off's VDD_AON drop rose to 2.46% against the top's 2% (run r19).
# With the result buffers at 0.6, some thousand of their cells went to the strips and the clock's
# insertion rose to 630 ps; at 0.68 and above the spine's east end overflowed (run r40).
global_placement -timing_driven -density 0.64 -pad_left 1 -pad_right 1
source flow/top/result_buffers.tcl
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
