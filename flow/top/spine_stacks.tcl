# Stacks under the M5 straps in the spine, thinned before the route stage's global routes
# pdn.tcl keeps every fourth M5 strap in the spine, 10.8 um apart, and takes the others out with the
# V2 to V5 stacks on which they stand at every rail, since each stack's pads take east-west tracks on
# M2 to M4. The straps in the channels and at the die's ends run on to the strips and keep theirs.
# With a stack at every rail, the columns of those stacks were where the top's last global route
# ended a track short on M2, the layer that keeps a fifth back for pin access: at x = 120 um in the
# channel between u_bank0 and u_bank1 in the release 1.6 candidate (run r36), in the spine's kept
# columns in r18 to r20 and r32, and at x = 109 um once the channels' stacks had gone (run r38).
# So in the spine between the die's end columns a channel's strap keeps no stack off the kept
# columns, and a kept column keeps a stack at every second rail of its net, the columns alternating,
# so that each rail still reaches a stack every 21.6 um. The end columns, west of the first
# partition and east of the last, keep every stack: few east-west wires cross them, and the clock's
# trunk runs down the east one from the port in the north-east corner. Thinned there too, the
# trunk's buffer at the spine's north-east corner dropped 14.2 mV on VDD_AON, over the top's 14 mV
# (run r38). The stacks stay through placement: with the channels' stacks taken out with the grid
# in the floorplan, placement's spreading changed, and that top's last global route overflowed by
# 79 tracks in the north strip (run r38). They go before route.tcl's first global route, so that its
# repairs see the tracks that route_wires.tcl's full route will have.
source $build/floorplan_numbers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [ord::get_db_core]
set spine_low [expr {round([lindex $spine 1] * $dbu)}]
set spine_high [expr {round([lindex $spine 3] * $dbu)}]
set left [$core xMin]
set column_pitch [expr {round(2.7 * $dbu)}]
set column_step [expr {round(10.8 / 2.7)}]
set rail_pitch [expr {round(0.54 * $dbu)}]
set bottom [$core yMin]
set columns [lmap {name site} $bank_sites {lindex $site 0}]
set span_low [expr {round([tcl::mathfunc::min {*}$columns] * $dbu)}]
set span_high [expr {round(([tcl::mathfunc::max {*}$columns] + $bank_width) * $dbu)}]
if {$left != round($core_inset * $dbu)} {
  error "spine_stacks: core starts at $left, not at the floorplan's inset"
}

# The straps that cross the spine off the kept columns, by net and column as in pdn.tcl
set bare_columns {}
foreach name {VDD_AON VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box yMin] < $spine_low && [$box yMax] > $spine_high
          && [$box xMin] > $span_low && [$box xMax] < $span_high} {
        set column [expr {([$box xMin] - $left) / $column_pitch}]
        if {$column % $column_step != 0} {
          dict set bare_columns "$name $column" 1
        }
      }
    }
  }
}

# In the spine between the end columns, their V2 to V4 vias and M3 pads, and those of every second
# rail in a kept column
set gone_shapes 0
foreach name {VDD_AON VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high
          || [$box xCenter] < $span_low || [$box xCenter] > $span_high} {
        continue
      }
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} {
            set level [[$shape getTechLayer] getName]
          }
        }
      } else {
        set level [[$box getTechLayer] getName]
      }
      set index [expr {([$box xCenter] - $left) / $column_pitch}]
      set column "$name $index"
      set rail [expr {([$box yCenter] - $bottom) / $rail_pitch}]
      set staggered [expr {$index % $column_step == 0 && ($index / $column_step + $rail) % 2 == 1}]
      if {$level in {V2 M3 V3 V4} && ([dict exists $bare_columns $column] || $staggered)} {
        odb::dbSBox_destroy $box
        incr gone_shapes
      }
    }
  }
}
if {[dict size $bare_columns] == 0 || $gone_shapes == 0} {
  error "spine_stacks: no channel strap's stack found in the spine"
}
puts "spine_stacks: $gone_shapes vias and pads taken out of the spine, under [dict size $bare_columns] channel straps\
  and at every second rail of the kept columns"
