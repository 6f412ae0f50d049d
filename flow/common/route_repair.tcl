# ============================================================================
# route_repair.tcl
# Timing repair on extracted parasitics and incremental routing
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/extract.tcl

# A level without repair settings keeps its routed database as it is
if {![info exists repair_setup_margin]} {
  file copy -force $build_dir/7_1_route.odb $build_dir/7_route.odb
  exit
}

flow_read_db $build_dir/7_1_route.odb
flow_read_constraints
set_dont_use $kit_dont_use

set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
foreach {layer adjustment} $kit_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Timing on extracted wires
flow_extract $build_dir/7_1_route.spef
flow_write_figures $report_dir/route_extracted.txt "Routed figures before repair" [flow_timing_figures]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/route_extracted_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/route_extracted_hold.rpt

# Repair
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin

# repair_timing can leave a few output hold misses (RSZ-0064). Each gets a
# delay cell ahead of the buffer that drives its port, so that the wire
# across the band keeps its strong driver.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set added 0
for {set round 0} {$round < $repair_hold_rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -scene fast -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $repair_hold_margin]
  set ports {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] && [get_property $endpoint slack_max] > $repair_hold_setup_reserve} {
      lappend ports [get_full_name $endpoint]
    }
  }
  if {![llength $ports]} {
    break
  }
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match $kit_buffer_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set location [lmap value [$inst getLocation] {expr {$value * $to_um}}]
    insert_buffer -buffer_cell $repair_hold_cell -net [get_nets [[$input getNet] getName]] \
      -load_pins [get_pins [$inst getName]/A] -location $location \
      -buffer_name port_hold_$added -net_name port_hold_net_$added
    incr added
  }
}
puts "Delay cells ahead of output buffers: $added"
detailed_placement
check_placement -verbose
global_connect

# Wires are routed again on the updated guides. The detailed router cannot
# read back some of its own wires to off-grid SRAM pins (DRT-1010), so every
# signal wire is removed rather than only those of the repaired nets.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1

# Antennas on the new wires
set round 0
while {[check_antennas -report_file $report_dir/route_antenna.rpt] && $round < $route_antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
  incr round
}

write_db $build_dir/7_route.odb
