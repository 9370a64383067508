# Plain SDC of one mode of the final partition, for chip integration
set build $::env(BANK_BUILD)
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func scan_shift}} {
  error "write_sdc: the partition has no mode $mode"
}

# All three corners in one session, so that each port budget takes a reference register that lies
# near the mean clock arrival at every corner
set ::env(FLOW_CORNERS) {slow typical fast}
source flow/common/read_kit.tcl
read_db $build/final.odb
foreach corner $flow_corners {
  read_spef -corner $corner $build/views/atc_bank_$corner.spef
}

# Source constraints, counted as they are read
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
set counted [concat create_clock create_generated_clock set_input_delay set_output_delay set_case_analysis \
  set_timing_derate $exceptions]
set calls [dict create]
set source_names [dict create]

# A budget is named with its side (min, max), and a case analysis with its value.
proc qualifiers {command line} {
  if {$command eq "set_case_analysis"} {
    return [lindex [regexp -inline {^\S+ (\S+)} $line] 1]
  }
  set sides [lmap side {min max} {expr {[regexp "(^|\\s)-${side}(\\s|\$)" $line] ? $side : [continue]}}]
  expr {[llength $sides] ? $sides : {min max}}
}
proc count_call {command call operation} {
  dict incr ::calls $command
  if {$command in {set_input_delay set_output_delay set_case_analysis}} {
    foreach object [lindex $call end] {
      foreach qualifier [qualifiers $command $call] {
        dict set ::source_names $command "[get_full_name $object] $qualifier" 1
      }
    }
  }
}
foreach command $counted {
  trace add execution [namespace origin $command] enter [list count_call $command]
}
set ::clock_tree_built 1
read_sdc flow/sdc/atc_bank.sdc
foreach command $counted {
  trace remove execution [namespace origin $command] enter [list count_call $command]
}
set_propagated_clock [all_clocks]

# Plain SDC
# With HANDOFF_SDC_CHECK set, that file is checked in place of a written one.
if {[info exists ::env(HANDOFF_SDC_CHECK)]} {
  set sdc_file $::env(HANDOFF_SDC_CHECK)
} else {
  set sdc_file $::env(HANDOFF_SDC)
  write_sdc -digits 4 $sdc_file
}
set raw [open $sdc_file]
set text [read $raw]
close $raw

# The driving cell is written with the slow corner's library, which a session of another corner
# does not load. The cell's name alone finds it at every corner.
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

# Check of the written file
# Every command must be plain SDC, with no absolute path. The clocks, the exceptions, the ports with
# budgets, the pins under case analysis and each clock's uncertainty must be those that the source
# set in this mode.
set plain [concat $counted current_design set_clock_uncertainty set_propagated_clock set_clock_latency \
  set_driving_cell set_load set_input_transition set_max_transition set_max_capacitance set_max_fanout]
set faults {}
set found [dict create]
set written_names [dict create]
foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
  if {![regexp {^\s*([^#\s]\S*)} $line -> command]} {
    continue
  }
  if {$command ni $plain} {
    lappend faults "not plain SDC: [string range $line 0 100]"
    continue
  }
  if {[regexp {(^|[\s\{\["])/[A-Za-z]} $line]} {
    lappend faults "absolute path: [string range $line 0 100]"
  }
  dict incr found $command
  if {$command in {set_input_delay set_output_delay set_case_analysis}
      && [regexp {\[get_(?:ports|pins) \{([^\}]*)\}\]\s*$} $line -> name]} {
    foreach qualifier [qualifiers $command $line] {
      dict set written_names $command "$name $qualifier" 1
    }
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) \S+ (\S+)$} $line -> side clock]} {
    dict set written_names $command "$clock $side" 1
  }
}

proc count {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}
proc names {table key} {
  lsort [expr {[dict exists $table $key] ? [dict keys [dict get $table $key]] : {}}]
}

set clocks [llength [all_clocks]]
set source_clocks [expr {[count $calls create_clock] + [count $calls create_generated_clock]}]
set written_clocks [expr {[count $found create_clock] + [count $found create_generated_clock]}]
if {$source_clocks != $clocks || $written_clocks != $clocks} {
  lappend faults "clocks: source $source_clocks, session $clocks, written $written_clocks"
}
set exception_count 0
foreach command $exceptions {
  if {[count $found $command] != [count $calls $command]} {
    lappend faults "$command: source [count $calls $command], written [count $found $command]"
  }
  incr exception_count [count $found $command]
}
foreach command {set_input_delay set_output_delay set_case_analysis} {
  if {[names $source_names $command] ne [names $written_names $command]} {
    set missing [lmap name [names $source_names $command] {
      expr {[dict exists $written_names $command $name] ? [continue] : $name}
    }]
    lappend faults "$command: source [llength [names $source_names $command]], written\
      [llength [names $written_names $command]], not written: [lrange $missing 0 4]"
  }
}
foreach clock [all_clocks] {
  foreach side {setup hold} {
    if {![dict exists $written_names set_clock_uncertainty "[get_name $clock] $side"]} {
      lappend faults "no $side uncertainty on [get_name $clock]"
    }
  }
}
if {[count $calls set_timing_derate] && ![count $found set_timing_derate]} {
  lappend faults "set_timing_derate: source [count $calls set_timing_derate], written none"
}

puts "write_sdc $mode: $clocks clocks, $exception_count exceptions,\
  [llength [names $written_names set_case_analysis]] pins under case analysis,\
  [llength [names $written_names set_input_delay]] input and\
  [llength [names $written_names set_output_delay]] output budgets"
foreach fault $faults {
  puts "FAIL write_sdc $mode: $fault"
}
if {[info exists ::env(HANDOFF_SDC_CHECK)]} {
  exit [expr {[llength $faults] > 0}]
}
if {[llength $faults]} {
  file rename -force $sdc_file $sdc_file.bad
  exit 1
}
set written [open $sdc_file w]
puts $written "# Lyndhurst-ATC partition constraints in mode $mode (ps, fF), generated by flow/bank/write_sdc.tcl"
puts $written "# from flow/sdc/atc_bank.sdc on the final database and its extracted parasitics"
puts -nonewline $written $text
close $written
