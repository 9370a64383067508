# Top pins by interface: requests and responses north, agent, APB and power south, test west
source $build/pins_plan.tcl

foreach {pin layer x y} $pin_places {
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}
