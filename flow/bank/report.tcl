# Stage report: cells, utilization and slack
set block [ord::get_db_block]
set report [open $build/$stage.rpt w]

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double([$block getDbUnitsPerMicron]) ** 2}]
}

puts $report "stage $stage"
puts $report "signal_layers $signal_layers"
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $row_area}]]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $build/$stage.paths.rpt
report_checks -path_delay min -group_path_count 5 >> $build/$stage.paths.rpt
puts [exec cat $build/$stage.rpt]
