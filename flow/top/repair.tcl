# Top repair stage: setup and hold on extracted wires
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/route.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $kit_dont_use
# Every port keeps its own buffer, which sign-off asks for, through every repair
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M5-M7

source flow/top/boundary_nets.tcl
# Repair on extracted wires
# These wires are extracted as sign-off extracts them. Functional paths keep 10 ps of hold, for the
# few picoseconds that flat timing reads below the partitions' views at their pins; the scan inputs
# are left out of that pass, since a shift link needs only 1 ps here, and are padded in a pass of
# their own. Neither pass rebuffers for slew or load: the router counts some 13,000 pins at its own
# limits on nets into and over the partitions, which sign-off's slew, capacitance and fanout check
# does not ask for (it passed run r08 with them), and mending them cost up to 3,900 buffers and
# broke setup by 145 ps.
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
source flow/top/modes.tcl
set scan_inputs [get_pins -of_objects [all_registers] -filter "lib_pin_name == SI"]
# Setup is repaired in func and in banks_off, whose mean clock arrival, taken over the top's
# registers alone, is the later one, so that its input paths are the tighter; both aim 10 ps over,
# since sign-off read setup up to 12 ps below these sessions in trial builds after run r17.
foreach mode {func banks_off} {
  read_mode $mode
  set_false_path -hold -to $scan_inputs
  routed_repair 10 $extraction 0 10
  unset_path_exceptions -hold -to $scan_inputs
}
read_mode scan_shift
routed_repair 1 $extraction 0
read_mode free

write_db $build/repair.odb
write_def $build/repair.def

extract_for_timing {*}$extraction
set stage repair
source flow/top/report.tcl
