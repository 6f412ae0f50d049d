# ============================================================================
# route_round.tcl
# Second repair round on the repaired route
# ============================================================================

# The first repair sizes cells on the first route's extraction, but it
# estimates the nets that it changes from placement, which read up to 0.7 ns
# better than their new route. A second round on the repaired route's own
# extraction fixes what the first round left (top run 12). The repair script
# reads the first route by name, so the repaired route takes that name, and
# the first route and the first round's reports are kept beside it.
set build_dir build/tda_top
set report_dir $build_dir/reports

foreach suffix {.odb .spef _slow.spef _fast.spef} {
  file copy -force $build_dir/7_1_route$suffix $build_dir/7_1_route_first$suffix
  file copy -force $build_dir/7_route$suffix $build_dir/7_1_route$suffix
}
foreach report {route_extracted.txt route_extracted_setup.rpt route_extracted_hold.rpt route_repaired.txt} {
  file copy -force $report_dir/$report $report_dir/first_$report
}

source flow/common/route_repair.tcl
