# ============================================================================
# cts_repair.tcl
# Timing repair on the built clock tree
# ============================================================================

# Port budgets count from the mean clock arrival of the built tree, so the
# constraints are read again in a session that knows the tree is there.
set ::clock_tree_built 1
source flow/common/setup.tcl
flow_read_db $build_dir/5_1_cts.odb
flow_read_constraints
set_dont_use $kit_dont_use
estimate_parasitics -placement

# Endpoints whose paths read much better on placement estimates than on
# global routes are repaired against a wider setup uncertainty
if {[info exists cts_setup_pins]} {
  set_clock_uncertainty -setup $cts_setup_pin_uncertainty [get_pins $cts_setup_pins]
}
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100

# Where the repair strings single-load rebuffer chains on long carries, as in
# placement, they are taken out and the paths repaired by sizing alone.
source flow/common/chains.tcl
if {[info exists cts_repair_chains] && $cts_repair_chains && [flow_remove_chains]} {
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffering
  flow_remove_chains
}
repair_timing -hold -hold_margin $cts_hold_margin
if {[info exists cts_setup_pins]} {
  unset_clock_uncertainty -setup [get_pins $cts_setup_pins]
}
detailed_placement
check_placement -verbose
global_connect

# Figures after the tree
estimate_parasitics -placement
report_clock_skew -digits 3 > $report_dir/cts_skew.rpt
report_clock_min_period > $report_dir/cts_period.rpt
flow_write_figures $report_dir/cts.txt "Clock tree figures" \
  [concat [flow_area_figures] [flow_timing_figures]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/cts_hold.rpt

write_db $build_dir/5_cts.odb
