# Top clock trees: the core clock's trunk, both trees, and repair at the slow and fast corners
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/place.odb
source $build/floorplan_numbers.tcl
set ::env(FLOW_TEST_FREE) 1
read_sdc flow/sdc/lyndhurst_atc.sdc
source flow/common/rc.tcl
set_dont_use $kit_dont_use
# Every port keeps its own buffer, which sign-off asks for, through every repair
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M5-M7

# Core clock trunk
# clk enters at the north-east corner. The trunk runs down the east margin, which holds no rows, to
# the spine, and west along the spine's middle to its centre, with a buffer every 60 um. From there
# the tree reaches the top's registers, and two branches along the spine reach the bank clock gates
# beside the partitions' clock pins. The trunk's wires are twice as wide and twice as far apart as
# the layers' own, on M7 down the margin and on M6 along the spine, since M7 runs north to south only.
set east [expr {$die_width - 3.0}]
set spine_middle [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]
set trunk_places [list $east [expr {$die_height - 2.5}] $east [expr {[lindex $spine 3] - 2.0}]]
set spine_steps 4
for {set step 1} {$step <= $spine_steps} {incr step} {
  lappend trunk_places [expr {$east - $step * ($east - $die_width / 2) / $spine_steps}] $spine_middle
}
set trunk_net clk
set trunk_buffers {}
foreach {x y} $trunk_places {
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $trunk_net -location [list $x $y] \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend trunk_buffers [$buffer getName]
  set trunk_net [[[$buffer findITerm Y] getNet] getName]
}

# Bank clock branches
# Each half of the spine gets a branch buffer midway between its inner and outer bank columns, which
# feeds one tap for each column's two clock gates. The two taps of a half then hang on wires of equal
# length, and both halves on equal wires from the trunk's end, so that the routed wires delay the
# eight partition clocks alike. With the branch at the inner column, the outer tap's 119 um wire
# arrived 30 to 60 ps late once routed, against a few picoseconds in the estimate. The tree builder
# balances the top's registers against these clocks with the partitions' internal latency from their
# timing views (max_clock_tree_path).
set gates {}
foreach bank [get_cells -filter "ref_name == atc_bank" *] {
  set pin [get_pins -of_objects $bank -filter "lib_pin_name == clk"]
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  lassign [[sta::sta_to_db_inst $gate] getLocation] x
  dict lappend gates $x [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
}
set columns [lsort -integer [dict keys $gates]]
set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set ndr_nets [lmap name [lrange $trunk_buffers 1 end] {
  [[[ord::get_db_block] findInst $name] findITerm A] getNet
}]
foreach {outer inner} [list [lindex $columns 0] [lindex $columns 1] [lindex $columns 3] [lindex $columns 2]] {
  set middle [expr {($inner + $outer) / 2 / $microns}]
  set branch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [concat [dict get $gates $inner] [dict get $gates $outer]] \
    -location [list $middle $spine_middle] -buffer_name clock_bank_branch -net_name clock_bank_branch]
  lappend trunk_buffers [$branch getName]
  lappend ndr_nets [[$branch findITerm Y] getNet]
  foreach column [list $inner $outer] {
    set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [dict get $gates $column] \
      -location [list [expr {$column / $microns}] [expr {$spine_middle + 1.0}]] -buffer_name clock_bank_tap -net_name clock_bank_tap]
    lappend trunk_buffers [$tap getName]
    lappend ndr_nets [[$tap findITerm A] getNet]
  }
}

# The global router gives up a net's non-default rule where it is crowded, and on the spine it did so
# for the trunk too. A length bound routes these nets first and makes them give way last. The trunk's
# last net, from branch to branch, takes the rule alone: routing bounds on it pass to the whole tree
# of the top's registers.
set_dont_touch [get_cells $trunk_buffers]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lsort -unique $ndr_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  bound_net_routing [get_nets [$net getName]] M6-M7 150
}
assign_ndr -ndr clock_trunk -net $trunk_net

# Trees
# SLVT buffers keep the insertion short, and the skew bound stops the builder from spending skew on
# timing, which the flat timing across both levels would not see. Long clock wires were up to 80 ps
# slower once routed than in the estimate, so the builder is asked to keep its cells within 50 um of
# each other, which it gives up where rows lie too far apart. Only the roots take a
# non-default rule: with the rule on every level, the global router dropped it from some 500 crowded
# nets, unevenly.
# The builder balances on estimates, and without the extraction rules these gave long clock wires
# about half the delay that they extract to (18 to 23 ps against 29 to 42 ps on a 360 um net below a
# slot table's gate in run r13). The slot tables' gates, whose registers spread over 230 to 400 um,
# have the most wire below them, and their registers came up to 50 ps late. The tree is therefore
# built, and this stage repaired, on estimates that follow the extraction rules.
estimate_from_rules $kit_dir/rcx_patterns.rules
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  {*}[tree_bounds 40] -apply_ndr root_only -distance_between_buffers 50
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it exists, so the constraints are read again
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
estimate_parasitics -placement

# Clock gates behind input ports
# An input's budget counts from the registers' mean arrival, but a clock gate takes its enable
# ahead of its own registers (150 ps and more for the gates of deep subtrees), and the gate's setup
# is near 70 ps at the slow corner. Gates whose enable comes from an input port (fill_valid,
# inv_valid, miss_ready) therefore missed by up to 15 ps once their registers came in at the mean.
# The south inputs' wires were up to 90 ps slower once routed than here, so slack alone does not
# find them. Each such gate whose clock comes over 100 ps before the mean gets its clock through a
# buffer of its own beside it, which moved the gate and its registers 25 to 45 ps later once routed.
set register_arrivals [lmap pin [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins] {
  get_property $pin arrival_max_rise
}]
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set late_gates {}
foreach enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  set path [lindex [find_timing_paths -to $enable -path_delay max -sort_by_slack] 0]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set gate [get_cells -of_objects $enable]
  set clock_arrival [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] arrival_max_rise]
  if {[get_ports -quiet $start] ne "" && $slack < 100.0 && $clock_arrival < $mean_arrival - 100.0} {
    lappend late_gates [list $gate $start $slack $clock_arrival]
  }
}
foreach entry $late_gates {
  lassign $entry gate start slack clock_arrival
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] -buffer_name gate_clock -net_name gate_clock]
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "cts: %s enabled from %s with %.1f ps, clock at %.1f ps against a mean of %.1f, through %s" \
    [get_full_name $gate] $start $slack $clock_arrival $mean_arrival [$buffer getName]]
}
estimate_parasitics -placement

# Repair
# Hold waits for the global routes: the clock wires, which set most hold slack here, were up to 80 ps
# slower once routed than in this estimate, so buffers chosen now would be guesses.
# Setup is repaired to 10 ps here, since routing and the hold padding take about that much back:
# repaired to 0 ps, the top missed by 2 ps in sign-off.
source flow/top/boundary_nets.tcl
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb
write_def $build/cts.def

set stage cts
source flow/top/report.tcl
report_clock_latency -include_internal_latency > $build/cts.clock.rpt
report_clock_skew >> $build/cts.clock.rpt
set clock_report [open $build/cts.clock.rpt a]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == atc_bank"] -filter "lib_pin_name == clk"] {
  puts $clock_report [format "%s arrival %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $clock_report
