# Top routing: global route, repair, antennas and detailed route on M2 to M7
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/cts.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $kit_dont_use
# Every port keeps its own buffer, which sign-off asks for, through every repair
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M5-M7

# Global route
# The spine's east-west wiring is the crowded part, on M2, M4 and M6. M2 keeps room for the cells'
# own pin access, and M3 and M5 for the vias that reach M2 and M4. M4, M6 and M7 hold no pins, and
# detailed routing cleared the r08 layout with no violation where global routing had counted 1,004
# tracks of overflow at a fifth of each layer held back. Run r17, with a tenth held back on those
# layers and 30% on M2, still counted 26 tracks over, one track in each of 25 gcells, every one with
# free tracks, and detailed routing then finished with no violation. Those gcells lie in the columns
# of the spine's M5 straps, 10.8 um apart, whose via stacks down to the rails take an M4 track at
# every rail (see pdn.tcl). M4, M6 and M7 now keep a twentieth, and M2, at the spine's 30% or so of
# cell area, a fifth. With these the first full route of r20 left no overflow; the track over that
# r20 reported came from the incremental update after hold repair (see below). The route stops on
# any overflow that leaves no free track, and make route-overflow fails on any other.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
global_route -congestion_report_file $build/route.congestion.rpt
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
# The hold buffers and the cells that detailed placement moved are routed by a second full global
# route, not an incremental one. An incremental update reroutes only the changed nets and those
# around the overflow they make, in a few passes, and in run r20 it left one track of overflow
# where the first full route had left none; a full route negotiates every net again.
# The router writes no report when nothing overflows, so the last global route's report starts
# empty and an empty one means no overflow.
file delete -force $build/route.congestion.rpt
global_route -congestion_report_file $build/route.congestion.rpt
if {![file exists $build/route.congestion.rpt]} {
  close [open $build/route.congestion.rpt w]
}

# Antennas
# The kit's LEF states no antenna rules, so this finds nothing today; it stays for a kit that does.
repair_antennas
check_antennas

estimate_parasitics -global_routing
set stage global_route
source flow/top/report.tcl
write_db $build/global_route.odb
write_def $build/global_route.def

# Detailed route
detailed_route -output_drc $build/route.drc.rpt -droute_end_iter 64 -verbose 0

write_db $build/route.odb
write_def $build/route.def

extract_for_timing -ext_model_file $kit_dir/rcx_patterns.rules
set stage route
source flow/top/report.tcl
