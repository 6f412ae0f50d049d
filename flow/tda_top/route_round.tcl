# ============================================================================
# route_round.tcl
# Further repair rounds on the repaired route
# ============================================================================

# The first repair sizes cells on the first route's extraction, but it
# estimates the nets that it changes from placement, which read up to 0.7 ns
# better than their new route. Each further round works on the repaired
# route's own extraction and fixes what the round before left (top run 12).
# REPAIR_ROUND numbers the round from 2, and config.tcl gives each round its
# setup margin. A round without a margin is skipped, and a round after the
# second runs only while the route before it still misses setup or hold.
#
# The repair script reads the route to repair by name, so the repaired route
# takes that name, and the route and reports that a round starts from are
# kept beside it under the name of the round that made them.
source flow/common/kit.tcl
source flow/tda_top/config.tcl
set build_dir build/tda_top
set report_dir $build_dir/reports
set round $::env(REPAIR_ROUND)

proc round_figure {path name} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s+(\\S+)\$" $text match value] || ![string is double -strict $value]} {
    error "route round: no figure $name in $path"
  }
  return $value
}

if {$round - 2 >= [llength $repair_round_margins]} {
  puts "Route round $round skipped: no margin is set for it"
  exit
}
if {$round > 2} {
  set setup [round_figure $report_dir/route_repaired.txt setup_wns_slow_ns]
  set hold  [round_figure $report_dir/route_repaired.txt hold_wns_fast_ns]
  if {$setup >= 0.0 && $hold >= 0.0} {
    puts "Route round $round skipped: the repaired route meets setup ($setup ns) and hold ($hold ns)"
    exit
  }
}

set kept [expr {$round == 2 ? "first" : "round[expr {$round - 1}]"}]
foreach suffix {.odb .spef _slow.spef _fast.spef} {
  file copy -force $build_dir/7_1_route$suffix $build_dir/7_1_route_$kept$suffix
  file copy -force $build_dir/7_route$suffix $build_dir/7_1_route$suffix
}
foreach report {route_extracted.txt route_extracted_setup.rpt route_extracted_hold.rpt route_repaired.txt} {
  file copy -force $report_dir/$report $report_dir/${kept}_$report
}

puts "Route round $round"
source flow/common/route_repair.tcl
