# Top power grid
# VDD_AON and VSS feed the top's cells in the spine and strips, VDD_SW and VSS the partitions, whose
# M6 straps are their supply pins. Above them M7, M8 and M9 form one mesh of both rails under the bumps.
foreach bank [get_cells -filter "ref_name == atc_bank" *] {
  add_global_connection -net VDD_SW -inst_pattern "^[get_full_name $bank]\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_SW

# Mesh sizes
# A VDD_SW bump carries about 15 mA (2 W/mm2 over the 5000 um2 that each supply bump of the
# checkerboard serves). M8 and M9 carry no signals, so each takes a pair of 2 um straps every 9 um,
# the closest that the wide-metal spacing allows: 22% of each layer for each rail, about 1.8 ohm a
# square each way at 0.4 ohm a square. The spread from a 16 um pad over the 40 um radius that a bump
# serves then drops about 5 mV, a third of the top's 14 mV share. 2 um is also M8's widest strap.
set mesh_width 2.0
set mesh_pitch 9.0

# Top cells, and the M8 straps across the whole width
# M8 runs east to west, so it is laid in bands: VDD_SW with VSS over each row of partitions, which
# joins the partitions of a row, and VDD_AON with VSS over the spine and the strips. An M7 strap in
# each channel joins the two rows of VDD_SW across the spine. VSS is one net in metal throughout.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD_AON VSS}

# M7 of the top takes the partitions' M7 pattern, so that a net that crosses a partition on a free
# track finds the same track free in the spine and the strips. With the two patterns 7.1 um apart,
# nets from the spine to the north strip ran into the strips' straps just past the partitions' edge,
# which global routing could not pass.
set columns [lsort -unique -real [lmap {name site} $bank_sites {lindex $site 0}]]
set m7_pitch 10.8
set m7_offset [expr {fmod([lindex $columns 0] + 1.0 - [lindex $core_area 0], $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset -nets {VDD_AON VSS}

# M9 runs north to south over the whole die in threes: VDD_SW, VSS and VDD_AON, 2 um each with 1 um
# between them, every 9 um. Over the partitions VDD_SW and VSS keep a 2 um strap each per 9 um, as a
# pair would, and a VDD_AON strap crosses each partition row between them. The strips' cells draw
# their supply through those straps from the spine's bands: at 0.4 ohm a square a 2 um strap across
# a 100 um row is 20 ohm, so the strips need a strap every few micrometres, not one per channel.
# pdngen trims each strap to its last via, so a VDD_SW strap stops at the last band of its rows and a
# VDD_AON strap at the strips' band.
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 1.0 \
  -nets {VDD_SW VSS VDD_AON}

set core_bottom [lindex $core_area 1]
set south_top [lindex $spine 1]
set north_bottom [lindex $spine 3]
set bands [list \
  $core_bottom $strip_height VDD_AON \
  $strip_height $south_top VDD_SW \
  $south_top $north_bottom VDD_AON \
  $north_bottom [expr {$die_height - $strip_height}] VDD_SW \
  [expr {$die_height - $strip_height}] [lindex $core_area 3] VDD_AON]
# A strip is lower than a full pair of straps, so its pair narrows to fit. pdngen centres the first
# strap on the offset but wants the whole pair above the offset inside the band, so each band keeps
# half a strap clear at its lower edge.
foreach {low high supply} $bands {
  set width [expr {min($mesh_width, floor(($high - $low - 1.2) / 2.5 * 10) / 10)}]
  set pair_height [expr {2 * $width + 1.0}]
  set count [expr {int(($high - $low - $pair_height - $width) / $mesh_pitch) + 1}]
  set offset [expr {$low - $core_bottom + ($high - $low - ($count - 1) * $mesh_pitch - $pair_height) / 2}]
  add_pdn_stripe -grid top -layer M8 -width $width -spacing 1.0 -pitch $mesh_pitch -offset $offset \
    -number_of_straps $count -nets [list $supply VSS]
}

# VDD_SW across the spine
# One M7 strap in each channel joins the two rows of partitions. The regular M7 pattern (straps
# centred on their offsets) leaves it the widest gap between its straps and the partitions' edges.
set origin [lindex $core_area 0]
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  set low [expr {$left + $bank_width + 1.0}]
  set high [expr {$right - 1.0}]
  set taken [list [list -1e9 $low] [list $high 1e9]]
  for {set k [expr {int(($low - $origin) / $m7_pitch) - 1}]} {$k <= int(($high - $origin) / $m7_pitch) + 1} {incr k} {
    foreach centre [list $m7_offset [expr {$m7_offset + 1.088}]] {
      set strap [expr {$origin + $k * $m7_pitch + $centre}]
      lappend taken [list [expr {$strap - 0.272 - 0.6}] [expr {$strap + 0.272 + 0.6}]]
    }
  }
  set gap {0 0}
  set reach -1e9
  foreach span [lsort -real -index 0 $taken] {
    if {[lindex $span 0] - $reach > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $reach [lindex $span 0]]
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {[lindex $gap 1] - [lindex $gap 0] < 0.544} {
    error "pdn: no room for a VDD_SW strap in the channel from $low um"
  }
  add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -number_of_straps 1 -nets VDD_SW \
    -offset [expr {([lindex $gap 0] + [lindex $gap 1]) / 2 - $origin}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's deck wants more room between V6 cuts than pdngen's default array leaves
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# The same for V8, whose default arrays break the wire rules in the GDS
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 onto their M6 supply pins, joined to the top's M8 bands
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {^atc_bank$} -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 -nets {VDD_SW VSS}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# Spine straps
# Each M5 strap stands on a V2 to V4 stack at every rail of its net, and each stack's M4 pad blocks an
# east-west track. The spine carries most of the top's east-west wiring and lies right under the
# VDD_AON bumps, so only every fourth M5 strap and every second M6 pair stay there, 10.8 um apart.
# That took the spine's worst VDD_AON drop from 3.5 to 7.0 mV, still well under the strips' 12.7 mV.
# pdngen cannot end a north-south strap at a band, so the straps that lie wholly in the spine are
# taken out after it, with their stacks and vias. The channels' straps run on to the strips and stay;
# flow/top/spine_stacks.tcl thins their stacks in the spine before routing.
set spine_pitch 10.8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low [expr {round([lindex $spine 1] * $dbu)}]
set spine_high [expr {round([lindex $spine 3] * $dbu)}]
set left [expr {round([lindex $core_area 0] * $dbu)}]
set bottom [expr {round([lindex $core_area 1] * $dbu)}]
set column_pitch [expr {round(2.7 * $dbu)}]
set row_pitch [expr {round(5.4 * $dbu)}]
set column_step [expr {round($spine_pitch / 2.7)}]
set row_step [expr {round($spine_pitch / 5.4)}]

# A strap's column or row is its pair's place in the pattern, the same for both nets of the pair
set gone_columns {}
set gone_rows {}
foreach name {VDD_AON VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M5"} {
        set column [expr {([$box xMin] - $left) / $column_pitch}]
        if {$column % $column_step != 0} {
          dict set gone_columns "$name $column" 1
          odb::dbSBox_destroy $box
        }
      } elseif {$layer eq "M6"} {
        set row [expr {([$box yMin] - $bottom) / $row_pitch}]
        if {$row % $row_step != 0} {
          dict set gone_rows "$name $row" 1
          odb::dbSBox_destroy $box
        }
      }
    }
  }
}

# Stacks under an M5 strap that went (V2 to V5 and the M3 pads between them), V5 and V6 on an M6 strap
set gone_shapes 0
foreach name {VDD_AON VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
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
      set column "$name [expr {([$box xCenter] - $left) / $column_pitch}]"
      set row "$name [expr {([$box yCenter] - $bottom) / $row_pitch}]"
      if {($level in {V2 M3 V3 V4 V5} && [dict exists $gone_columns $column]) ||
          ($level in {V5 V6} && [dict exists $gone_rows $row])} {
        odb::dbSBox_destroy $box
        incr gone_shapes
      }
    }
  }
}
puts "pdn: [dict size $gone_columns] M5 and [dict size $gone_rows] M6 straps and $gone_shapes vias and pads taken out of the spine"
