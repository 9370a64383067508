# Clamps and bank clock gates beside the partitions' pins
# Each clamp is the always-on AND that reads a partition output, and each bank clock gate is the cell that
# drives a partition's clock pin; both are found by their connections and fixed in the first spine row
# off the partition's edge, at the pin's x.
set block [ord::get_db_block]
source flow/top/rows.tcl

proc boundary_row {bank} {
  set box [$bank getBBox]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    if {[$bank getOrient] eq "R0"} {
      if {[$row_box yMax] > [$box yMin]} continue
      if {$best eq "" || [$row_box yMax] > [[$best getBBox] yMax]} { set best $row }
    } else {
      if {[$row_box yMin] < [$box yMax]} continue
      if {$best eq "" || [$row_box yMin] < [[$best getBBox] yMin]} { set best $row }
    }
  }
  return $best
}

set clamp_count 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "atc_bank"} continue
  set row [boundary_row $bank]
  if {$row eq ""} {
    error "boundary: no row beside [$bank getName]"
  }
  set taken [row_taken $row]
  set wanted {}
  foreach pin [$bank getITerms] {
    set net [$pin getNet]
    if {$net eq "" || [$net getSigType] in {POWER GROUND}} continue
    set x [expr {[lindex [$pin getAvgXY] 1] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $bank} continue
        if {![string match AND2* [[$cell getMaster] getName]]} {
          error "boundary: [$bank getName]/[[$pin getMTerm] getName] reaches [$cell getName] before a clamp"
        }
        lappend wanted [list $x $cell]
        incr clamp_count
      }
    } elseif {[[$pin getMTerm] getName] eq "clk"} {
      set driver [$net getFirstOutput]
      if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "boundary: the clock of [$bank getName] does not come from a clock gate"
      }
      lappend wanted [list $x [$driver getInst]]
    }
  }
  foreach item [lsort -real -index 0 $wanted] {
    place_in_row [lindex $item 1] $row [lindex $item 0] taken
  }
}
puts "boundary: $clamp_count clamps and their clock gates fixed beside the partitions"
