# Kit views and corners for a layout session
source [file dirname [info script]]/libs.tcl

# Router commands that OpenROAD does not share
foreach hook [lsort [glob tools/hooks/*.tcl]] {
  source $hook
}

foreach lef $kit_lefs {
  read_lef $lef
}

# Corners
# FLOW_CORNERS names the corners of the session; the first is the one that placement repairs.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
