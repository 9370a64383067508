# The miss port's output stage in the south strip, beside its pins
# The miss arbiter's output registers drive the miss outputs, and their clock gate is enabled by the
# input miss_ready in the same cycle. The pins lie on the south edge, across the south row of
# partitions from the spine. Left to the placer, the registers spread along the spine over 190 um,
# with the gate in their middle, so that both the enable from miss_ready and the outputs crossed the
# partitions' row: the outputs held the registers' clock early, and the gate, which takes its clock
# ahead of its registers, missed its clock-gating check by 20.5 ps in run r17. Here the gate and
# every register on its clock, and the register of miss_valid, are fixed in the strip's rows above
# the port buffers' row, each output register at its pin's x. Only the registers' data inputs, a
# full cycle from the slot tables, then cross the row. Needs rows.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_gate [$block findInst u_miss_arb.u_out_gate.u_icg]
if {$stage_gate eq "NULL"} {
  error "port stage: no miss arbiter output gate"
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Registers behind a net, through at most one logic cell (an output's inverter after a QN)
proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [[$inst getMaster] getType] eq "CORE"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_behind [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Output registers and the x of their pins
set stage_places [dict create]
foreach port [$block getBTerms] {
  if {![string match miss_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach register [registers_behind [$port getNet] 1] {
    dict set stage_places [$register getName] [list $register $x]
  }
}
set outputs [dict size $stage_places]

# The rest of the gate's registers at the gate's place, the middle of the output registers
set xs [lsort -integer [lmap entry [dict values $stage_places] {lindex $entry 1}]]
set gate_x [lindex $xs [expr {[llength $xs] / 2}]]
foreach iterm [[[$stage_gate findITerm GCLK] getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $stage_gate && ![dict exists $stage_places [$inst getName]]} {
    dict set stage_places [$inst getName] [list $inst $gate_x]
  }
}
if {$outputs == 0 || [dict size $stage_places] == $outputs} {
  error "port stage: found $outputs output registers and no other register on the gate's clock"
}

# The strip's rows above its lowest, south to north, which the port buffers take
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round([lindex $spine 1] * $dbu) && [$box yMin] < round($strip_height * $dbu)} {
    lappend strip_rows [list [$box yMin] $row]
  }
}
set strip_rows [lmap entry [lrange [lsort -integer -index 0 $strip_rows] 1 end] {lindex $entry 1}]
if {[llength $strip_rows] < 3} {
  error "port stage: the south strip has [llength $strip_rows] free rows"
}

# Each cell in the row that puts it nearest its x, the gate first, among the lower three rows
set taken [dict create]
foreach row $strip_rows {
  dict set taken [$row getName] [row_taken $row]
}
proc place_nearest {inst x rows taken_name} {
  upvar $taken_name taken
  set best ""
  foreach row $rows {
    set spans [dict get $taken [$row getName]]
    $inst setPlacementStatus PLACED
    place_in_row $inst $row [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] spans
    lassign [$inst getLocation] left
    set distance [expr {abs($left - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $left]
    }
  }
  lassign $best distance row left
  set spans [dict get $taken [$row getName]]
  $inst setPlacementStatus PLACED
  place_in_row $inst $row [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] spans
  dict set taken [$row getName] $spans
}
set rows_used [lrange $strip_rows 0 2]
place_nearest $stage_gate $gate_x $rows_used taken
foreach entry [lsort -integer -index 1 [dict values $stage_places]] {
  lassign $entry inst x
  place_nearest $inst $x $rows_used taken
}
puts [format "port stage: the miss output gate and %d registers (%d at output pins) fixed in the south strip, x %.1f to %.1f um" \
  [dict size $stage_places] $outputs [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}]]
