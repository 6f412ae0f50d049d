# ============================================================================
# route_eco.tcl
# Scripted ECO of the last violations on the repaired route
# ============================================================================

# The repair rounds size cells on extracted wires, and each round moves the
# worst path by a few tens of picoseconds while other paths come and go. The
# last violations are fixed here on the routed database, in three steps:
#
# 1. Clock leaves: the driver of every clock net whose sinks are slower than
#    closure_clock_slew at the slow corner is sized up, one drive strength
#    at a time (top run 17: an sg13g2_buf_8 leaf of six history output flops
#    at 0.2355 ns slow, 160 ps against 150 ps at the typical corner), and a
#    leaf that is still over it is split in two.
# 2. Useful skew: the clock pin of each flop that still misses setup gets
#    buffers, one at a time, until the flop meets closure_setup_target.
#    A flop is delayed only while the paths that it launches keep
#    closure_launch_margin and its clock arrives no later than the latest
#    top register before the ECO plus closure_skew_overshoot, nor later than
#    the earliest register of either level plus closure_skew_limit less
#    closure_skew_margin, which bounds the skew over both levels
#    (specification, section 8.2).
# 3. Sizing for setup and hold repair, as in the last rounds, then the nets of
#    new, resized and moved cells are routed again. A signal net left
#    without wires is routed once more, and one still open stops the stage.
#
# The ECO reads the route that the rounds left (7_route) with its extraction,
# and writes 7_eco and its extraction, with its figures in route_eco.txt.

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/extract.tcl

if {![info exists closure_clock_slew]} {
  error "route ECO: the level sets no closure_ settings"
}

flow_read_db $build_dir/7_route.odb
flow_read_constraints
set_dont_use $kit_dont_use
set_routing_layers -signal $kit_route_layers -clock $kit_route_layers
foreach {layer adjustment} $kit_layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route_$corner.spef
}
flow_write_figures $report_dir/route_eco_before.txt "Routed figures before the ECO" [flow_timing_figures]

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc inst_signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [inst_signature $inst]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# 1. Clock leaves
# ----------------------------------------------------------------------------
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

set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock==1"]
foreach macro $design_macros {
  set clock_pins [concat $clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$macro"] -filter "is_clock==1"]]
}
set clock_drivers [dict create]
foreach pin $clock_pins {
  if {[get_property $pin slew_max] <= $closure_clock_slew} {
    continue
  }
  set driver_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {[llength $driver_pin] == 1} {
    dict set clock_drivers [get_full_name [get_cells -of_objects $driver_pin]] [get_full_name $pin]
  } else {
    puts "Clock slew: [get_full_name $pin] has no single driver"
  }
}
set clock_over 0
set clock_split {}
dict for {name pin} $clock_drivers {
  set driver [get_cells $name]
  set before [get_property $driver ref_name]
  set worst_before 0.0
  foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"] {
    set worst_before [expr {max($worst_before, [get_property $sink slew_max])}]
  }
  set worst $worst_before
  foreach stronger [stronger_cells $before] {
    if {$worst <= $closure_clock_slew} {
      break
    }
    replace_cell $driver $stronger
    set worst 0.0
    foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $sink slew_max])}]
    }
  }
  puts [format "Clock slew: %s %s -> %s, worst sink %.4f -> %.4f ns (target %.3f ns)" \
    $name $before [get_property $driver ref_name] $worst_before $worst $closure_clock_slew]
  if {$worst > $closure_clock_slew} {
    lappend clock_split $name
  }
}

# A leaf whose sinks lie far apart stays slow on its wire whatever drives it
# (top run 25: seven history lookup flops over 670 um, 0.221 ns at slow
# behind an sg13g2_buf_16). Its sinks are halved along the longer side of
# their box, and the half further from the driver gets a copy of the driver
# at its centre, fed from the driver's own input net.
set clock_nets_split {}
foreach name $clock_split {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set leaf [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} {
    incr clock_over
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
  set location [$inst getLocation]
  set far {}
  set far_distance -1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$distance > $far_distance} {
      set far $group
      set far_distance $distance
      set centre [list $x $y]
    }
  }
  set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
  $copy setLocation {*}$centre
  $copy setOrient R0
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$leaf getName]_split]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input
  [$copy findITerm X] connect $net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets_split $input $leaf $net
  puts [format "Clock slew: %s split, %d of %d sinks to %s, %.0f um away" \
    $name [llength $far] [llength $sinks] ${name}_split [expr {$far_distance * $to_um}]]
}
puts "Clock slew: [dict size $clock_drivers] drivers over the target, [llength $clock_split] split, $clock_over without sinks to split"

