# ============================================================================
# tda_chan_shift.sdc
# Channel partition constraints, scan shift mode
# ============================================================================

set period 40.0

# ============================================================================
# Clock clk
# ============================================================================
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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
# Scan shift: every flop takes its scan input, and the SRAM wrappers hold
# their memory enables low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Ports
# ============================================================================
set lane_inputs   [get_ports {pix_in[*] bc_in[*] cell_in[*] stat_in[*]}]
set lane_outputs  [get_ports {pix_out[*] bc_out[*] cell_out[*] stat_out[*]}]
set control_ports [get_ports {rst_n scan_en test_mode}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lanes, reset and test controls, from the mean clock arrival
set_input_delay  {*}$outside -max 5.0 $lane_inputs
set_input_delay  {*}$outside -min 0.1 $lane_inputs
set_input_delay  {*}$outside -max 5.0 $control_ports
set_input_delay  {*}$outside -min 0.1 $control_ports
set_output_delay {*}$outside -max [expr {$period - 3.0}] $lane_outputs
set_output_delay {*}$outside -min -0.6 $lane_outputs

# Scan ports. Each chain ends on a lockup latch that opens on the falling
# edge, so scan_out changes half a period after the clock and scan_in is
# budgeted from the same half period.
set_input_delay  {*}$outside -max [expr {$period / 2 + 2.5}] $scan_inputs
set_input_delay  {*}$outside -min 0.1 $scan_inputs
set_output_delay {*}$outside -max [expr {$period / 2 - 2.0}] $scan_outputs
set_output_delay {*}$outside -min -0.6 $scan_outputs
