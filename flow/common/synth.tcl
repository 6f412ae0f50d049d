# ============================================================================
# synth.tcl
# Yosys synthesis to the kit's cells
# ============================================================================

yosys -import
source flow/common/kit.tcl
set level $::env(LEVEL)
source flow/$level/config.tcl
set build_dir  build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# RTL file list
# ----------------------------------------------------------------------------
# The design file names the RTL once it exists. Until then the package and
# every file in rtl/ are read, and elaboration keeps what the top needs.
if {[file exists $design_json]} {
  package require json
  set handle [open $design_json]
  set design [json::json2dict [read $handle]]
  close $handle
  set rtl_files [dict get $design files]
} else {
  set others [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/tda_pkg.sv]
  set rtl_files [list rtl/tda_pkg.sv {*}$others]
}
puts "RTL files: $rtl_files"

# ----------------------------------------------------------------------------
# Cells and macros as black boxes
# ----------------------------------------------------------------------------
set slow_libs [list $kit_cell_lib(slow)]
foreach macro $design_macros {
  lappend slow_libs [kit_macro_file lib $macro slow]
}
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set blackboxes {}
foreach macro $design_macros {
  lappend blackboxes --blackboxed-module $macro
}

# Hardened partitions keep their RTL ports and nothing else. Their RTL is
# still parsed, so the macros inside them are read as empty cells too.
if {[info exists design_blocks]} {
  foreach block $design_blocks {
    lappend blackboxes --blackboxed-module $block
  }
  foreach macro $design_block_macros {
    read_liberty -overwrite -setattr liberty_cell -lib [kit_macro_file lib $macro slow]
  }
}
read_slang -D SYNTHESIS --ignore-assertions --top $design_name {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $design_name -flatten -run :fine
# An empty adder map keeps Yosys's own carry chains, which map smaller
set adder_maps {}
if {$synth_adder_map ne ""} {
  set adder_maps [list -extra-map $synth_adder_map]
}
synth -top $design_name -noabc {*}$adder_maps -run fine:check
chformal -remove
delete t:\$print
opt -purge

# Flip-flops are named after the register they hold, so that equivalence
# checks and scan reports can match them to the RTL.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
set dont_use {}
foreach cell $kit_dont_use {
  lappend dont_use -dont_use $cell
}

techmap -map $kit_platform_dir/cells_latch.v
dfflibmap -liberty $kit_cell_lib(slow) {*}$dont_use
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $kit_buffer"
puts $handle "set_load $synth_abc_load_ff"
close $handle

# An empty script name selects ABC's own mapping for the delay target
set abc_scripts {}
if {$synth_abc_script ne ""} {
  set abc_scripts [list -script $synth_abc_script]
}

# Named register cones are mapped first, each with a delay target and a
# script of its own.
# ABC recovers area on every path that meets the common target by its own
# estimate, which has no wires, so a wide add that fits it comes out as a
# ripple carry and misses once placed. The cones are the combinational input
# cones of the named registers, up to the registers before them.
if {[info exists synth_fast_cones]} {
  foreach {pattern period_ps script} $synth_fast_cones {
    select -set fast_registers c:$pattern
    select -set fast_cone @fast_registers %ci1:+\[D\] %cie* @fast_registers %d
    puts "Fast cone $pattern, delay target $period_ps ps"
    select -assert-min 1 @fast_registers
    select -assert-min 1 t:\$_* @fast_cone %i
    select -count @fast_registers
    select -count t:\$_* @fast_cone %i
    abc -script $script -liberty $kit_cell_lib(slow) {*}$dont_use \
      -constr $constraints -D $period_ps @fast_cone
  }
}

abc {*}$abc_scripts -liberty $kit_cell_lib(slow) {*}$dont_use \
  -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf sg13g2_buf_1 A X

# The partitions' instances carry their masters' internal parameters, which a
# netlist reader takes for a parameterized cell, so they are dropped.
if {[info exists design_blocks]} {
  foreach block $design_blocks {
    tee -q -o $build_dir/$block.il dump t:$block
    set handle [open $build_dir/$block.il]
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
      lappend names $name
    }
    close $handle
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$block
    }
  }
}

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