# ----------------------------------------------------------------------------
# 2. Useful skew on the flops that still miss setup
# ----------------------------------------------------------------------------
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The clock arrivals of both levels before the ECO, measured as the skew
# check measures them, without the 5% derates of the constraints; the
# derates are then set again from the constraints' own lines. A partition's
# clock pin is no register of the top: the timing model gives it setup
# arcs, so all_registers lists it, and its registers are measured from it.
set partition_pins {}
foreach partition $design_partitions {
  lappend partition_pins [get_full_name [get_pins $partition/$design_clock]]
}
set handle [open $design_sdc]
set sdc_derates [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_timing_derate\M}]
close $handle
if {![llength $sdc_derates]} {
  error "useful skew: $design_sdc sets no derates"
}

proc top_clock_arrivals {} {
  global design_clock partition_pins
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $design_clock] -filter "is_clock==1"] {
    set name [get_full_name $pin]
    if {$name in $partition_pins} {
      continue
    }
    set arrival [clock_arrival $pin]
    # A register that no clock reaches here reads an infinite arrival
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      continue
    }
    dict set arrivals $name $arrival
  }
  foreach name $partition_pins {
    set arrival [clock_arrival [get_pins $name]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
      error "useful skew: no clock arrival at $name"
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

set derated [top_clock_arrivals]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set nominal [top_clock_arrivals]
foreach line $sdc_derates {
  eval $line
}

set latest 0.0
set latest_pin ""
set earliest 1e9
dict for {name arrival} $nominal {
  if {$name in $partition_pins} {
    continue
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
  }
}
if {$latest_pin eq ""} {
  error "useful skew: no top register has a clock arrival"
}
# The ECO's own timing carries the derates: nominal times scale by the ratio
# at the latest top register
set derate_ratio [expr {[dict get $derated $latest_pin] / $latest}]

# The partitions' registers are reached at their clock pin's arrival plus
# the shortest to longest clock tree path of the partition's slow view (the
# same figures that the top's tree is balanced to, DR-8)
set handle [open $design_block_views/[lindex $design_blocks 0]_slow.lib]
set view [read $handle]
close $handle
if {![regexp {timing_type\s*:\s*min_clock_tree_path;\s*cell_rise\S*\s*\{\s*values\("([0-9.]+)"} $view -> shortest]
    || ![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\S*\s*\{\s*values\("([0-9.]+)"} $view -> longest]} {
  error "useful skew: the partition's slow view gives no clock tree paths"
}
set partition_earliest 1e9
set partition_latest 0.0
foreach pin $partition_pins {
  set arrival [dict get $nominal $pin]
  set partition_earliest [expr {min($partition_earliest, $arrival + $shortest)}]
  set partition_latest [expr {max($partition_latest, $arrival + $longest)}]
}
set level_earliest [expr {min($earliest, $partition_earliest)}]
set level_latest [expr {max($latest, $partition_latest)}]
set skew_window [expr {$closure_skew_limit - $closure_skew_margin}]
puts "Useful skew: latest top register clock at $latest_pin"
puts [format "Useful skew: without derates, top registers %.3f to %.3f ns, partition registers %.3f to %.3f ns, skew %.3f ns" \
  $earliest $latest $partition_earliest $partition_latest [expr {$level_latest - $level_earliest}]]
# The cap in the ECO's derated times
set arrival_cap [expr {$derate_ratio * min($latest + $closure_skew_overshoot, $level_earliest + $skew_window)}]
puts [format "Useful skew: derate ratio %.4f, latest top register clock %.3f ns, cap %.3f ns (derated)" \
  $derate_ratio [dict get $derated $latest_pin] $arrival_cap]

set endpoints {}
foreach path [find_timing_paths -path_delay max -scene slow -sort_by_slack \
                -slack_max $closure_setup_target -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || ![llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]} {
    puts "Useful skew: [get_full_name $pin] is no flop input, left to sizing"
    continue
  }
  lappend endpoints [get_full_name $pin]
}

set skew_buffers 0
foreach name $endpoints {
  set pin [get_pins $name]
  set flop [get_cells -of_objects $pin]
  set flop_name [get_full_name $flop]
  set clock_pin [get_pins -of_objects $flop -filter "is_clock==1"]
  set outputs [get_pins -of_objects $flop -filter "direction==output"]
  set inst [sta::sta_to_db_inst $flop]
  if {$inst eq "NULL"} {
    error "useful skew: no instance $flop_name in the database"
  }
  set location [lmap value [$inst getLocation] {expr {$value * $to_um}}]
  set slack_before [get_property $pin slack_max]
  set arrival_before [clock_arrival $clock_pin]
  set added {}
  while {[get_property $pin slack_max] < $closure_setup_target
         && [llength $added] < $closure_skew_buffers} {
    set buffer [insert_buffer -buffer_cell $closure_skew_buffer -load_pins $clock_pin \
      -location $location -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers]
    set buffer [get_full_name $buffer]
    incr skew_buffers
    lappend added $buffer
    set launch [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
    if {[clock_arrival $clock_pin] > $arrival_cap || $launch < $closure_launch_margin} {
      # remove_buffers with an empty or unmatched argument strips every buffer
      set cells [get_cells -quiet $buffer]
      if {[llength $cells] != 1} {
        error "useful skew: buffer $buffer not found"
      }
      puts [format "Useful skew: %s stops at clock %.3f ns, launch slack %.3f ns" \
        $flop_name [clock_arrival $clock_pin] $launch]
      remove_buffers $cells
      incr skew_buffers -1
      set added [lrange $added 0 end-1]
      break
    }
  }
  puts [format "Useful skew: %s %d buffers, clock %.3f -> %.3f ns, setup %.3f -> %.3f ns" \
    $flop_name [llength $added] $arrival_before [clock_arrival $clock_pin] \
    $slack_before [get_property $pin slack_max]]
}
puts "Useful skew: $skew_buffers buffers on [llength $endpoints] flops"

# A flop that launches a path which still misses is clocked one level earlier:
# its clock pin moves from its leaf net to the net that drives the leaf's
# buffer, while the paths into it keep closure_input_margin, that net stays
# within the kit's fanout limit and the flop's clock arrives no earlier than
# the earliest top register, nor earlier than the skew window below the
# latest register of either level. Each endpoint takes at most closure_advances
# such moves, each on the start of its worst path, and a flop moves at most
# closure_advance_levels levels up its tree.
# The floor of an advance: the earliest top register, and no earlier than
# the latest register of either level after the useful skew less the skew
# window
set skew_latest $level_latest
foreach name $endpoints {
  set clock_pin [get_pins -of_objects [get_cells -of_objects [get_pins $name]] -filter "is_clock==1"]
  set skew_latest [expr {max($skew_latest, [clock_arrival $clock_pin] / $derate_ratio)}]
}
set advance_floor [expr {$derate_ratio * max($earliest, $skew_latest - $skew_window)}]
puts [format "Launch advance: floor %.3f ns (derated), latest register of either level %.3f ns (without derates)" \
  $advance_floor $skew_latest]
set clock_nets_moved {}
set advanced [dict create]
foreach name $endpoints {
  set pin [get_pins $name]
  for {set move 0} {$move < $closure_advances && [get_property $pin slack_max] < $closure_setup_target} {incr move} {
    set path [find_timing_paths -to $pin -path_delay max -scene slow]
    set start [get_property $path startpoint]
    set flop [get_cells -quiet -of_objects $start]
    if {$flop ne ""} {
      set start [get_pins -quiet -of_objects $flop -filter "is_clock==1"]
    }
    if {$flop eq "" || [llength $start] != 1} {
      puts "Launch advance: [get_full_name $pin] starts at no flop"
      break
    }
    set flop_name [get_full_name $flop]
    if {[dict exists $advanced $flop_name] && [dict get $advanced $flop_name] >= $closure_advance_levels} {
      puts "Launch advance: $flop_name was moved $closure_advance_levels levels already"
      break
    }
    set inst [sta::sta_to_db_inst $flop]
    set iterm [$inst findITerm [get_property $start lib_pin_name]]
    set leaf [$iterm getNet]
    set leaf_sinks 0
    set driver NULL
    foreach other [$leaf getITerms] {
      if {[$other isInputSignal] || [$other getIoType] eq "INPUT"} {
        incr leaf_sinks
      } elseif {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || $leaf_sinks < 2 || [[$driver getMaster] getName] ni $cts_buffers} {
      puts "Launch advance: $flop_name has no leaf buffer to pass"
      break
    }
    set parent [[$driver findITerm A] getNet]
    set parent_sinks [llength [lsearch -all -inline -not [lmap other [$parent getITerms] {$other getIoType}] OUTPUT]]
    set inputs [get_pins -of_objects $flop -filter "direction==input && is_clock==0"]
    set d_slack [tcl::mathfunc::min {*}[lmap input $inputs {
      set value [get_property $input slack_max]
      expr {$value eq "" || $value eq "INF" ? 1e9 : $value}
    }]]
    if {$parent_sinks >= $closure_fanout || $d_slack < $closure_input_margin} {
      puts [format "Launch advance: %s kept, %d loads on %s, input slack %.3f ns" \
        $flop_name $parent_sinks [$parent getName] $d_slack]
      break
    }
    set arrival_before [clock_arrival $start]
    set slack_before [get_property $pin slack_max]
    $iterm disconnect
    $iterm connect $parent
    if {[clock_arrival $start] < $advance_floor} {
      puts [format "Launch advance: %s kept, its clock would arrive at %.3f ns, before %.3f ns" \
        $flop_name [clock_arrival $start] $advance_floor]
      $iterm disconnect
      $iterm connect $leaf
      break
    }
    lappend clock_nets_moved $leaf $parent
    dict incr advanced $flop_name
    puts [format "Launch advance: %s from %s to %s, clock %.3f -> %.3f ns, %s %.3f -> %.3f ns" \
      $flop_name [$leaf getName] [$parent getName] $arrival_before [clock_arrival $start] \
      [get_full_name $pin] $slack_before [get_property $pin slack_max]]
  }
}
puts "Launch advance: [dict size $advanced] flops, [tcl::mathop::+ 0 {*}[dict values $advanced]] moves"

# ----------------------------------------------------------------------------
# 3. Sizing and hold
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $closure_setup_margin -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $closure_setup_margin

# Cells whose pin access broke a layout rule at sign-off, though the router's
# own check passed, are moved by two sites, so that their nets are routed
# again to other access points
foreach name $closure_moves {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route ECO: no cell $name to move"
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 2 * $site}] $y
  puts "Moved $name by two sites"
}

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
# Route of the changed nets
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

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_insts $name] || [dict get $routed_insts $name] ne [inst_signature $inst]} {
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
set touched [concat $touched $clock_nets_moved $clock_nets_split]
puts "ECO: $changed cells new, resized or moved; wires removed: [destroy_wires $touched] nets"
global_route -end_incremental -congestion_report_file $report_dir/route_eco_congestion.rpt

# The router cannot read back some of its own wires to off-grid SRAM pins and
# ports (DRT-1010), or finds a pin without an access point (DRT-1231), so
# each net that it names loses its wires too and the route is run again.
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {
    tee -file $report_dir/route_eco_$attempt.log \
      [list detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1]
  } message]
  if {!$failed} {
    break
  }
  set handle [open $report_dir/route_eco_$attempt.log]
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

# Every signal net with two or more pins must hold wires. In top run 21 the
# net from the one skew buffer kept on a correlator flop, whose second
# buffer had been taken out again, was left without any wire by the
# incremental routes while every other net was routed: the incremental
# global route had given it no guides, and reconnecting its pins in a new
# incremental session did not give it any either (a trial on run 21's
# database). A net without wires is therefore made again under its own name,
# which the incremental global route takes as a new net, and routed before
# the antenna repair; a net still open after that repair stops the stage.
proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend open $net
    }
  }
  return $open
}
set open [open_nets $block]
set open_before [llength $open]
if {[llength $open]} {
  puts "ECO route: [llength $open] nets without wires: [lmap net $open {$net getName}]"
  global_route -start_incremental
  foreach net $open {
    set name [$net getName]
    if {[llength [$net getBTerms]]} {
      error "ECO route: open net $name reaches a port and is not made again"
    }
    set fresh [odb::dbNet_create $block eco_open_net]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  global_route -end_incremental -congestion_report_file $report_dir/route_eco_congestion.rpt
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
}

set round 0
while {[check_antennas -report_file $report_dir/route_antenna.rpt] && $round < $route_antenna_rounds} {
  repair_antennas sg13g2_antennanp -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed 1 -verbose 1
  incr round
}

set open [open_nets $block]
if {[llength $open]} {
  error "ECO route: nets still without wires: [lmap net $open {$net getName}]"
}
puts "ECO route: every signal net holds wires ($open_before routed again)"

write_db $build_dir/7_eco.odb

flow_extract $build_dir/7_eco.spef
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/route_eco_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/route_eco_hold.rpt
set worst_clock 0.0
foreach pin $clock_pins {
  set worst_clock [expr {max($worst_clock, [get_property $pin slew_max])}]
}
flow_write_figures $report_dir/route_eco.txt "Routed figures after the ECO" \
  [concat [flow_timing_figures] [list clock_slew_max_ns $worst_clock skew_buffers $skew_buffers \
    clock_drivers_sized [dict size $clock_drivers] launch_advances [dict size $advanced] \
    open_nets_rerouted $open_before]]
