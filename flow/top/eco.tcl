# Top ECO on the routed database: clock gates enabled from inputs, port registers whose clock comes
# early, then fill
# Sign-off holds every port register's clock within 5% of the period of their mean arrival at the
# slow corner. The tree builder balances all of the top's registers together, and a few ready
# registers beside the north pins came up to 47.4 ps early in func and banks_off (run r13). Each
# such register gets a buffer of its own in front of its clock pin, placed beside it, and only the
# nets that change are routed again.
set build $::env(TOP_BUILD)
set ::env(FLOW_CORNERS) {slow fast}
source flow/top/read_views.tcl
read_db $build/repair.odb
set ::env(FLOW_TEST_FREE) 1
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
source flow/top/modes.tcl
read_mode func
source flow/common/rc.tcl
source flow/common/route_markers.tcl
set_dont_use $kit_dont_use
keep_port_buffers
set_routing_layers -signal M2-M7 -clock M5-M7
set extraction [list -ext_model_file $kit_dir/rcx_patterns.rules]
set block [ord::get_db_block]

# Port registers of clk: registers that a data port reaches, or that reach one, through logic alone
proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]
    || [$inst isBlock] || [[$inst getMaster] isBlock]}]
}

proc port_registers {block} {
  set found {}
  set seen [dict create]
  set nets {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "INPUT" && [regexp {^(req|fill|inv|miss_ready)} [$port getName]]} {
      lappend nets [$port getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [regexp {^(req|rsp|miss|fill_ready|inv_ready|inv_done|pwr_off_req)} [$port getName]]} {
      lappend nets [$port getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[sequential $inst]} {
      if {[string match {Q*} [[$driver getMTerm] getName]]} {
        lappend found $inst
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  set clock_pins [dict create]
  foreach pin [get_pins -of_objects [all_registers] -filter "lib_pin_name == CLK"] {
    dict set clock_pins [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $pin
  }
  set pins {}
  foreach inst [lsort -unique $found] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $clock_pins $name]} {
      lappend pins [dict get $clock_pins $name]
    }
  }
  if {[llength $pins] != [llength [lsort -unique $found]]} {
    error "eco: [llength [lsort -unique $found]] port registers, of which [llength $pins] found by the timer"
  }
  return $pins
}

proc arrivals {pins} {
  set result {}
  foreach pin $pins {
    lappend result [list $pin [get_property $pin arrival_max_rise]]
  }
  return $result
}

set period 941.0
set limit [expr {0.05 * $period}]
# The mean is taken in func and in banks_off, whose mean came 4 ps later in sign-off, and the later
# one counts. Sign-off's own extraction read the strips' registers up to 14 ps earlier against the
# mean than these sessions do (trial builds after run r17, where registers that this stage had
# brought to 38.8 ps from the mean stood 47.4 ps from it in sign-off), so registers are brought to
# 20 ps inside the limit.
set aim [expr {$limit - 20.0}]
extract_for_timing {*}$extraction
set pins [port_registers $block]
if {[llength $pins] < 500} {
  error "eco: found only [llength $pins] port registers"
}
set means {}
foreach mode {banks_off func} {
  read_mode $mode
  set timed [arrivals $pins]
  lappend means [expr {[tcl::mathop::+ {*}[lmap entry $timed {lindex $entry 1}]] / [llength $timed]}]
}
set mean [tcl::mathfunc::max {*}$means]
puts [format "eco: %d port registers of clk, mean arrival %.1f ps at SS (banks_off %.1f, func %.1f)" [llength $timed] $mean {*}$means]

set early {}
foreach entry $timed {
  lassign $entry pin arrival
  if {$arrival < $mean - $aim} {
    # A later clock also launches the register's own paths later
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set launch_slack [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
    if {$launch_slack < 30.0} {
      puts [format "eco: %s arrives %.1f ps before the mean, but its own paths have only %.1f ps" \
        [get_full_name $pin] [expr {$mean - $arrival}] $launch_slack]
      continue
    }
    # and takes hold slack from the paths that it captures, 16 ps at FF for each buffer: one BUFx2
    # on a register's clock pin took 15.7 ps in run r21, where 12 ps had been counted, and left a
    # scan link into that register 4.2 ps of hold. The scan input counts, since the kit's scan flops
    # keep their hold check on SI whatever the scan enable.
    set short [expr {$mean - $aim - $arrival}]
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && lib_pin_name != CLK"]
    set capture_slack [tcl::mathfunc::min {*}[lmap input $inputs {get_property $input slack_min}]]
    if {$capture_slack < 5.0 + 16.0 * ($short > 18.0 ? 2 : 1)} {
      puts [format "eco: %s arrives %.1f ps before the mean, but its inputs have only %.1f ps of hold" \
        [get_full_name $pin] [expr {$mean - $arrival}] $capture_slack]
      continue
    }
    lappend early [list $pin $short]
  } elseif {$arrival > $mean + $limit} {
    puts [format "eco: %s arrives %.1f ps after the mean, which no added cell can mend" [get_full_name $pin] [expr {$arrival - $mean}]]
  }
}

# Clock gates enabled from input ports
# An input's budget counts from the registers' mean arrival, while a clock gate takes its clock as
# far ahead of its registers as its subtree is deep (about 180 ps for the miss arbiter's output
# gate), so the gates that an input enables are the top's tightest setup checks. Their slack moved
# by some 40 ps from one placement to the next (runs r14 and r15). A gate still short of 10 ps on the
# routed wires, in func or in banks_off, whose mean is later, gets buffers ahead of its clock pin.
# The buffers also delay the gate's registers, so each is taken only while no register below the
# gate comes later than the latest register of the top, or for a port register later than the
# port budget's bound, and while the registers' own paths keep their setup and hold slack.
proc clock_sinks {gate} {
  set sinks {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

set gate_aim 10.0
set buffer_delay 20.0
set buffer_delay_most 30.0
set gate_slack [dict create]
foreach mode {func banks_off} {
  read_mode $mode
  foreach enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] {
    set path [lindex [find_timing_paths -to $enable -path_delay max] 0]
    if {$path eq "" || [get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} continue
    set slack [get_property $path slack]
    set gate [get_cells -of_objects $enable]
    if {![dict exists $gate_slack $gate] || $slack < [dict get $gate_slack $gate]} {
      dict set gate_slack $gate $slack
    }
  }
}
read_mode func

set register_latest [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == CLK"] {
  get_property $pin arrival_max_rise
}]]
set port_pins [dict create]
foreach entry $timed {
  dict set port_pins [get_full_name [lindex $entry 0]] 1
}
set gate_buffers {}
set delayed [dict create]
dict for {gate slack} $gate_slack {
  if {$slack >= $gate_aim} continue
  set needed [expr {int(ceil(($gate_aim - $slack) / $buffer_delay))}]
  set room $needed
  set names {}
  foreach clock_pin [clock_sinks $gate] {
    set cell [get_cells -of_objects $clock_pin]
    set name [get_full_name $clock_pin]
    set arrival [get_property $clock_pin arrival_max_rise]
    set bound [expr {[dict exists $port_pins $name] ? $mean + $aim : $register_latest}]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
    set launch [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    set capture [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
    set room [expr {min($room, int(($bound - $arrival) / $buffer_delay_most), int(($launch - 5.0) / $buffer_delay_most),
      int(($capture - 5.0) / $buffer_delay_most))}]
    lappend names $name
  }
  puts [format "eco: clock gate %s short of %.1f ps by %.1f ps, %d buffer(s) needed, room for %d" \
    [get_full_name $gate] $gate_aim [expr {$gate_aim - $slack}] $needed [expr {max($room, 0)}]]
  if {$room > 0} {
    lappend gate_buffers [list $gate $room]
    foreach name $names {
      dict set delayed $name 1
    }
  }
}

# Port registers below a delayed gate move with it
set kept {}
foreach entry $early {
  if {![dict exists $delayed [get_full_name [lindex $entry 0]]]} {
    lappend kept $entry
  }
}
set early $kept

# Hold buffers that cost setup
# Hold is repaired on global routes, whose clock wires read slower than the extracted ones, so some
# hold buffers are more than their endpoints need once routed. Where such a buffer lies on a path
# that is short of setup at SS in func or banks_off, it goes, as long as every path through it keeps
# the functional hold margin at FF in every mode with the buffers taken before it. In a trial build
# after run r17 an input of a request port reached its register through five hold buffers, with
# 31 ps of hold slack at FF and a setup miss of 1.7 ps in sign-off. The aim of 25 ps leaves room for
# the 12 ps by which sign-off read such paths below this session.
set setup_aim 25.0
set hold_keep 10.0
set hold_slack [dict create]
set short_paths [dict create]
foreach mode {func banks_off scan_shift} {
  read_mode $mode
  foreach cell [get_cells -quiet hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $output slack_min]
    set name [get_full_name $cell]
    if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
      dict set hold_slack $name $slack
    }
  }
  if {$mode ne "scan_shift"} {
    # Each endpoint once, by its worst path in either mode
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_aim -group_path_count 200 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $short_paths $endpoint] || $slack < [lindex [dict get $short_paths $endpoint] 0]} {
        dict set short_paths $endpoint [list $slack [[$path_end path] pins] $endpoint]
      }
    }
  }
}
set short_paths [dict values $short_paths]
read_mode func
# Port registers that come early get a later clock below, which mends their setup and takes their hold
set delayed_registers [dict create]
foreach entry $early {
  dict set delayed_registers [get_full_name [get_cells -of_objects [lindex $entry 0]]] 1
}
set hold_removed {}
set hold_nets {}
set hold_saved [dict create]
foreach entry [lsort -real -index 0 $short_paths] {
  lassign $entry slack path_pins endpoint
  if {[dict exists $delayed_registers [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]} continue
  set needed [expr {$setup_aim - $slack}]
  set taken_fast 0.0
  set saved 0.0
  set path_removed {}
  foreach pin [lreverse $path_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$saved >= $needed || ![dict exists $hold_slack $name] || [get_property $pin direction] ne "output"} continue
    if {[lsearch -exact $hold_removed $name] >= 0} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set fast [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set slow [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
    if {[dict get $hold_slack $name] - $taken_fast - $fast < $hold_keep} continue
    set taken_fast [expr {$taken_fast + $fast}]
    set saved [expr {$saved + $slow}]
    lappend hold_removed $name
    lappend path_removed $fast
    set db_cell [sta::sta_to_db_inst $cell]
    lappend hold_nets [[[$db_cell findITerm A] getNet] getName] [[[$db_cell findITerm Y] getNet] getName]
  }
  # Every hold buffer left on this path has that much less hold slack for later paths
  dict set hold_saved $endpoint $saved
  if {$saved > 0} {
    foreach pin $path_pins {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $hold_slack $name]} {
        dict set hold_slack $name [expr {[dict get $hold_slack $name] - $taken_fast}]
      }
    }
    puts [format "eco: a path to %s short of %.1f ps by %.1f ps: %.1f ps of hold buffers out" $endpoint $setup_aim $needed $saved]
  }
}

