# Partition outputs reach their clamps with no cell between
# Each output of a partition floats while VDD_SW is off, so the clamp must be the first cell that it
# meets. The nets from the partitions' output pins to the clamps are closed to repair, which then
# puts any hold buffer after the clamp.
set boundary_nets {}
foreach bank [get_cells -filter "ref_name == atc_bank" *] {
  foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
    lappend boundary_nets [get_nets -of_objects $pin]
  }
}
set_dont_touch $boundary_nets
puts "boundary nets closed to repair: [llength $boundary_nets]"
