# ============================================================================
# grt.tcl
# Global routing with timing and antenna repair
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
flow_read_db $build_dir/5_cts.odb
flow_read_constraints
set_dont_use $kit_dont_use
source flow/common/chains.tcl

set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
foreach {layer adjustment} $kit_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Chains left by the repair after the clock tree. Placement parasitics are
# estimated only for their repair, since left standing across the antenna
# cells they stop the repair on global routes (EST-0104).
if {[flow_remove_chains]} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffering
  flow_remove_chains
  detailed_placement
}

if {[file exists flow/$level/partition_antennas.tcl]} {
  source flow/$level/partition_antennas.tcl
}
pin_access
global_route -verbose -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing

# Timing on routed estimates, each repair followed by an incremental route
global_route -start_incremental
set margins {}
if {[info exists route_slew_margin]} {
  set margins [list -slew_margin $route_slew_margin -cap_margin $route_cap_margin]
}
repair_design {*}$margins
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
if {![info exists route_repair_setup] || $route_repair_setup} {
  set bounds {}
  if {[info exists route_setup_bounds]} {
    set bounds $route_setup_bounds
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 {*}$bounds
  flow_remove_chains
}
# Hold repair keeps the setup margin, which covers the step from routing
# estimates to extracted wires on the band-crossing lane outputs.
# Inputs whose first register stands at the pin get a delay cell there,
# because hold repair stops on them one buffer short (RSZ-0064).
if {[info exists route_hold_delay_ports]} {
  set index 0
  foreach port [get_ports $route_hold_delay_ports] {
    set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction==input"]
    insert_buffer -buffer_cell $route_hold_delay_cell -load_pins $loads \
      -buffer_name port_hold_$index -net_name port_hold_${index}_net
    incr index
  }
  puts "Port delay cells inserted: $index"
}
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
detailed_placement
tee -variable route_log {global_route -end_incremental -verbose \
  -congestion_report_file $report_dir/grt_congestion_timing.rpt}
set overflow -1
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $route_log -> overflow

# Antennas
repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/grt_antenna.rpt

estimate_parasitics -global_routing
flow_write_figures $report_dir/grt.txt "Global route figures" \
  [concat [flow_area_figures] [flow_timing_figures] [list overflow $overflow]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/grt_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/grt_hold.rpt

write_db $build_dir/6_grt.odb
