# Constraints of one mode in a flow session: func, banks_off, scan_shift, or free (both test
# controls left free)
# A second read_sdc replaces clocks and delays but keeps constants, so the earlier ones go first,
# banks_off's on the power controller's registers too.
proc read_mode {mode} {
  unset_case_analysis [get_ports {test_mode scan_en rst_n presetn}]
  set power_registers [get_cells -quiet {u_pwr_ctrl*clocks_on* u_pwr_ctrl*clamp_reg*}]
  if {[llength $power_registers]} {
    unset_case_analysis [get_pins -of_objects $power_registers -filter "direction == output"]
  }
  if {$mode eq "free"} {
    set ::env(FLOW_TEST_FREE) 1
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    unset -nocomplain ::env(FLOW_TEST_FREE)
    set ::env(SIGNOFF_MODE) $mode
  }
  read_sdc flow/sdc/lyndhurst_atc.sdc
  set_propagated_clock [all_clocks]
}
