# ============================================================================
# clock_tree.tcl
# Top clock trunk and the top's own balanced tree
# ============================================================================

set block    [ord::get_db_block]
set to_db    [$block getDbUnitsPerMicron]
set to_um    [expr {1.0 / $to_db}]
set core     [$block getCoreArea]
set trunk_y  [expr {[$core yMin] * $to_um + $cts_trunk_height}]
set clock_port_box [[$block findBTerm $design_clock] getBBox]
set clock_port_x   [expr {[$clock_port_box xCenter] * $to_um}]

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Partition pins off the clock net
# ----------------------------------------------------------------------------
# The tree builder would put the partitions on its macro tree and balance them
# with the top's registers. They get a trunk of their own instead.
set partition_pins {}
foreach partition $design_partitions {
  set iterm [[$block findInst $partition] findITerm $design_clock]
  lappend partition_pins $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree of the top's own sinks
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------
# The tree builder left the root of one gated net driving 16 buffers of
# its tree in top run 6. Their loads are split by position
# into groups within the cluster size, each behind a buffer of its own.
set split_buffers 0
foreach net [$block getNets] {
  set loads {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {($sinks == 0 && ![string match clkbuf_* $driver]) || [llength $loads] <= $cts_cluster_size} {
    continue
  }
  set ordered [lsort -real -index 0 [lmap iterm $loads {
    list [expr {[[$iterm getBBox] xCenter] * $to_um}] [expr {[[$iterm getBBox] yCenter] * $to_um}] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]]
  set groups [expr {([llength $ordered] + $cts_cluster_size - 1) / $cts_cluster_size}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    set group [lrange $ordered $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -location [list $x $y] -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    incr split_buffers
  }
  puts "Clock net [$net getName] split: [llength $loads] loads in $groups groups"
}
puts "Clock split buffers: $split_buffers"

set clock_net [[$block findBTerm $design_clock] getNet]
set top_roots {}
foreach iterm [$clock_net getITerms] {
  lappend top_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
foreach iterm $partition_pins {
  $iterm connect $clock_net
}

# ----------------------------------------------------------------------------
# Partition trunk
# ----------------------------------------------------------------------------
# One buffer every trunk pitch along the south strip, from the clock port to
# the last partition pin. Each stage drives the next one and the partition
# pins before it.
set partition_pin_names {}
foreach partition $design_partitions {
  lappend partition_pin_names $partition/$design_clock
}
set stage 0
set trunk_x [expr {$clock_port_x + $cts_trunk_offset}]
set loads [get_pins $partition_pin_names]
while {[llength $loads]} {
  insert_buffer -buffer_cell $cts_trunk_buffer -load_pins $loads \
    -location [list $trunk_x $trunk_y] -buffer_name clock_trunk_$stage \
    -net_name clock_trunk_net_$stage
  incr stage
  set trunk_x [expr {$trunk_x + $cts_trunk_pitch}]
  set loads {}
  foreach pin $partition_pin_names {
    set box [[[$block findInst [file dirname $pin]] findITerm $design_clock] getBBox]
    if {[$box xCenter] * $to_um > $trunk_x} {
      lappend loads [get_pins $pin]
    }
  }
}
puts "Clock trunk stages: $stage"

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------
# Pins nearer the port get a chain of buffers on their tap, so that they
# arrive with the farthest one. The chain length follows from the delay of
# one buffer, measured on a first one, and is corrected once.
proc add_delay {loads count name x y} {
  global cts_trunk_buffer
  for {set index 0} {$index < $count} {incr index} {
    set buffer ${name}_[incr ::clock_delay_buffers]
    insert_buffer -buffer_cell $cts_trunk_buffer -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net

    # The new buffer drives the loads, and its input is the next load
    set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set loads [list [get_full_name [get_cells -of_objects $driver]]/A]
  }
  return $loads
}

set ::clock_delay_buffers 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest 0.0
foreach pin $partition_pin_names {
  set arrival($pin) [clock_arrival $pin]
  set latest [expr {max($latest, $arrival($pin))}]
}
foreach pin $partition_pin_names {
  set box [[[$block findInst [file dirname $pin]] findITerm $design_clock] getBBox]
  set tap_x($pin) [expr {[$box xCenter] * $to_um}]
  set tap_root($pin) $pin
  set taps($pin) 0
}
for {set round 0} {$round < 6} {incr round} {
  foreach pin $partition_pin_names {
    set early [expr {$latest - $arrival($pin)}]
    if {$early <= $cts_tap_tolerance} {
      continue
    }
    # Two single steps first: the second one gives the delay of a buffer in
    # the chain, and the first would understate it.
    if {$round < 2} {
      set count 1
    } else {
      set count [expr {max(1, int(0.8 * $early / max($unit($pin), 0.05)))}]
    }
    if {$taps($pin) + $count <= $cts_max_buffers} {
      set tap_root($pin) [add_delay $tap_root($pin) $count clock_tap_[file dirname $pin] $tap_x($pin) $trunk_y]
      incr taps($pin) $count
    }
  }
  estimate_parasitics -placement
  set latest 0.0
  foreach pin $partition_pin_names {
    set now [clock_arrival $pin]
    if {$round == 1 && $taps($pin) > 1} {
      set unit($pin) [expr {$now - $arrival($pin)}]
      set unit_any $unit($pin)
    }
    set arrival($pin) $now
    set latest [expr {max($latest, $now)}]
  }
  foreach pin $partition_pin_names {
    if {![info exists unit($pin)] && [info exists unit_any]} {
      set unit($pin) $unit_any
    }
  }
}
foreach pin $partition_pin_names {
  puts [format "Clock tap %-10s %2d buffers, arrival %.3f ns" [file dirname $pin] $taps($pin) $arrival($pin)]
}

# ----------------------------------------------------------------------------
# Top tree delay
# ----------------------------------------------------------------------------
# The top's sinks are balanced to the partition pin arrival plus the mean
# insertion inside the partition, which the partition's slow view gives as
# the middle of its shortest and longest clock tree paths (DR-8).
set handle [open $design_block_views/[lindex $design_blocks 0]_slow.lib]
set view [read $handle]
close $handle
regexp {timing_type\s*:\s*min_clock_tree_path;\s*cell_rise\S*\s*\{\s*values\("([0-9.]+)"} $view -> shortest
regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\S*\s*\{\s*values\("([0-9.]+)"} $view -> longest
set partition_insertion [expr {($shortest + $longest) / 2.0}]

set top_sinks {}
foreach pin [all_registers -clock $design_clock -clock_pins] {
  if {![string match u_chan* [get_full_name $pin]]} {
    lappend top_sinks $pin
  }
}
set partition_arrival [mean_arrival [get_pins $partition_pin_names]]
set target [expr {$partition_arrival + $partition_insertion}]

# The balance rests on placement estimates, which the routed clock does not
# keep: cts_top_offset moves the target by the error that a routed build
# measured (config.tcl gives the run and the figures).
if {[info exists cts_top_offset]} {
  set target [expr {$target + $cts_top_offset}]
}
set top_arrival [mean_arrival $top_sinks]
set delays 0
set root_x [expr {$clock_port_x + $cts_trunk_offset}]
for {set round 0} {$round < 6} {incr round} {
  set early [expr {$target - $top_arrival}]
  if {$early <= $cts_tap_tolerance} {
    break
  }
  if {$round < 2} {
    set count 1
  } else {
    set count [expr {max(1, int(0.8 * $early / max($top_unit, 0.05)))}]
  }
  if {$count <= 0 || $delays + $count > $cts_max_buffers} {
    break
  }
  set top_roots [add_delay $top_roots $count clock_top_delay $root_x $trunk_y]
  incr delays $count
  estimate_parasitics -placement
  set now [mean_arrival $top_sinks]
  if {$round == 1} {
    set top_unit [expr {$now - $top_arrival}]
  }
  set top_arrival $now
}
puts [format "Partition pins %.3f ns, partition insertion %.3f ns, top sinks %.3f ns (%d sinks), %d delay buffers, target %.3f ns" \
  $partition_arrival $partition_insertion $top_arrival [llength $top_sinks] $delays $target]

# ----------------------------------------------------------------------------
# Nets held by case analysis
# ----------------------------------------------------------------------------
# Repair skips a net that case analysis holds constant, which left test_mode
# unbuffered across all four partitions (5.85 ns at its edge diodes in top
# run 6). Its constant is lifted for one design repair, which buffers it like
# any other net, with a repeater at least every 1,400 um (the resizer's
# optimum for sg13g2_buf_8 is 1,471 um), and the next stage reads the
# constant back from the constraints.
foreach port $cts_case_nets {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin -max_wire_length $cts_case_wire_length
