# ============================================================================
# route.tcl
# Patch, placement and incremental routing of the partition ECO
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set_thread_count $::env(ECO_THREADS)

set start $::env(ECO_START)
flow_read_db $start
flow_read_constraints
set block [ord::get_db_block]

# Timing of the signed-off database on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $start]_$corner.spef
}
flow_write_figures $report_dir/start.txt "Signed-off figures" \
  [concat [flow_area_figures] [flow_timing_figures] \
     [list setup_worst_slow_ns [sta::worst_slack -scene slow -max] \
           hold_worst_fast_ns [sta::worst_slack -scene fast -min]]]

set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
foreach {layer adjustment} $kit_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
remove_fillers

set signed_off {}
foreach inst [$block getInsts] {
  dict set signed_off [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Edit commands of the generated patch
set eco_added {}
set eco_released_nets {}

proc eco_release {name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
      lappend ::eco_released_nets [$net getName]
    }
  }
}

proc eco_add {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $name
}

proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "patch: no net $net_name"
  }
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_move_loads {from to keep} {
  set block [ord::get_db_block]
  set source [$block findNet $from]
  set target [$block findNet $to]
  set moved 0
  foreach iterm [$source getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] || $name in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  if {!$moved} {
    error "patch: $from has no load to move"
  }
}

proc eco_rename {name new_name} {
  if {![[[ord::get_db_block] findInst $name] rename $new_name]} {
    error "patch: $name cannot be renamed $new_name"
  }
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
  set net [[ord::get_db_block] findNet $name]
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

source $eco_dir/patch/patch.tcl

# Unused spares keep their tie nets held
foreach net [$block getNets] {
  if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Placement of added cells
# ----------------------------------------------------------------------------
# Every signed-off cell is locked, so that legalization moves only the added
# ones into the sites that the fillers left.
if {[llength $eco_added]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $signed_off [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
check_placement -verbose
puts "Patch: [llength $eco_added] cells added, [llength [lsort -unique $eco_released_nets]] spare nets released"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

puts "Wires removed: [destroy_wires [concat $eco_touched_nets $eco_released_nets]]"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the patch did not touch. That instance's nets lose their wires too,
# and the route is run again.
set_thread_count $::env(ECO_ROUTE_THREADS)
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {
    tee -file $report_dir/eco_route_$attempt.log \
      [list detailed_route -output_drc $report_dir/eco_route_drc.rpt -or_seed 1 -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set handle [open $report_dir/eco_route_$attempt.log]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+)/\S+ does not have access point} $text]
  if {$attempt >= 3 || ![llength $pins]} {
    error "detailed route failed: $message"
  }
  set nets {}
  foreach {match name} $pins {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  puts "DRT-1231 on [llength $pins] pins: [destroy_wires $nets] more wires removed"
}

# Antennas on the new wires
set round 0
while {[check_antennas -report_file $report_dir/eco_antenna.rpt] && $round < $route_antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -or_seed 1 -verbose 1
  incr round
}
set_thread_count $::env(ECO_THREADS)

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

write_db $eco_dir/8_1_route.odb
