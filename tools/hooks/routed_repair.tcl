# Repair on extracted wires of a routed design, with the router's own incremental routing
# $margin is the hold slack to keep, in ps; $extraction holds the options of extract_parasitics.
# With $limits at 0, slew, capacitance and fanout are left as they stand.
proc routed_repair {margin extraction {limits 1}} {
  set options [list -hold_margin $margin -extract_args $extraction]
  if {!$limits} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options
}
