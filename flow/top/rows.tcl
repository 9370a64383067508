# Fixed cells in a row: the spans that fixed cells take, and a free place near an x
set site_width 0.054

proc row_taken {row} {
  set row_box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# Place inst at the first free site at or east of x in row; taken holds the row's occupied spans.
proc place_in_row {inst row x taken_name} {
  upvar $taken_name taken
  set row_box [$row getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set width [[$inst getMaster] getWidth]
  set left [expr {[$row_box xMin] + round((round($x * $dbu) - $width / 2 - [$row_box xMin]) / double($site)) * $site}]
  while {1} {
    if {$left + $width > [$row_box xMax]} {
      error "boundary: no room in the row beside [[$inst getMaster] getName] [$inst getName]"
    }
    set clash 0
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set clash 1
        break
      }
    }
    if {!$clash} break
    incr left $site
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $left [expr {$left + $width}]]
}
