# Top routing, second session: a full global route of the repaired placement, antennas and detailed
# route on M2 to M7
# The hold buffers and the cells that detailed placement moved are routed by a second full global
# route, not an incremental one. An incremental update reroutes only the changed nets and those
# around the overflow they make, in a few passes, and in run r20 it left one track of overflow
# where the first full route had left none; a full route negotiates every net again. It runs in a
# session of its own: started in the session of the first route and the repairs, the same route
# left 1, 3 and 5 tracks over on three trial tops of run r32, where a session of its own left none
# on the same placements.
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/route_placed.odb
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

# The router writes no report when nothing overflows, so the global route's report starts empty and
# an empty one means no overflow. The database keeps the markers of the first session's route, which
# this route would otherwise write into its report (run r31), so they go first.
file delete -force $build/route.congestion.rpt
clear_route_markers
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
