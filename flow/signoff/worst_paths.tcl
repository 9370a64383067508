# Worst path of each family that bounds the design, flat over both levels with their parasitics
source flow/common/libs.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# Kit views
# The clock gates' CLK to GCLK arcs carry a condition on ENA and SE that stops the rising edge under
# case analysis, as in flat timing, so a copy of each sequential library without it serves here.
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
  error "worst_paths: expected eight atc_bank instances, found [llength $banks]"
}

# Parasitics of the top, and of each partition copy under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# Constraints
set SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc flow/sdc/lyndhurst_atc.sdc
set_propagated_clock [all_clocks]
lassign $::env(FLAT_UNCERTAINTY) hold_uncertainty setup_uncertainty
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Families
# A family is one or more path queries, and its worst path is the worst of theirs. Objects are
# written as cell:, pin: or port: with a pattern on the final netlists' names, and every pattern
# must match something. The timer checks SI against the clock whatever scan_en holds, so in func
# the top's own chains would give every unit a short hold path between neighbouring flops. A family
# other than the scan stages therefore ends at D and ENA pins or at ports, never at SI.
set families {}
proc family {name modes args} {
  lappend ::families $name $modes $args
}

family miss_select func \
  {-to {pin:u_miss_arb.*/D pin:u_miss_arb.*/ENA port:miss_valid port:miss_ctx* port:miss_va*}}

family request_ready func \
  {-to {pin:g_port*.u_req_port.req_ready*/D port:req*_ready}}

family scan_to_banks {func scan_shift} \
  {-from {cell:scan_in_stage*} -through {pin:u_bank*/scan_in*}}
family scan_from_banks {func scan_shift} \
  {-through {pin:u_bank*/scan_out*} -to {pin:scan_out_stage*/D}}

# The 1 GB array: its walk and fills with the sequencer, and the lookups' search into the slots
family giga_walk func \
  {-from {cell:u_giga_array.*} -to {pin:*/D pin:*/ENA}} \
  {-to {pin:u_giga_array.*/D pin:u_giga_array.*/ENA}} \
  {-from {cell:g_port*.u_req_port.lookup_ctx* cell:g_port*.u_req_port.lookup_va*} \
     -to {pin:g_port*.u_slot_table.giga_hit_held*/D}}

family boundary_in func \
  {-through {pin:u_bank*/lk_valid* pin:u_bank*/lk_slot* pin:u_bank*/lk_ctx* pin:u_bank*/lk_va* \
       pin:u_bank*/lk_set64* pin:u_bank*/lk_set2m* pin:u_bank*/res_credit pin:u_bank*/op_valid \
       pin:u_bank*/op_kind* pin:u_bank*/op_ctx* pin:u_bank*/op_va* pin:u_bank*/op_pa* \
       pin:u_bank*/op_perm* pin:u_bank*/op_pages* pin:u_bank*/rst_n} \
     -to {pin:u_bank*/*/D pin:u_bank*/*/ENA}}
family boundary_out func \
  {-through {pin:u_bank*/lk_pop* pin:u_bank*/res_valid pin:u_bank*/res_port* pin:u_bank*/res_slot* \
       pin:u_bank*/res_hit pin:u_bank*/res_pa* pin:u_bank*/res_perm* pin:u_bank*/op_pop \
       pin:u_bank*/inv_fin pin:u_bank*/init_done} \
     -to {pin:*/D pin:*/ENA}}

# Bank results through the clamps and the response crossbar, then the response registers and pins
family clamp_crossbar func \
  {-from {cell:u_bank*/u_lookup.res_*} -through {cell:u_clamp*.g_bit*.u_and} -to {pin:*/D pin:*/ENA}}
family response_north func \
  {-to {pin:g_port*.u_slot_table.rsp_*/D port:rsp*}}

# A further file of families, such as the refusal case's
if {[info exists ::env(FLAT_EXTRA_FAMILIES)]} {
  source $::env(FLAT_EXTRA_FAMILIES)
}

proc family_objects {item} {
  if {![regexp {^(cell|pin|port):(.+)$} $item -> kind pattern]} {
    error "worst_paths: $item is not cell:, pin: or port: with a pattern"
  }
  return [get_${kind}s -quiet $pattern]
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Cells that the data passes between the startpoint and the endpoint
proc path_stages {path_end} {
  set start [get_property $path_end startpoint]
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin ne $start && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr stages
    }
  }
  return $stages
}

# Setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set faults {}

set report [open $out/worst_paths.rpt w]
puts $report "Generated by flow/signoff/worst_paths.tcl: worst $check path of each family, $mode at $corner"
close $report
set summary [open $out/worst_paths.txt w]
puts $summary "# Generated by flow/signoff/worst_paths.tcl from $::env(FLAT_TOP_NETLIST) and $::env(FLAT_BANK_NETLIST)"
puts $summary "# stages: cells between startpoint and endpoint"
puts $summary [format "# %-14s %-10s %-5s %-5s %9s  %-5s %s" family mode corner check slack_ps stages "start -> end"]

set timed 0
foreach {name modes queries} $families {
  if {$mode ni $modes} {
    continue
  }
  incr timed

  # A search frees the path ends of the one before, so each is read at once
  set worst {}
  foreach query $queries {
    set arguments {}
    set matched 1
    foreach {option items} $query {
      set objects {}
      foreach item $items {
        set found [family_objects $item]
        if {![llength $found]} {
          lappend faults "$name: $item matches nothing"
          set matched 0
        }
        lappend objects {*}$found
      }
      lappend arguments $option $objects
    }
    if {!$matched} {
      continue
    }
    set ends [find_timing_paths -path_delay $delay -path_group clk {*}$arguments]
    if {![llength $ends]} {
      lappend faults "$name: no $check path for $query"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [dict get $worst slack]} {
      set worst [dict create slack $slack arguments $arguments stages [path_stages $end] \
        start [point_name [get_property $end startpoint]] finish [point_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    continue
  }

  dict with worst {}
  puts $summary [format "%-16s %-10s %-5s %-5s %9.1f  %-5d %s -> %s" $name $mode $corner $check $slack $stages $start $finish]
  puts "worst paths $mode $corner: $name $check [format %.1f $slack] ps, $start -> $finish, $stages stages"
  if {$slack < 0} {
    lappend faults "$name: $check slack [format %.1f $slack] ps"
  }

  set report [open $out/worst_paths.rpt a]
  puts $report "\nFamily $name, $mode, $corner, $check slack [format %.1f $slack] ps, $stages stages\n"
  close $report
  report_checks -path_delay $delay -path_group clk {*}$arguments -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $out/worst_paths.rpt
}

if {!$timed} {
  lappend faults "no family is timed in mode $mode"
}
foreach fault $faults {
  puts $summary "FAIL $fault"
  puts "FAIL $fault"
}
close $summary
if {[llength $faults]} {
  exit 1
}
