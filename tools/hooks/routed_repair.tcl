# Repair on extracted wires of a routed design, with the router's own incremental routing
# $margin is the hold slack to keep, in ps; $extraction holds the options of extract_parasitics.
proc routed_repair {margin extraction} {
  repair_routed_timing -hold_margin $margin -extract_args $extraction
}
