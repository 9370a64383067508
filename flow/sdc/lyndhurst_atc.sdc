# Lyndhurst-ATC top constraints (ps, fF); SIGNOFF_MODE is func, banks_off or scan_shift

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func banks_off scan_shift}} {
  error "lyndhurst_atc.sdc: unknown mode $mode"
}

# Clocks
set core_period 941
if {$mode eq "scan_shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test controls
if {$mode eq "scan_shift"} {
  # Scan shift: test_mode is held high, which the tester sets before the first shift and keeps, so
  # clamps stay open and bank clock gates pass. scan_en stays free, so that its tree is timed to
  # every SE pin and clock gate at the shift period, into shift and capture edges alike.
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds both resets inactive while it shifts
  set_case_analysis 1 [get_ports {rst_n presetn}]
} elseif {![info exists ::env(FLOW_TEST_FREE)]} {
  # Mission modes run with test mode and scan enable low
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  # The flow leaves both test controls free, so that shift paths get hold repair along with the
  # functional ones and the controls' own nets get buffer trees. Their setup is timed in scan shift,
  # at the shift period; timed at the core period their trees would pull the repairs off the real
  # paths, so the flow keeps only their hold checks here.
  set_false_path -setup -from [get_ports {test_mode scan_en}]
}

# Banks off
# The power controller's clocks_on register drives every bank clock gate, and its clamp_reg registers,
# one for each bank, drive the clamps. A flop of the kit may hold the value inverted (QN), so the
# constant follows the pin.
if {$mode eq "banks_off"} {
  set bank_count [llength [get_cells -filter "ref_name == atc_bank" *]]
  foreach {pattern count} [list u_pwr_ctrl*clocks_on* 1 u_pwr_ctrl*clamp_reg* $bank_count] {
    set registers [get_cells $pattern]
    if {[llength $registers] != $count} {
      error "lyndhurst_atc.sdc: expected $count registers for $pattern, found [llength $registers]"
    }
    foreach output [get_pins -of_objects $registers -filter "direction == output"] {
      # Banks off: the bank clocks are stopped and every clamp is closed while VDD_SW is off
      set_case_analysis [expr {[get_property $output lib_pin_name] eq "QN" ? 1 : 0}] $output
    }
  }
}

# Board drive and load
# Timing views leave the driving cells out, since they would count into every arc of the model.
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Port budgets by mode; in scan shift every core port takes 40% of the shift period
if {$mode eq "scan_shift"} {
  set request_in 4000
  set response_out 4000
  set agent_port 4000
} else {
  set request_in 380
  set response_out 420
  set agent_port 470
}
set test_port [expr {0.4 * $core_period}]

# Request and response ports
set request_inputs [get_ports {req*_valid req*_tag* req*_ctx* req*_va*}]
set response_outputs [get_ports {req*_ready rsp*}]
set_input_delay {*}$core -max $request_in $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max $response_out $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# Miss, fill, invalidation and power handshake ports
set agent_inputs [get_ports {miss_ready fill_valid fill_ctx* fill_va* fill_pa* fill_perm* fill_size* inv_valid inv_ctx* inv_va* inv_pages* inv_scope*}]
set agent_outputs [get_ports {miss_valid miss_ctx* miss_va* fill_ready inv_ready inv_done pwr_off_req}]
set_input_delay {*}$core -max $agent_port $agent_inputs
set_input_delay {*}$core -min 0 $agent_inputs
set_output_delay {*}$core -max $agent_port $agent_outputs
set_output_delay {*}$core -min 0 $agent_outputs

# Test ports
# The last chain holds the APB clock's registers and shifts on pclk; every other chain shifts on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core -max $test_port $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_port [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set apb_test_port 4000
set_input_delay {*}$apb -max $apb_test_port [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max $apb_test_port [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]
if {$mode eq "scan_shift"} {
  # scan_en is timed against clk. Into the pclk chain it would be a crossing, which takes a bound of
  # one core period and cannot fit a 40% budget of the shift period, so that chain's scan enables
  # stay held as test_mode is, set by the tester before its first shift.
  set pclk_scan_enables [get_pins -quiet -of_objects [all_registers -clock pclk] -filter "lib_pin_name == SE"]
  if {[llength $pclk_scan_enables]} {
    set_case_analysis 1 $pclk_scan_enables
  }
}

# APB port on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Asynchronous inputs
set asynchronous_inputs [get_ports {rst_n presetn pwr_good}]
# Both resets and pwr_good enter through synchronizers; bound the wire to one core period, since there is no edge to time against
set_max_delay 941 -ignore_clock_latency -from $asynchronous_inputs
# No hold check on an asynchronous input
set_false_path -hold -from $asynchronous_inputs
if {$mode ne "scan_shift" && [info exists ::env(FLOW_TEST_FREE)]} {
  # With the test controls free, each reset pin also reaches the synchronous resets through its
  # synchronizer's test bypass. That path serves only test mode, in which the tester sets the resets
  # long before the edges that take them, as it sets test_mode. With test_mode low the pins reach no
  # D pin, and the bound above stays on the synchronizers' own reset pins.
  set_false_path -setup -from [get_ports {rst_n presetn}] \
    -to [get_pins -of_objects [all_registers] -filter "lib_pin_name == D"]
}

# Crossings between clk and pclk
# Every crossing from clk to pclk lands on a synchronizer or on a register that a synchronized handshake guards; bound it to one core period
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so a hold check across them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk, for CTRL and the APB handshake
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from pclk to clk, for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
