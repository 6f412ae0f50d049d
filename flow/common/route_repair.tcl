# ============================================================================
# route_repair.tcl
# Timing repair on extracted parasitics and a second route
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
set incremental [expr {[info exists repair_reroute] && $repair_reroute eq "incremental"}]
if {$incremental} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_1_route_$corner.spef
  }
} else {
  flow_extract $build_dir/7_1_route.spef
}
flow_write_figures $report_dir/route_extracted.txt "Routed figures before repair" [flow_timing_figures]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/route_extracted_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/route_extracted_hold.rpt

# ----------------------------------------------------------------------------
# Routed state
# ----------------------------------------------------------------------------
# Cells as routed, so that only new and resized cells move in legalization
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc inst_signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [inst_signature $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The lane output chains stay held through the general repair and are
# centered in their window afterwards. Setup is repaired by sizing alone,
# because the resizer fails on the held chains when it builds buffer trees
# from the global routes (RSZ-0074) or weighs a buffer's removal.
# A level's config can leave design repair out and narrow the setup moves
# further (repair_design_skip, repair_setup_moves).
# Design repair below times the nets on global-route estimates, which can put
# the slew of a long net into a macro at half its extracted value: A_DIN[2]
# of a history SRAM read 0.33 ns so against 0.65 ns extracted in top run 16,
# and its sg13g2_buf_2 driver was never sized. A level that sets
# repair_macro_slew therefore first sizes, on the extracted wires still
# loaded, the driver of every macro input whose slew lies within
# repair_slew_margin of the macro's own limit (the least max_transition in
# its slow Liberty), one drive strength at a time until the pin fits.
proc macro_slew_limit {macro} {
  set handle [open [kit_macro_file lib $macro slow]]
  set text [read $handle]
  close $handle
  set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} $text]
  if {![llength $limits]} {
    error "route repair: no max_transition in the slow Liberty of $macro"
  }
  set least ""
  foreach {match value} $limits {
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  return $least
}

proc stronger_cells {master} {
  global kit_dont_use
  if {![regexp {^(.*_)([0-9]+)$} $master match base size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}*] {
    set name [get_name $cell]
    if {[regexp "^${base}(\[0-9\]+)\$" $name match other] && $other > $size && $name ni $kit_dont_use} {
      lappend sizes $other
    }
  }
  return [lmap other [lsort -integer -unique $sizes] {string cat $base $other}]
}

if {[info exists repair_macro_slew] && $repair_macro_slew} {
  set macro_resized 0
  set macro_over 0
  foreach macro $design_macros {
    set target [expr {[macro_slew_limit $macro] * (1.0 - $repair_slew_margin / 100.0)}]
    foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name==$macro"] -filter "direction==input"] {
      if {[get_property $pin slew_max] <= $target} {
        continue
      }
      set driver_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
      if {[llength $driver_pin] != 1} {
        continue
      }
      set driver [get_cells -of_objects $driver_pin]
      set before [get_property $driver ref_name]
      set slew_before [get_property $pin slew_max]
      foreach stronger [stronger_cells $before] {
        if {[get_property $pin slew_max] <= $target} {
          break
        }
        replace_cell $driver $stronger
      }
      set slew [get_property $pin slew_max]
      puts [format "Macro slew: %s %.3f ns, driver %s %s -> %s, %.3f ns (target %.3f ns)" \
        [get_full_name $pin] $slew_before [get_full_name $driver] $before \
        [get_property $driver ref_name] $slew $target]
      if {[get_property $driver ref_name] ne $before} {
        incr macro_resized
      }
      if {$slew > $target} {
        incr macro_over
      }
    }
  }
  puts "Macro slew: $macro_resized drivers sized, $macro_over pins still over their target"
}

