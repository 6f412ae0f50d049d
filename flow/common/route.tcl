# ============================================================================
# route.tcl
# Detailed routing stage
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
flow_read_db $build_dir/6_grt.odb

set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1

# Antennas that the router leaves get diodes and another routing pass
set round 0
while {[check_antennas -report_file $report_dir/route_antenna.rpt] && $round < $route_antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
  incr round
}

write_db $build_dir/7_1_route.odb

# A level repaired on its kept wires reads this extraction in the repair
# session, since an extraction in that session drops the router's patches
# from the wires that it keeps.
if {[info exists repair_reroute] && $repair_reroute eq "incremental"} {
  source flow/common/extract.tcl
  flow_extract $build_dir/7_1_route.spef
}
