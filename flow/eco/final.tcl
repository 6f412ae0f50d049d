# ============================================================================
# final.tcl
# Netlist, GDS, extraction and figures of the partition ECO
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
set_thread_count $::env(ECO_THREADS)

flow_read_db $eco_dir/8_1_route.odb
flow_read_constraints

write_db $eco_dir/8_final.odb
write_def $eco_dir/8_final.def
write_verilog $eco_dir/8_final.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$kit_fill_cells] $eco_dir/8_final_pg.v

# GDS
set lefs [list $kit_tech_lef $kit_cell_lef]
set layouts [list $kit_cell_gds]
foreach macro $design_macros {
  lappend lefs [kit_macro_file lef $macro]
  lappend layouts [kit_macro_file gds $macro]
}
exec klayout -zz -rd tech=$kit_klayout_tech -rd layer_map=$kit_layer_map \
  -rd lefs=[join $lefs] -rd gds=[join $layouts] -rd design_def=$eco_dir/8_final.def \
  -rd top=$design_name -rd out=$eco_dir/8_final.gds -r flow/common/gds.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Figures on extracted parasitics
# ----------------------------------------------------------------------------
source flow/common/extract.tcl
flow_extract $eco_dir/8_final.spef
set markers 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set handle [open $report_dir/eco_route_drc.rpt]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
}
flow_write_figures $report_dir/final.txt "ECO final figures" \
  [concat [flow_area_figures] [flow_timing_figures] \
     [list setup_worst_slow_ns [sta::worst_slack -scene slow -max] \
           hold_worst_fast_ns [sta::worst_slack -scene fast -min] drc_markers $markers]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# Paths through the patch cells, worst first
set patch_pins {}
foreach cell [get_cells -quiet {spare_*_sg13g2_* eco_* *add_full_scale*}] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend patch_pins $pin
    }
  }
}
puts "Patch output pins: [llength $patch_pins]"
if {[llength $patch_pins]} {
  report_checks -path_delay max -through $patch_pins -group_path_count 5 -digits 3 \
    -fields {fanout cap slew} > $report_dir/final_patch_setup.rpt
  report_checks -path_delay min -scene fast -through $patch_pins -group_path_count 5 -digits 3 \
    > $report_dir/final_patch_hold.rpt
}
