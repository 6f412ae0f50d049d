# ============================================================================
# route.tcl
# Detailed routing stage
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
flow_read_db $build_dir/6_grt.odb
read_guides $build_dir/6_grt.guide

set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $route_max_layer \
  -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/7_route.odb
