# A repeater line for test_mode along the spine
# test_mode reaches some 30 pins spread over the whole die: the partitions' test inputs, the clamp
# controls, the bank clock gates' test enables and the reset synchronisers' bypass. Placement's
# repair buffered its wire from the west edge as one chain through the sinks, 33 buffers deep in
# run r17, so that four partitions' clamp controls lay beyond the UPF check's bound of 32 cells.
# Here the net gets one repeater every 60 um along the spine's middle, each driving the sinks of
# its stretch and the next repeater, so that no sink lies more than nine cells from the port. The
# line is kept from later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_step 60.0
set test_port [$block findBTerm test_mode]
set port_buffer ""
foreach iterm [[$test_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [[$test_port getNet] getITerms]] != 1} {
  error "test tree: test_mode has no port buffer of its own"
}
set test_net [[$port_buffer findITerm Y] getNet]

# The sinks behind synthesis's buffers, which go, so that every sink hangs on the port buffer's net
set sinks {}
set nets [list $test_net]
set removed 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lappend nets $output
          break
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $test_net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $test_net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# The reset synchronisers' bypass cells are kept cells; they are released while the line is built,
# so that their test_mode pins join it, and kept again after
set kept_cells {}
foreach iterm $sinks {
  if {[[$iterm getInst] isDoNotTouch]} {
    lappend kept_cells [[$iterm getInst] getName]
  }
}
set kept_cells [lsort -unique $kept_cells]
if {[llength $kept_cells]} {
  unset_dont_touch [get_cells $kept_cells]
}
set bins [dict create]
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  dict lappend bins [expr {int($x / $dbu / $test_step)}] $pin
}
set spine_middle [expr {([lindex $spine 1] + [lindex $spine 3]) / 2}]
set next ""
set repeaters {}
foreach bin [lsort -integer -decreasing [dict keys $bins]] {
  set loads [dict get $bins $bin]
  if {$next ne ""} {
    lappend loads [get_pins [$next getName]/A]
  }
  set next [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {($bin + 0.5) * $test_step}] $spine_middle] -buffer_name test_repeater -net_name test_line]
  lappend repeaters [$next getName]
}
if {[llength $kept_cells]} {
  set_dont_touch [get_cells $kept_cells]
}
set_dont_touch [get_cells $repeaters]
foreach name $repeaters {
  set_dont_touch [get_nets [[[[$block findInst $name] findITerm Y] getNet] getName]]
}
set_dont_touch [get_nets [$test_net getName]]
puts "test tree: $removed buffers out, [llength $repeaters] repeaters for [tcl::mathop::+ {*}[lmap loads [dict values $bins] {llength $loads}]] pins"