global_route -start_incremental
if {![info exists repair_design_skip] || !$repair_design_skip} {
  # A level can raise the fanout limit for this repair alone, when the only
  # loads that routing adds are the router's antenna diodes
  if {[info exists repair_design_max_fanout]} {
    set_max_fanout $repair_design_max_fanout [current_design]
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
}
set setup_moves [expr {[info exists repair_setup_moves] ? $repair_setup_moves : {}}]
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal {*}$setup_moves
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin

# ----------------------------------------------------------------------------
# Lane output window
# ----------------------------------------------------------------------------
# Each lane output is moved towards the middle of its window by stepping the
# delay cells of its chain, nearest the pin first, one size at a time. A step
# that breaks the other side's target is taken back.
proc lane_chain {port} {
  global kit_buffer_pattern
  set block [ord::get_db_block]
  set delays {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_dlygate* $master]} {
      lappend delays $driver
    } elseif {![string match $kit_buffer_pattern $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $delays
}

proc lane_slacks {port} {
  set pin [get_ports $port]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc lane_fits {slacks side} {
  global repair_lane_setup_target repair_lane_hold_target
  lassign $slacks setup hold
  if {$side eq "setup"} {
    return [expr {$setup >= $repair_lane_setup_target}]
  }
  return [expr {$hold >= $repair_lane_hold_target}]
}

proc lanes_outside {ports} {
  set outside 0
  foreach port $ports {
    set slacks [lane_slacks $port]
    if {![lane_fits $slacks setup] || ![lane_fits $slacks hold]} {
      puts [format "Lane outside its targets: %-14s setup %7.3f hold %7.3f" $port {*}$slacks]
      incr outside
    }
  }
  return $outside
}

set lane_ports {}
if {[info exists place_port_lanes]} {
  set lane_ports [lmap port [get_ports $place_port_lanes] {get_full_name $port}]
}
foreach port $lane_ports {
  foreach inst [lane_chain $port] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

set lane_steps 0
set lane_added 0
for {set round 0} {$round < $repair_lane_rounds} {incr round} {
  set moved 0
  foreach port $lane_ports {
    set slacks [lane_slacks $port]
    if {![lane_fits $slacks setup] && [lane_fits $slacks hold]} {
      set direction -1
      set other hold
    } elseif {![lane_fits $slacks hold] && [lane_fits $slacks setup]} {
      set direction 1
      set other setup
    } else {
      continue
    }

    # One size step on the delay cell nearest the pin that has room
    set stepped 0
    foreach inst [lane_chain $port] {
      set size [lsearch $repair_lane_delays [[$inst getMaster] getName]]
      set next [expr {$size + $direction}]
      if {$size < 0 || $next < 0 || $next >= [llength $repair_lane_delays]} {
        continue
      }
      set name [$inst getName]
      replace_cell [get_cells $name] [lindex $repair_lane_delays $next]
      if {[lane_fits [lane_slacks $port] $other]} {
        incr lane_steps
        set stepped 1
      } else {
        replace_cell [get_cells $name] [lindex $repair_lane_delays $size]
      }
      break
    }

    # A lane whose delay cells are all at the largest size gets one more,
    # ahead of the cell that they drive
    set last [lindex [lane_chain $port] 0]
    if {!$stepped && $direction > 0 && $last ne ""} {
      set load ""
      foreach iterm [[[$last findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
        }
      }
      set location [lmap value [[$load getInst] getLocation] {expr {$value * $to_um}}]
      set added [insert_buffer -buffer_cell [lindex $repair_lane_delays 0] \
        -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location $location -buffer_name lane_hold_$lane_added -net_name lane_hold_net_$lane_added]
      incr lane_added
      if {[lane_fits [lane_slacks $port] $other]} {
        set stepped 1
      } else {
        remove_buffers [get_cells [get_full_name $added]]
        incr lane_added -1
      }
    }
    incr moved $stepped
  }
  puts "Lane window round $round: $moved lanes stepped"
  if {!$moved} {
    break
  }
}
puts "Lane delay cells resized $lane_steps times, $lane_added added"

puts "Lanes outside their targets: [lanes_outside $lane_ports]"

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_insts $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $routed_insts $name] eq [inst_signature $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Second route
# ----------------------------------------------------------------------------
proc destroy_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

if {$incremental} {
  # Only the nets of new, resized and moved cells lose their wires. The
  # router cannot read back some of its own wires to off-grid SRAM pins and
  # ports (DRT-1010), or finds a pin without an access point (DRT-1231), so
  # each net that it names loses its wires too and the route is run again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_insts $name] || [dict get $routed_insts $name] ne [inst_signature $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  puts "Wires removed: [destroy_wires $touched] nets of changed cells"
  global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
  for {set attempt 0} {1} {incr attempt} {
    set failed [catch {
      tee -file $report_dir/route_repair_$attempt.log \
        [list detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1]
    } message]
    if {!$failed} {
      break
    }
    set handle [open $report_dir/route_repair_$attempt.log]
    set text [read $handle]
    close $handle
    set rejected {}
    foreach {match name} [regexp -all -inline {DRT-1010\] [^\n]* on net (\S+)} $text] {
      lappend rejected [$block findNet $name]
    }
    foreach {match name} [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text] {
      foreach iterm [[$block findInst $name] getITerms] {
        lappend rejected [$iterm getNet]
      }
    }
    if {$attempt >= 4 || ![llength $rejected]} {
      error "detailed route failed: $message"
    }
    puts "Route attempt $attempt rejected: [destroy_wires $rejected] more wires removed"
  }
} else {
  # Every signal wire is removed and the block is routed again on the
  # updated guides, since with the other wires kept the router did not
  # converge on the partition.
  set nets {}
  foreach net [$block getNets] {
    lappend nets $net
  }
  destroy_wires $nets
  global_route -end_incremental -congestion_report_file $report_dir/route_repair_congestion.rpt
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
}

# Antennas on the new wires
set round 0
while {[check_antennas -report_file $report_dir/route_antenna.rpt] && $round < $route_antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
  incr round
}

# The chains are released, so that later stages see an ordinary netlist
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

write_db $build_dir/7_route.odb

# ----------------------------------------------------------------------------
# Lanes on the second route
# ----------------------------------------------------------------------------
# Reported only, after the database is written, because extraction drops the
# router's patches from the wires.
flow_extract $build_dir/7_route.spef
puts "Lanes outside their targets after the second route: [lanes_outside $lane_ports]"
flow_write_figures $report_dir/route_repaired.txt "Routed figures after repair" [flow_timing_figures]
