# Stage report: timing at the slow corner, area, congestion, and one line of the run record
set report $build/$stage.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]

# Congestion of a trial global route, which the saved database does not keep
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt -verbose
set overflow 0
set congestion [open $build/${stage}_congestion.rpt]
foreach line [split [read $congestion] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> tracks]} {
    incr overflow $tracks
  }
}
close $congestion

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set line [format "%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f overflow=%d cells=%d area_um2=%.1f" \
  $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
  $overflow $cells $area]
puts $line
set record [open $build/run_record.txt a]
puts $record $line
close $record
