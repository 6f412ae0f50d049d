# ============================================================================
# final.tcl
# Filler, connections, views and figures of the routed block
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
# The routed database, or the scripted ECO's where the level has one
flow_read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$build_dir/7_route.odb"}]
flow_read_constraints

# Filler cells only: the kit's decap cells break Metal1 spacing
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog $build_dir/8_final.v
write_verilog -include_pwr_gnd -remove_cells [list {*}$kit_fill_cells] $build_dir/8_final_pg.v

# GDS
set lefs [list $kit_tech_lef $kit_cell_lef]
set layouts [list $kit_cell_gds]
foreach macro $design_macros {
  lappend lefs [kit_macro_file lef $macro]
  lappend layouts [kit_macro_file gds $macro]
}
if {[info exists design_blocks]} {
  foreach block $design_blocks {
    lappend lefs $design_block_views/$block.lef
  }
  lappend layouts {*}$final_block_gds
}
exec klayout -zz -rd tech=$kit_klayout_tech -rd layer_map=$kit_layer_map \
  -rd lefs=[join $lefs] -rd gds=[join $layouts] -rd design_def=$build_dir/8_final.def \
  -rd top=$design_name -rd out=$build_dir/8_final.gds -r flow/common/gds.py >@ stdout 2>@ stderr

# Figures on extracted parasitics
source flow/common/extract.tcl
flow_extract $build_dir/8_final.spef
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
}
flow_write_figures $report_dir/final.txt "Final figures" \
  [concat [flow_area_figures] [flow_timing_figures] [list drc_markers $markers]]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/final_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 5 -digits 3 > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# Clock insertion without derates, against the partition's tree budget
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach scene {slow fast} {
  report_clock_latency -scene $scene -digits 3 > $report_dir/final_clock_$scene.rpt
}
set handle [open $report_dir/final_clock_slow.rpt a]
foreach pin [get_pins -hierarchical {*u_sram/A_CLK *u_sram/B_CLK}] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    puts $handle [format "%-48s %.3f" [get_full_name $pin] $arrival]
  }
}
close $handle
