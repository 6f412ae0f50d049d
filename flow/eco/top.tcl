# ============================================================================
# top.tcl
# Top reassembled from the ECO partition's layout and views
# ============================================================================

set ::clock_tree_built 1
source flow/common/kit.tcl
source flow/tda_top/config.tcl
set eco_dir   $::env(ECO_DIR)
set chan_dir  $::env(CHAN_ECO_DIR)
set chan_lef  $::env(CHAN_ECO_LEF)
set start     $::env(TOP_ECO_START)
set top_dir   [file dirname $start]
set report_dir $eco_dir/reports
file mkdir $report_dir
set_thread_count $::env(ECO_THREADS)

proc fail_now {message} {
  puts "TOP ECO FAIL: $message"
  exit 1
}

foreach path [list $start $chan_lef $chan_dir/8_final.gds $top_dir/8_final_slow.spef $top_dir/8_final_fast.spef] {
  if {![file readable $path]} {
    fail_now "missing file $path"
  }
}

# ----------------------------------------------------------------------------
# Top database and partition views
# ----------------------------------------------------------------------------
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $kit_cell_lib($corner)
  foreach macro [concat $design_macros $design_block_macros] {
    read_liberty -corner $corner [kit_macro_file lib $macro $corner]
  }
  foreach block $design_blocks {
    read_liberty -corner $corner $chan_dir/views/${block}_$corner.lib
  }
}
read_db $start
source $kit_set_rc
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# ----------------------------------------------------------------------------
# Abstract against the master that the top was built with
# ----------------------------------------------------------------------------
# The ECO must keep the partition's outline and pins, so the new abstract
# must give every pin of the top's copy of the master the same shapes.
set handle [open $chan_lef]
set lef [read $handle]
close $handle
foreach block_name $design_blocks {
  set master [[ord::get_db] findMaster $block_name]
  if {$master eq "NULL"} {
    fail_now "the top's database holds no master $block_name"
  }
  set first [string first "MACRO $block_name\n" $lef]
  set last [string first "\nEND $block_name" $lef $first]
  if {$first < 0 || $last < 0} {
    fail_now "$chan_lef holds no macro $block_name"
  }
  set macro [string range $lef $first $last]
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $macro -> width height
  set size [format "%.3f %.3f" [expr {[$master getWidth] * $to_um}] [expr {[$master getHeight] * $to_um}]]
  if {[format "%.3f %.3f" $width $height] ne $size} {
    fail_now "outline $width by $height against $size"
  }

  # Pin shapes of the abstract, by pin
  set lef_pins [dict create]
  set pin ""
  foreach line [split $macro "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set lef_pins $pin {}
      set layer ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend lef_pins $pin [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
    }
  }

  set checked 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] \
          [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
      }
    }
    if {![dict exists $lef_pins $name]} {
      fail_now "pin $name of the top's master is missing from $chan_lef"
    }
    if {[lsort $shapes] ne [lsort [dict get $lef_pins $name]]} {
      fail_now "pin $name differs from the top's master: [dict get $lef_pins $name] against [lsort $shapes]"
    }
    dict unset lef_pins $name
    incr checked
  }
  if {[dict size $lef_pins]} {
    fail_now "pin [lindex [dict keys $lef_pins] 0] of $chan_lef is not in the top's master"
  }
  puts "Partition $block_name: outline $size um and $checked pins equal to the top's master"
}

# ----------------------------------------------------------------------------
# GDS with the ECO partition's layout
# ----------------------------------------------------------------------------
write_def $eco_dir/8_final.def
set lefs [list $kit_tech_lef $kit_cell_lef $chan_lef]
set layouts [list $kit_cell_gds $chan_dir/8_final.gds]
foreach macro $design_macros {
  lappend lefs [kit_macro_file lef $macro]
  lappend layouts [kit_macro_file gds $macro]
}
exec klayout -zz -rd tech=$kit_klayout_tech -rd layer_map=$kit_layer_map \
  -rd lefs=[join $lefs] -rd gds=[join $layouts] -rd design_def=$eco_dir/8_final.def \
  -rd top=$design_name -rd out=$eco_dir/8_final.gds -r flow/common/gds.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Timing of the top on the ECO partition's views
# ----------------------------------------------------------------------------
read_sdc $design_sdc
foreach corner {slow fast} {
  read_spef -corner $corner $top_dir/8_final_$corner.spef
}
set setup [sta::worst_slack -scene slow -max]
set hold [sta::worst_slack -scene fast -min]
set partition_pins [get_pins -of_objects [get_cells $design_partitions]]
set hop_setup [get_property [lindex [find_timing_paths -path_delay max -through $partition_pins] 0] slack]
set hop_hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -through $partition_pins] 0] slack]
set handle [open $report_dir/timing.txt w]
foreach {name value} [list setup_wns_slow_ns $setup hold_wns_fast_ns $hold \
                        partition_setup_slow_ns $hop_setup partition_hold_fast_ns $hop_hold] {
  puts $handle [format "%-28s %.3f" $name $value]
  puts [format "%-28s %.3f" $name $value]
}
close $handle
report_checks -path_delay max -through $partition_pins -group_path_count 5 -digits 3 \
  > $report_dir/partition_setup.rpt
report_checks -path_delay min -scene fast -through $partition_pins -group_path_count 5 -digits 3 \
  > $report_dir/partition_hold.rpt
puts "TOP ECO PASS: $eco_dir/8_final.gds streamed with $chan_dir/8_final.gds"
