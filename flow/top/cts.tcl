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

# Clock gates enabled from input ports
# An input's budget counts from the registers' mean arrival, but a clock gate takes its clock as far
# ahead of its registers as its subtree is deep, and the south inputs cross a row of partitions to
# reach their gates. Below such gates the builder hung three levels (up to 180 ps below the miss
# arbiter's output gate), and they missed setup by up to 65 ps, 40 ps more or less from one
# placement to the next. Each such gate's subtree is therefore rebuilt as one level of leaf buffers
# over groups of neighbouring registers behind one strong buffer, and the delay that this saves
# moves ahead of the gate, so that its registers keep their arrival and the gate takes its clock
# that much later. A BUFx2 there adds about 28.5 ps at SS. Bringing the registers to the mean
# instead left the miss arbiter's output gate 45 ps short, and the gate alone without the strong
# buffer could not drive its leaves.
proc gate_subtree {gate} {
  set buffers {}
  set sinks {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend buffers $cell
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $buffers $sinks]
}

proc mean_arrival {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set leaf_size 16
set leaf_span [expr {round(40.0 * $microns)}]
set delay_step 28.5
set input_gates {}
foreach enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
  set path [lindex [find_timing_paths -to $enable -path_delay max] 0]
  if {$path ne "" && [get_ports -quiet [get_full_name [get_property $path startpoint]]] ne ""} {
    lappend input_gates [get_cells -of_objects $enable]
  }
}
set block [ord::get_db_block]
set spine_low [expr {round([lindex $spine 1] * $microns)}]
set spine_high [expr {round([lindex $spine 3] * $microns)}]
proc band_of {y} {
  if {$y < $::spine_low} {
    return south
  } elseif {$y >= $::spine_high} {
    return north
  }
  return spine
}
foreach gate $input_gates {
  lassign [gate_subtree $gate] buffers sinks
  set before [mean_arrival $sinks]
  set band_pins [dict create]
  foreach pin $sinks {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    dict lappend band_pins [band_of $y] $pin
  }
  set band_before [dict map {band pins} $band_pins {mean_arrival $pins}]
  set gate_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]

  # Registers straight onto the gate, and the builder's buffers out
  set places {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $gate_net
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y $pin]
  }
  set outputs {}
  foreach cell $buffers {
    set inst [sta::sta_to_db_inst $cell]
    lappend outputs [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $outputs {
    if {$net ne "NULL" && $net ne $gate_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Leaf buffers over columns of neighbouring registers, in each band apart
  # A leaf never takes registers of both a strip and the spine: grouped by x alone, one leaf below
  # the invalidation gate reached from the south strip to the spine across the row of partitions,
  # and its clock slew was 91.5 ps at TT against 60 in run r17.
  # Where a gate's registers lie in more than one band, each band gets a strong buffer of its own in
  # its middle, which drives that band's leaves: hung straight on the gate's root with the near
  # band's leaves, the strip's leaves ended a net of some 70 fF, and their registers came 60 ps after
  # the mean arrival at FF (the wire) while they were 60 ps early at SS. Each band's buffer also
  # takes the delay that its band lacks, below.
  set bands [dict create]
  foreach place $places {
    dict lappend bands [band_of [lindex $place 1]] $place
  }
  set groups 0
  set band_roots 0
  set band_heads [dict create]
  dict for {band_name band} $bands {
    # A leaf also ends where its registers would span more than 40 um: the strips' registers lie in
    # clusters along the edge, and a leaf of 16 that spanned 155 um of the south strip had 60.6 ps of
    # clock slew at TT (a trial build).
    set leaves {}
    set ordered [lsort -integer -index 0 $band]
    set band_groups [expr {int(ceil([llength $ordered] / double($leaf_size)))}]
    set per_group [expr {int(ceil([llength $ordered] / double($band_groups)))}]
    set band_leaves {}
    set group {}
    foreach entry $ordered {
      if {[llength $group] == $per_group || ([llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $leaf_span)} {
        lappend band_leaves $group
        set group {}
      }
      lappend group $entry
    }
    lappend band_leaves $group
    foreach group $band_leaves {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / double([llength $group]) / $microns}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]) / $microns}]
      set leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap entry $group {lindex $entry 2}] \
        -location [list $x $y] -buffer_name gate_leaf -net_name gate_leaf]
      lappend leaves [list $x $y [get_pins [$leaf getName]/A]]
      incr groups
    }
    if {[dict size $bands] > 1 && [llength $leaves] > 1} {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $leaves {lindex $entry 0}]] / double([llength $leaves])}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $leaves {lindex $entry 1}]] / double([llength $leaves])}]
      set band_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap entry $leaves {lindex $entry 2}] \
        -location [list $x $y] -buffer_name gate_band -net_name gate_band]
      dict set band_heads $band_name [list $x $y [get_pins [$band_root getName]/A]]
      incr band_roots
    } elseif {[dict size $bands] > 1} {
      dict set band_heads $band_name [lindex $leaves 0]
    }
  }
  # One strong buffer beside the gate drives the leaves, since the gate's own cell is the smallest
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$gate_net getName] -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -buffer_name gate_root -net_name gate_root
  estimate_parasitics -placement
  set after [mean_arrival $sinks]

  # The saved delay ahead of the gate, by the band that saved least, so that no band comes later than
  # the builder had it, and ahead of each band's buffer by what that band still lacks: the builder
  # had balanced every register to one arrival, and the bands' wires differ. Set by the gate's own
  # band alone, the far bands came up to 73 ps late, and set by the band that saved least alone, the
  # near band stayed up to 50 ps early (trial builds).
  set saved [tcl::mathfunc::min {*}[dict values [dict map {band pins} $band_pins {
    expr {[dict get $band_before $band] - [mean_arrival $pins]}
  }]]]
  set count [expr {max(0, int(round($saved / $delay_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name gate_clock -net_name gate_clock
  }
  estimate_parasitics -placement
  set band_report {}
  dict for {band_name head} $band_heads {
    lassign $head head_x head_y head_pin
    set band_count [expr {max(0, int(round(([dict get $band_before $band_name] - [mean_arrival [dict get $band_pins $band_name]]) / $delay_step)))}]
    for {set index 0} {$index < $band_count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $head_pin] \
        -location [list $head_x $head_y] -buffer_name gate_band_clock -net_name gate_band_clock
    }
    estimate_parasitics -placement
    lappend band_report [format "%s band %d ahead, %+.1f ps" $band_name $band_count \
      [expr {[mean_arrival [dict get $band_pins $band_name]] - [dict get $band_before $band_name]}]]
  }
  puts [format "cts: %s, %d registers from %d buffers onto %d leaves and %d band buffers, %.1f ps earlier, %d buffers ahead, now %+.1f ps%s" \
    [get_full_name $gate] [llength $sinks] [llength $buffers] $groups $band_roots [expr {$before - $after}] $count \
    [expr {[mean_arrival $sinks] - $before}] [expr {[llength $band_report] ? "; [join $band_report {; }]" : ""}]]
}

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
