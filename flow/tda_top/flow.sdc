# ============================================================================
# flow.sdc
# Flow-only exceptions for the free scan enable
# ============================================================================

# scan_en is budgeted from clk, and the flow frees it so that shift paths are
# repaired too. Its paths into the pclk domain then meet pclk edges at
# arbitrary offsets, although scan_en changes only while the clocks are
# stopped and is constant in each sign-off mode. The flow leaves those paths
# out, so that repair is not spent on them.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
