# ============================================================================
# place.tcl
# Global placement stage
# ============================================================================

source flow/common/setup.tcl
flow_read_db $build_dir/3_pdn.odb
flow_read_constraints
set_dont_use $kit_dont_use

set options {}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement -density $place_density {*}$options

write_db $build_dir/4_1_gpl.odb
