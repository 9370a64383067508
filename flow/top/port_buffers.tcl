# Port buffers at their pins
# Each port's buffer is fixed in the row nearest its pin, at the pin's x, or at the row's end for a
# pin on the west or east edge. Left to the placer, the north edge's buffers drifted up to 26 um from
# their pins and their wires ran along the strip's top row, which overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set taken_rows [dict create]
set placed 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffers {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match {input*} [$cell getName]] || [string match {output*} [$cell getName]]} {
      lappend buffers $cell
    }
  }
  if {[llength $buffers] != 1} continue
  set buffer [lindex $buffers 0]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach row $rows {
    set row_box [$row getBBox]
    set dx [expr {max(0, max([$row_box xMin] - $x, $x - [$row_box xMax]))}]
    set dy [expr {max(0, max([$row_box yMin] - $y, $y - [$row_box yMax]))}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set row_box [$best getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max($x, [$row_box xMin] + $width / 2), [$row_box xMax] - $width)}]
  if {![dict exists $taken_rows [$best getName]]} {
    dict set taken_rows [$best getName] [row_taken $best]
  }
  set taken [dict get $taken_rows [$best getName]]
  place_in_row $buffer $best [expr {$x / double($dbu)}] taken
  dict set taken_rows [$best getName] $taken
  set_dont_touch [get_cells [$buffer getName]]
  incr placed
}
puts "port buffers: $placed fixed beside their pins"
