# ============================================================================
# compare.tcl
# Changed registers of the patched RTL, by module
# ============================================================================

yosys -import
source flow/common/kit.tcl
source flow/tda_chan/config.tcl
set tree    $::env(ECO_TREE)
set eco_dir $::env(ECO_DIR)
set out_dir $eco_dir/compare
file mkdir $out_dir

package require json
proc design_files {root} {
  global design_json
  set handle [open $root/$design_json]
  set files [dict get [json::json2dict [read $handle]] files]
  close $handle
  return [lmap path $files {file join $root $path}]
}

proc content {path} {
  set handle [open $path rb]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Changed modules
# ----------------------------------------------------------------------------
# Every RTL file holds one module of its own name
set frozen_files  [design_files .]
set patched_files [design_files $tree]
set changed {}
foreach path $patched_files {
  set frozen [string range $path [string length $tree/] end]
  if {![file exists $frozen] || [content $frozen] ne [content $path]} {
    lappend changed [file rootname [file tail $path]]
  }
}
if {![llength $changed]} {
  error "compare: the patched tree changes no RTL file"
}

# ----------------------------------------------------------------------------
# Register-by-register equivalence of each changed module
# ----------------------------------------------------------------------------
# Register outputs, macro pins and ports keep their names, and every other
# wire is hidden, so that each point is proved one clock step from the others.
# Modules are elaborated with their default parameters.
set blackboxes [lmap macro $design_macros {string cat --blackboxed-module " " $macro}]
set report [open $out_dir/changed.txt w]
set unproven 0
foreach module $changed {
  foreach macro $design_macros {
    read_liberty -lib [kit_macro_file lib $macro slow]
  }
  foreach {side files} [list gold $frozen_files gate $patched_files] {
    read_slang -D SYNTHESIS --ignore-assertions --top $module {*}[join $blackboxes] {*}$files
    yosys rename $module $side
    opt_clean -purge
    select -set points $side/t:\$*dff %x:+\[Q\] $side/t:RM_* %x $side/x:* %u %u
    select -write $out_dir/${module}_$side.txt $side/t:\$*dff %x:+\[Q\] $side/t:\$*dff %d
    yosys rename -hide $side/w:* @points %d
    opt_clean
  }
  async2sync
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple -seq 1
  tee -q -o $out_dir/${module}_status.txt equiv_status

  # Registers that the patched module adds or drops
  set gold [lmap line [split [string trim [content $out_dir/${module}_gold.txt]] "\n"] {file tail $line}]
  set gate [lmap line [split [string trim [content $out_dir/${module}_gate.txt]] "\n"] {file tail $line}]
  puts $report "Module $module"
  foreach name [lsort $gate] {
    if {$name ni $gold} {
      puts $report [format "  %-10s %s" added $name]
      incr unproven
    }
  }
  foreach name [lsort $gold] {
    if {$name ni $gate} {
      puts $report [format "  %-10s %s" removed $name]
      incr unproven
    }
  }
  foreach {match name bit} [regexp -all -inline -line {Unproven \$equiv \S+ \\(\S+)_gold( \[\d+\])?} \
      [content $out_dir/${module}_status.txt]] {
    puts $report [format "  %-10s %s%s" changed $name [string trim $bit]]
  }
  incr unproven [regexp -all {Unproven \$equiv} [content $out_dir/${module}_status.txt]]
  design -reset
}
close $report
puts [content $out_dir/changed.txt]
if {!$unproven} {
  error "compare: the changed modules prove equal to the frozen ones"
}

# ----------------------------------------------------------------------------
# New netlist for the patch
# ----------------------------------------------------------------------------
read_liberty -lib $kit_cell_lib(slow)
foreach macro $design_macros {
  read_liberty -lib [kit_macro_file lib $macro slow]
}
read_verilog $eco_dir/1_synth.v
hierarchy -top $design_name
write_json $eco_dir/1_synth.json
