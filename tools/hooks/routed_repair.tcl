# Repair on extracted wires of a routed design, with the router's own incremental routing
# $margin is the hold slack to keep, in ps; $extraction holds the options of extract_parasitics.
# With $limits at 0, slew, capacitance and fanout are left as they stand. $setup is the setup slack
# to aim for, in ps.
proc routed_repair {margin extraction {limits 1} {setup 0}} {
  set options [list -hold_margin $margin -setup_margin $setup -extract_args $extraction]
  if {!$limits} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options
}
