# ============================================================================
# place_detail.tcl
# Design repair and legal placement
# ============================================================================

source flow/common/setup.tcl
flow_read_db $build_dir/4_2_scan.odb
flow_read_constraints
set_dont_use $kit_dont_use
estimate_parasitics -placement

# Cells held by the floorplan through global placement are released, so that
# repair can size them and legalization can move them.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Figures at placement
estimate_parasitics -placement
report_design_area
flow_write_figures $report_dir/place.txt "Placement figures" \
  [concat [flow_area_figures] [flow_timing_figures]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt

write_db $build_dir/4_place.odb
