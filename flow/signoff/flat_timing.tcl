# Flat timing of the top with its eight partitions, one mode and corner a session
source flow/common/libs.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# Kit views
# The clock gates' CLK to GCLK arcs carry a condition on ENA and SE. With either held at 1 by case
# analysis (SE is test_mode in scan shift), the timer then passes no rising edge, and the registers
# behind the gate are timed from the falling one. A copy of each sequential library without that
# condition serves this session.
foreach lib [kit_libs $corner] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set source [open $lib]
    set text [read $source]
    close $source
    set copy $out/[file tail $lib]
    set target [open $copy w]
    puts -nonewline $target [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $target
    set lib $copy
  }
  read_liberty $lib
}

# Both levels' netlists, linked at the top
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design lyndhurst_atc
set banks [get_cells -filter "ref_name == atc_bank" *]
if {[llength $banks] != 8} {
  error "flat_timing: expected eight atc_bank instances, found [llength $banks]"
}

# Parasitics of the top, and of each partition copy under its instance
# They go in ahead of the constraints, since the port budgets take their reference register from the
# extracted clock tree.
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Constraints
set SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
lassign $::env(FLAT_UNCERTAINTY) hold_uncertainty setup_uncertainty
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The memories have a typical view only, so they take twice the cells' derate, as in the partition's own timing.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 2 > $out/hold.rpt
report_tns -digits 2 > $out/tns.rpt

# Registers that the clock reaches
# A register behind a gate whose condition the copy above left in would see the falling edge alone.
# In func and scan shift every register must see a rising edge. In banks_off the case analysis stops
# the partitions' clocks, and those of the top's registers whose gate enables it holds low.
proc edge_seen {pin transition} {
  set arrival [get_property $pin arrival_max_$transition]
  expr {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6}
}
set registers [all_registers -edge_triggered -clock_pins]
set falling_only 0
set stopped 0
foreach pin $registers {
  if {![edge_seen $pin rise]} {
    if {[edge_seen $pin fall]} {
      incr falling_only
    } else {
      incr stopped
    }
  }
}
set faults {}
if {$falling_only} {
  lappend faults "$falling_only of [llength $registers] registers see the falling clock edge alone"
}
if {$stopped && $mode ne "banks_off"} {
  lappend faults "$stopped of [llength $registers] registers see no clock"
}
if {$setup < 0} {
  lappend faults "setup misses on $setup_misses endpoints, worst [format %.2f $setup] ps"
}
if {$hold < 0} {
  lappend faults "hold misses on $hold_misses endpoints, worst [format %.2f $hold] ps"
}

# scan_en in scan shift, the one mode that leaves it free
if {$mode eq "scan_shift"} {
  set scan_en_paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1]
  if {[llength $scan_en_paths]} {
    set scan_en_setup [get_property [lindex $scan_en_paths 0] slack]
    report_checks -from [get_ports scan_en] -path_delay max -group_path_count 4 -fields {slew cap} -digits 2 > $out/scan_en.rpt
  } else {
    lappend faults "no timed path from scan_en"
  }
}

# Summary
set summary [open $out/summary.txt w]
puts $summary "mode $mode corner $corner"
puts $summary "setup_slack_ps [format %.2f $setup] endpoints_missed $setup_misses"
puts $summary "hold_slack_ps [format %.2f $hold] endpoints_missed $hold_misses"
puts $summary "registers [llength $registers] stopped $stopped falling_only $falling_only"
if {[info exists scan_en_setup]} {
  puts $summary "scan_en_setup_slack_ps [format %.2f $scan_en_setup]"
}
foreach fault $faults {
  puts $summary "FAIL $fault"
}
close $summary
puts "flat timing $mode $corner: setup [format %.2f $setup] ps ($setup_misses missed), hold [format %.2f $hold] ps ($hold_misses missed)"

# Clock latency at every register and memory clock pin, judged by clock_tree.py
if {$mode eq "func"} {
  set sinks [all_registers -edge_triggered -clock [get_clocks clk] -clock_pins]
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set sinks [concat $sinks [get_pins -of_objects $macros -filter "is_clock"]]
  set latency [open $out/clock_latency.txt w]
  foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $latency "[get_full_name $pin] $cell [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $latency
}

# Earliest arrival at every partition input, against that copy's mean register clock arrival
# The arrival is taken at the partition's own cells on the pin's net, its port buffer, which sits at
# the pin. The partition's input budgets count from its registers' mean arrival (at_mean_arrival in its SDC):
# the mean, over the copy's rising-edge registers that are neither memories nor clock gates, of the
# midpoint of early and late arrival. port_budgets.py holds each offset to its group's minimum.
# A pin that case analysis holds constant, or that nothing inside reads, has no arrival and is
# written as such.
if {$mode ne "banks_off"} {
  set table [open $out/port_arrivals.txt w]
  puts $table "# earliest data arrival at each partition input against the copy's mean register clock arrival, ps"
  puts $table "# mode corner copy pin earliest mean offset"
  foreach bank $banks {
    set copy [get_full_name $bank]
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[string first "$copy/" $name] != 0} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory]} continue
      if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} continue
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {!$count} {
      lappend faults "no clocked register in $copy for the port arrival table"
      continue
    }
    set mean [expr {$sum / $count}]
    foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} continue
      set loads [get_pins -quiet -of_objects [get_nets -quiet $copy/$port] -filter "direction == input"]
      if {![llength $loads]} {
        puts $table "$mode $corner $copy $port unloaded [format %.2f $mean] unloaded"
        continue
      }
      set earliest {}
      foreach load $loads {
        foreach transition {rise fall} {
          set arrival [get_property $load arrival_min_$transition]
          if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
          }
        }
      }
      if {$earliest eq ""} {
        puts $table "$mode $corner $copy $port constant [format %.2f $mean] constant"
      } else {
        puts $table "$mode $corner $copy $port [format %.2f $earliest] [format %.2f $mean] [format %.2f [expr {$earliest - $mean}]]"
      }
    }
  }
  close $table
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
