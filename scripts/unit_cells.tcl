# ============================================================================
# unit_cells.tcl
# Cell count of one top-level unit alone
# ============================================================================

# Usage: UNIT=tda_cordic [SOURCE=tree OUT_DIR=folder] yosys -c scripts/unit_cells.tcl
# SOURCE is a checkout whose design.json and rtl/ are read, by default this one.
yosys -import
source flow/common/kit.tcl
source flow/tda_top/config.tcl
set unit $::env(UNIT)
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "."}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/unit_cells"}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# RTL of the unit
# ----------------------------------------------------------------------------
package require json
set handle [open $source/$design_json]
set design [json::json2dict [read $handle]]
close $handle
set rtl_files {}
foreach file [dict get $design files] {
  lappend rtl_files $source/$file
}

read_liberty -overwrite -setattr liberty_cell -lib $kit_cell_lib(slow)
set blackboxes {}
foreach macro [concat $design_macros $design_block_macros $design_blocks] {
  lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --ignore-assertions --top $unit {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $unit

# ----------------------------------------------------------------------------
# Synthesis and mapping as in the flow's synthesis stage
# ----------------------------------------------------------------------------
synth -top $unit -flatten -run :fine
synth -top $unit -noabc -extra-map $synth_adder_map -run fine:check
opt -purge

set dont_use {}
foreach cell $kit_dont_use {
  lappend dont_use -dont_use $cell
}
techmap -map $kit_platform_dir/cells_latch.v
dfflibmap -liberty $kit_cell_lib(slow) {*}$dont_use
opt
setundef -zero

set constraints $out_dir/$unit.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $kit_buffer"
puts $handle "set_load $synth_abc_load_ff"
close $handle
abc -script $synth_abc_script -liberty $kit_cell_lib(slow) {*}$dont_use \
  -constr $constraints -D $synth_period_ps
opt_clean -purge

tee -o $out_dir/$unit.txt stat -liberty $kit_cell_lib(slow)
write_verilog -noattr $out_dir/$unit.v
