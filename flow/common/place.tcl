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
  # A level can keep the timing-driven passes' resizing only below an
  # overflow, so that the passes above it weight nets without growing the area
  if {[info exists place_keep_resize_overflow]} {
    lappend options -keep_resize_below_overflow $place_keep_resize_overflow
  }
  # and can set the overflows (in percent) at which the passes weight nets
  if {[info exists place_reweight_overflow]} {
    lappend options -timing_driven_net_reweight_overflow $place_reweight_overflow
  }
}
global_placement -density $place_density {*}$options

write_db $build_dir/4_1_gpl.odb
