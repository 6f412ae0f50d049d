# ============================================================================
# tda_top_shift.sdc
# Top-level constraints, scan shift mode
# ============================================================================

set clk_period  40.0
set pclk_period 40.0

# ============================================================================
# Clock clk
# ============================================================================
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ============================================================================
# Clock pclk
# ============================================================================
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Electrical limits
set_max_fanout 8 [current_design]

# ============================================================================
# Mode
# ============================================================================
# Scan shift: every flop takes its scan input, the reset synchronizers are
# bypassed and the SRAM wrappers hold their memory enables low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Ports
# ============================================================================
set pixel_inputs   [get_ports {pix_valid[*] pix_first[*] pix_data[*]}]
set encoder_inputs [get_ports {enc_valid enc_angle[*]}]
set cell_outputs   [get_ports {cell_valid[*] cell_x[*] cell_y[*] cell_data[*]}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set test_controls  [get_ports {scan_en test_mode}]
set scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set apb_scan_in    [get_ports {scan_in[6]}]
set apb_scan_out   [get_ports {scan_out[6]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Pixel streams and encoder
set_input_delay  {*}$outside -max 4.5 $pixel_inputs
set_input_delay  {*}$outside -min 0.0 $pixel_inputs
set_input_delay  {*}$outside -max 3.4 $encoder_inputs
set_input_delay  {*}$outside -min 0.0 $encoder_inputs

# Finished cells
set_output_delay {*}$outside -max 3.8 $cell_outputs
set_output_delay {*}$outside -min 0.0 $cell_outputs

# APB
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test controls, held by case analysis here and timed where the flow frees scan_en
set_input_delay  {*}$outside -max 4.0 $test_controls
set_input_delay  {*}$outside -min 0.0 $test_controls

# Scan chains 0 to 5 shift on clk and chain 6 on pclk. Chains 0 to 3 end on
# the lockup latches of u_chan3, which open on the falling edge, so scan_out
# changes half a period after the clock and scan_in is budgeted from the same
# half period. Chains 4 to 6 end on a flop and change earlier.
set_input_delay  {*}$outside -max [expr {$clk_period / 2 + 2.5}] $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$clk_period / 2 - 2.0}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
set_input_delay  {*}$apb_outside -max [expr {$pclk_period / 2 + 2.5}] $apb_scan_in
set_input_delay  {*}$apb_outside -min 0.0 $apb_scan_in
set_output_delay {*}$apb_outside -max [expr {$pclk_period / 2 - 2.0}] $apb_scan_out
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_out

# ============================================================================
# Resets
# ============================================================================
# rst_n and presetn are timed from their own clock like any input. Each one
# asserts through the clear of its two-flop reset synchronizer and is released
# through the synchronizer's flops.
set_input_delay  {*}$outside -max 1.0 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay  {*}$apb_outside -max 2.0 [get_ports presetn]
set_input_delay  {*}$apb_outside -min 0.0 [get_ports presetn]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# Each copy is a two-phase toggle handshake. The request, the acknowledge and
# the source's resetting flag enter two-flop synchronizers. The held word
# changes only with a toggle of the request or with a source reset, which
# also sets the resetting flag. A staged word is committed only when the
# request level and the resetting flag have held for three destination edges
# after its capture, so a word captured while either change spreads is
# dropped. A bound of one clk period, taken without clock latency, keeps
# every such path shorter than the synchronizer it races. The capture has no
# hold relation to the launch.

# Configuration copy request, resetting flag and word, pclk to clk
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells {u_cfg_cdc.u_copy.request$* u_cfg_cdc.u_copy.source_resetting$* u_cfg_cdc.u_copy.held_data*}] \
  -to   [get_cells {u_cfg_cdc.u_copy.u_request_sync.stage1* u_cfg_cdc.u_copy.u_resetting_sync.stage1* \
                    u_cfg_cdc.u_copy.staged_data*}]
set_false_path -hold \
  -from [get_cells {u_cfg_cdc.u_copy.request$* u_cfg_cdc.u_copy.source_resetting$* u_cfg_cdc.u_copy.held_data*}] \
  -to   [get_cells {u_cfg_cdc.u_copy.u_request_sync.stage1* u_cfg_cdc.u_copy.u_resetting_sync.stage1* \
                    u_cfg_cdc.u_copy.staged_data*}]

# Configuration copy acknowledge and the request for a full copy after
# rst_n, clk to pclk
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells {u_cfg_cdc.u_copy.acknowledge$* u_cfg_cdc.copy_needed$*}] \
  -to   [get_cells {u_cfg_cdc.u_copy.u_acknowledge_sync.stage1* u_cfg_cdc.u_needed_sync.stage1*}]
set_false_path -hold \
  -from [get_cells {u_cfg_cdc.u_copy.acknowledge$* u_cfg_cdc.copy_needed$*}] \
  -to   [get_cells {u_cfg_cdc.u_copy.u_acknowledge_sync.stage1* u_cfg_cdc.u_needed_sync.stage1*}]

# Status copy request, resetting flag and word, clk to pclk
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells {u_stat_cdc.u_copy.request$* u_stat_cdc.u_copy.source_resetting$* u_stat_cdc.u_copy.held_data*}] \
  -to   [get_cells {u_stat_cdc.u_copy.u_request_sync.stage1* u_stat_cdc.u_copy.u_resetting_sync.stage1* \
                    u_stat_cdc.u_copy.staged_data*}]
set_false_path -hold \
  -from [get_cells {u_stat_cdc.u_copy.request$* u_stat_cdc.u_copy.source_resetting$* u_stat_cdc.u_copy.held_data*}] \
  -to   [get_cells {u_stat_cdc.u_copy.u_request_sync.stage1* u_stat_cdc.u_copy.u_resetting_sync.stage1* \
                    u_stat_cdc.u_copy.staged_data*}]

# Status copy acknowledge, pclk to clk
set_max_delay $clk_period -ignore_clock_latency \
  -from [get_cells {u_stat_cdc.u_copy.acknowledge$*}] \
  -to   [get_cells {u_stat_cdc.u_copy.u_acknowledge_sync.stage1*}]
set_false_path -hold \
  -from [get_cells {u_stat_cdc.u_copy.acknowledge$*}] \
  -to   [get_cells {u_stat_cdc.u_copy.u_acknowledge_sync.stage1*}]
