# ============================================================================
# pdn.tcl
# Power grid stage
# ============================================================================

source flow/common/setup.tcl
flow_read_db $build_dir/2_floorplan.odb

source flow/$level/pdn_grid.tcl
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
