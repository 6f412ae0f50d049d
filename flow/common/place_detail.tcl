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

# Port buffers. The scan ports come from the stitching straight on a flop or
# a lockup latch, so each port that still meets logic gets a buffer beside it.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set port_buffers 0
set ports {}
if {[info exists place_port_buffers] && $place_port_buffers} {
  set ports [$block getBTerms]
}
foreach bterm $ports {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $design_clock} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match $kit_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] * $to_um}] [expr {[$box yCenter] * $to_um}]]
    insert_buffer -buffer_cell $kit_buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "Port buffers inserted: $port_buffers"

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
