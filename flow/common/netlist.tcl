# ============================================================================
# netlist.tcl
# Netlist preparation, ABC buffers out and scan flops in
# ============================================================================

source flow/common/setup.tcl

flow_read_views
read_verilog $build_dir/1_synth.v
link_design $design_name
source $kit_set_rc
flow_read_constraints

# ABC buffers
remove_buffers

# Tie cells, one for each load
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

# Scan flops. The chains are stitched after global placement; scan_replace is
# run here because it crashes on IHP once the power grid is built.
set_dft_config -max_chains $scan_chains
scan_replace

write_db $build_dir/2_1_netlist.odb
