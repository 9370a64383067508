# A database keeps the congestion markers of its last global route, and a global route that stores
# none writes those old markers into its own congestion report. Each route stage therefore clears
# them before its global route, so that the report holds that route's overflow alone; the router
# writes no report when nothing overflows.
proc clear_route_markers {} {
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}
