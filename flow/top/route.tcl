# Top routing, first session: global route, setup and hold repair on its wires, and legal places for
# the repair's cells. flow/top/route_wires.tcl routes the result.
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/cts.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
source flow/common/route_markers.tcl
set_dont_use $kit_dont_use
# Every port keeps its own buffer, which sign-off asks for, through every repair
keep_port_buffers
source flow/top/route_layers.tcl
source flow/top/spine_stacks.tcl

# Global route
# Its overflow goes to a report of its own; the route of the second session writes the stage's.
clear_route_markers
global_route -congestion_report_file $build/route_first.congestion.rpt
estimate_parasitics -global_routing
# Setup reads worse on global routes than on the extracted wires to come, and a full resize here
# speeds up the short paths too, which then cost thousands of hold buffers. Setup repair therefore
# takes a few cells at a time, and the final stage closes the rest on extracted wires.
source flow/top/boundary_nets.tcl
repair_failing_setup

# Hold, one mode at a time
# A shift link is a register's output wired to its neighbour's scan input, so its delay hardly moves
# from global routes to extracted wires, and it gets 3 ps over the uncertainty. Functional paths keep
# 10 ps, which also covers the few picoseconds that flat timing reads below the partition's views at
# its pins. In the functional pass the scan inputs are left out, since the kit's scan flops keep an
# unconditional hold check on SI whatever the scan enable.
# The functional pass leaves 30 ps of setup on every path that a hold buffer delays. The repair puts
# a buffer at the first driver along the path, which for an input is the port, so the delay that a
# register taking the port directly needs also lands on the port's paths through logic. Flat timing
# counts the input budgets from a mean clock arrival about 15 ps later than these sessions, and in
# run r22 three such buffers ahead of fill_va[21]'s fan-out left its bank hash 1.7 ps there.
source flow/top/modes.tcl
set scan_inputs [get_pins -of_objects [all_registers] -filter "lib_pin_name == SI"]
read_mode scan_shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 3
read_mode func
set_false_path -hold -to $scan_inputs
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10 -setup_margin 30
unset_path_exceptions -hold -to $scan_inputs
read_mode free
detailed_placement
global_connect
write_db $build/route_placed.odb
