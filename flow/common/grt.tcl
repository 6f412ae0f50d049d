# ============================================================================
# grt.tcl
# Global routing, antenna and timing repair
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
flow_read_db $build_dir/5_cts.odb
flow_read_constraints
set_dont_use $kit_dont_use

set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
foreach {layer adjustment} $kit_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt

# Antennas
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin

# Timing at global route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt

estimate_parasitics -global_routing
flow_write_figures $report_dir/grt.txt "Global route figures" \
  [concat [flow_area_figures] [flow_timing_figures]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/grt_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/grt_hold.rpt

write_guides $build_dir/6_grt.guide
write_db $build_dir/6_grt.odb
