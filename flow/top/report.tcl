# Stage report: timing at the slow corner, area, congestion, and one line of the run record
set report $build/$stage.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

# Congestion: a trial global route before routing, which the saved database does not keep, and the
# stage's own global route after it
set congestion_file $build/route.congestion.rpt
if {$stage in {place cts}} {
  set congestion_file $build/${stage}_congestion.rpt
  set_global_routing_layer_adjustment M2-M7 0.3
  global_route -allow_congestion -congestion_report_file $congestion_file -verbose
}
set overflow 0
set congestion [open $congestion_file]
foreach line [split [read $congestion] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> tracks]} {
    incr overflow $tracks
  }
}
close $congestion

# Router violations once detailed routing has run
set violations -
if {$stage in {route final}} {
  set violations [regexp -all -line {^violation type} [exec cat $build/$stage.drc.rpt]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set line [format "%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f overflow=%d drc=%s cells=%d area_um2=%.1f" \
  $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
  $overflow $violations $cells $area]
puts $line
set record [open $build/run_record.txt a]
puts $record $line
close $record
