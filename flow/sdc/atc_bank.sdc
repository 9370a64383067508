# Bank partition constraints, in ps and fF
source /opt/signoff/sdc.tcl

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

set test_ports [get_ports {test_mode scan_en}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set data_inputs [get_ports {rst_n lk_valid* lk_slot* lk_ctx* lk_va* lk_set64* lk_set2m* res_credit op_valid op_kind* op_ctx* op_va* op_pa* op_perm* op_pages*}]
set data_outputs [get_ports {lk_pop* res_valid res_port* res_slot* res_hit res_pa* res_perm* op_pop inv_fin init_done}]

# clk
if {$mode eq "scan_shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# The flow leaves them free, so that shift paths get hold repair along with the functional ones.
# Scan shift holds only test_mode, which the tester sets before the first shift. scan_en stays free
# there, so that its tree is timed to every SE pin and clock gate at the shift period, into shift
# and capture edges alike.
if {$mode eq "scan_shift"} {
  set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists ::env(FLOW_TEST_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Views for the top are written without drivers, since the top's own cells drive these ports.
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Partition budgets
# Every input is registered inside and every output leaves from a register, so the top keeps
# the larger share of the cycle on both sides. The earliest that the top's registers can change an
# input is the same in both modes, so each input group's minimum comes from one table.
set outside [at_mean_arrival clk]
if {$mode eq "scan_shift"} {
  set_input_delay {*}$outside -max 4000 [concat $data_inputs $test_ports $scan_inputs]
  set_output_delay {*}$outside -max 4000 [concat $data_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $scan_outputs]
} else {
  set_input_delay {*}$outside -max 550 [concat $data_inputs $test_ports $scan_inputs]
  set_output_delay {*}$outside -max 650 [concat $data_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $scan_outputs]
}
set budgets [open flow/sdc/atc_bank_inputs.txt]
set budgeted {}
foreach line [split [read $budgets] "\n"] {
  set words [regsub {#.*} $line ""]
  if {![llength $words]} continue
  if {[llength $words] < 3} {
    error "atc_bank_inputs.txt: expected a group, a minimum and ports, read: $line"
  }
  set ports [lmap port [get_ports [lrange $words 2 end]] {
    expr {[get_full_name $port] in $budgeted ? [continue] : $port}
  }]
  set_input_delay {*}$outside -min [lindex $words 1] $ports
  lappend budgeted {*}[lmap port $ports {get_full_name $port}]
}
close $budgets
set unbudgeted [lmap port [concat $data_inputs $test_ports $scan_inputs] {
  expr {[get_full_name $port] in $budgeted ? [continue] : [get_full_name $port]}
}]
if {[llength $unbudgeted]} {
  error "atc_bank_inputs.txt: no group holds [join $unbudgeted { }]"
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
