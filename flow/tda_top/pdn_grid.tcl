# ============================================================================
# pdn_grid.tcl
# Top power grid over the partitions and history SRAMs
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, TopMetal1 straps, and TopMetal2 straps across the
# whole die that are also the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top_width -pitch $pdn_top_pitch \
  -offset $pdn_top_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_upper_width -spacing $pdn_upper_spacing \
  -pitch $pdn_upper_pitch -offset $pdn_upper_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their supply pins are TopMetal1 straps, joined by vias from the
# TopMetal2 straps that cross them
define_pdn_grid -name partition -macro -cells $design_blocks -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# History SRAMs: their supplies run upright on Metal4, so Metal5 straps cross
# them and reach up to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $design_macros -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_width -spacing $pdn_macro_spacing \
  -pitch $pdn_macro_pitch -offset $pdn_macro_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
