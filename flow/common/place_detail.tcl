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

# A level that sets place_repair_chains removes the single-load buffer chains
# that the repair left and repairs again by sizing alone
if {[info exists place_repair_chains] && $place_repair_chains} {
  source flow/common/chains.tcl
  if {[flow_remove_chains]} {
    repair_timing -setup -repair_tns 100 -skip_buffering
    flow_remove_chains
  }
}

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Lane output chains
# ----------------------------------------------------------------------------
# Each lane output gets its own branch from its register: delay cells, a
# repeater and a buffer at the pin that drives the pin alone. The branch is
# fixed before the clock tree and held against repair until routing, so that
# the output window rests on placed cells and not on repair cells placed
# after routing.
proc lane_insert {cell load location name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
    -buffer_name $name -net_name ${name}_net]
  return [get_full_name $inst]
}

set lane_chains 0
set lane_cells {}
set lane_ports {}
if {[info exists place_port_lanes]} {
  set lane_ports [get_ports $place_port_lanes]
}
foreach port $lane_ports {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set pin_location [list [expr {[$box xCenter] * $to_um}] [expr {[$box yCenter] * $to_um}]]

  # Source register, behind any buffers that placement put on the port's net
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set master [[$driver getInst] getMaster]
    if {![string match $kit_buffer_pattern [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set source [$driver getInst]
  if {![[$source getMaster] isSequential]} {
    continue
  }
  set source_location [lmap value [$source getLocation] {expr {$value * $to_um}}]
  set length [expr {abs([lindex $pin_location 0] - [lindex $source_location 0]) \
    + abs([lindex $pin_location 1] - [lindex $source_location 1])}]
  set index $lane_chains
  incr lane_chains

  # Pin buffer, then its input moved onto the register's own net
  set pin_buffer [lane_insert $kit_buffer $port $pin_location lane_pin_$index]
  set input [[$block findInst $pin_buffer] findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $net

  # Placement buffers left without a load are removed
  while {$old_net ne $net && [llength [$old_net getITerms]] == 1} {
    set buffer [[lindex [$old_net getITerms] 0] getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }

  # The delay cells and the repeater of a long lane stand a set fraction of
  # the way along it, in the band's open west part, and those of a short lane
  # beside its register.
  set load [get_pins $pin_buffer/A]
  set location $source_location
  set delays $place_port_lane_short_delays
  if {$length > $place_port_lane_split} {
    set location {}
    foreach from $source_location to $pin_location {
      lappend location [expr {$from + $place_port_lane_fraction * ($to - $from)}]
    }
    set delays $place_port_lane_long_delays
  }
  set repeater [lane_insert $place_port_lane_driver $load $location lane_repeat_$index]
  set load [get_pins $repeater/A]
  set chain [list $repeater]
  set stage [llength $delays]
  foreach cell [lreverse $delays] {
    incr stage -1
    set delay [lane_insert $cell $load $location lane_delay_${index}_$stage]
    set load [get_pins $delay/A]
    lappend chain $delay
  }

  # A register that also feeds logic across the band gets a buffer for those
  # loads, so that its lane sees the same small load as the others.
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst [lindex $chain end]]} {
      lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $others] > 1} {
    lane_insert $kit_buffer $others $source_location lane_split_$index
  }

  lappend lane_cells {*}$chain $pin_buffer
}
puts "Lane output chains: $lane_chains"

# Port buffers. The scan ports come from the stitching straight on a flop or
# a lockup latch, so each port that still meets logic gets a buffer beside it.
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
  if {[info exists place_port_buffer_skip] && [$bterm getName] in $place_port_buffer_skip} {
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
# optimize_mirroring is left out: on the same database it mirrored 6,423 to
# 6,430 cells from run to run, at one thread as at eight, so the placement and
# every stage after it differed between two builds of one commit. Without it
# two runs write the same database; the legalized HPWL is 1.2% longer.
detailed_placement
check_placement -verbose
global_connect

# The lane cells are held against sizing and removal once their supplies are
# connected, because global_connect skips held cells. Their nets stay free,
# so that antenna repair can add diodes.
foreach inst $lane_cells {
  set_dont_touch [get_cells $inst]
}

# Figures at placement
estimate_parasitics -placement
report_design_area
flow_write_figures $report_dir/place.txt "Placement figures" \
  [concat [flow_area_figures] [flow_timing_figures]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt

write_db $build_dir/4_place.odb