# Registers still short of setup get a later clock
# The setup repair on extracted wires aims 10 ps over, and stops where no step pays: in run r38 the
# paths from u_bank4's results across the spine to a result buffer's write pointer stayed 4.9 ps
# short after it, one long wire through seven buffers and some twenty cells of logic, with the
# same placement as a layout whose route left them 4.7 ps over. A register whose setup is still
# short of that aim at SS, in func or banks_off, with no hold buffer on its path to take out, gets
# a buffer ahead of its clock pin, or two if it is short by more than 18 ps, as the early port
# registers do. Each is taken only while the register's own paths keep 5 ps of setup over 30 ps a
# buffer in both modes, the paths that it captures keep 5 ps of hold over 16 ps a buffer at FF, and
# its clock stays no later than the latest register of the top, or for a port register than the
# port budgets' bound, so that the skew and the port registers' spread do not grow.
set late_aim 10.0
set late {}
foreach entry [lsort -real -index 0 $short_paths] {
  lassign $entry slack path_pins endpoint
  if {$slack >= $late_aim || ([dict exists $hold_saved $endpoint] && [dict get $hold_saved $endpoint] > 0)} continue
  set end_pin [get_pins $endpoint]
  if {[get_property $end_pin lib_pin_name] ne "D"} continue
  set cell [get_cells -of_objects $end_pin]
  set name [get_full_name $cell]
  if {[dict exists $delayed_registers $name]} continue
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set short [expr {$late_aim - $slack}]
  set buffers [expr {$short > 18.0 ? 2 : 1}]
  set arrival [get_property $clock_pin arrival_max_rise]
  set bound [expr {[dict exists $port_pins [get_full_name $clock_pin]] ? $mean + $aim : $register_latest}]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  set launch 1e9
  foreach mode {func banks_off} {
    read_mode $mode
    set launch [tcl::mathfunc::min $launch {*}[lmap pin $outputs {get_property $pin slack_max}]]
  }
  read_mode func
  set capture [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
  if {$launch < 5.0 + 30.0 * $buffers || $capture < 5.0 + 16.0 * $buffers || $arrival + 30.0 * $buffers > $bound} {
    puts [format "eco: %s short of %.1f ps by %.1f ps, but its own paths have %.1f ps of setup, its inputs %.1f ps\
      of hold, and its clock %.1f ps of room" $name $late_aim $short $launch $capture [expr {$bound - $arrival}]]
    continue
  }
  dict set delayed_registers $name 1
  lappend late [list $clock_pin $short late_clock]
}
puts "eco: [llength $late] registers short of setup get a later clock"

# Edits
# One BUFx2 in RVT delays a lone clock pin by about 20 ps at the slow corner; a register short by
# more gets two.
global_route -start_incremental
set new_cells {}
set changed_nets {}
if {[llength $hold_removed]} {
  remove_buffers {*}$hold_removed
  lappend changed_nets {*}$hold_nets
}
puts "eco: [llength $hold_removed] hold buffers removed"
foreach entry $gate_buffers {
  lassign $entry gate count
  set inst [sta::sta_to_db_inst $gate]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    lappend changed_nets [[[$inst findITerm CLK] getNet] getName]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name gate_clock -net_name gate_clock]
    lappend new_cells [$block findInst [get_full_name $buffer]]
    lappend changed_nets [[[$inst findITerm CLK] getNet] getName]
  }
}
puts "eco: [llength $gate_buffers] clock gates delayed"
foreach entry [concat [lmap entry $early {list {*}$entry port_clock}] $late] {
  lassign $entry pin short prefix
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$register getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  lappend changed_nets [[[$register findITerm CLK] getNet] getName]
  set count [expr {$short > 18.0 ? 2 : 1}]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $prefix -net_name $prefix]
    lappend new_cells [$block findInst [get_full_name $buffer]]
    lappend changed_nets [[[$register findITerm CLK] getNet] getName]
  }
  puts [format "eco: %s short by %.1f ps, %d buffer(s)" [get_full_name $pin] $short $count]
}
puts "eco: [llength $early] port registers and [llength $late] registers short of setup delayed, with\
  [llength $new_cells] buffers in all"

# Only the new cells move into legal places
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
clear_route_markers
global_route -end_incremental -congestion_report_file $build/eco.congestion.rpt
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter 64 -verbose 0

# Arrivals after the edits
extract_for_timing {*}$extraction
set after [arrivals $pins]
set values [lmap entry $after {lindex $entry 1}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
puts [format "eco: mean arrival %.1f ps, farthest port register %.1f ps from it (limit %.2f ps)" $mean $spread $limit]

# Fill
filler_placement $kit_fillers
global_connect
check_placement
drt::check_drc -output_file $build/final.drc.rpt

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

read_mode free
extract_for_timing {*}$extraction
set stage final
source flow/top/report.tcl
