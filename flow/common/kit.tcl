# ============================================================================
# kit.tcl
# IHP SG13G2 kit and platform paths
# ============================================================================

set kit_platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Layouts
set kit_tech_lef     $kit_platform_dir/lef/sg13g2_tech.lef
set kit_cell_lef     $kit_platform_dir/lef/sg13g2_stdcell.lef
set kit_cell_gds     $kit_platform_dir/gds/sg13g2_stdcell.gds
set kit_layer_map    $kit_platform_dir/sg13g2.map
set kit_klayout_tech $kit_platform_dir/sg13g2.lyt

# Timing views by corner
set kit_corners      {slow fast typ}
set kit_cell_lib(slow)     $kit_platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_cell_lib(fast)     $kit_platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set kit_cell_lib(typ)      $kit_platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_macro_suffix(slow) slow_1p08V_125C
set kit_macro_suffix(fast) fast_1p32V_m55C
set kit_macro_suffix(typ)  typ_1p20V_25C

# RC and tracks
set kit_set_rc       $kit_platform_dir/setRC.tcl
set kit_rcx_rules    $kit_platform_dir/rcx_patterns.rules
set kit_rc_scale(slow) 1.12
set kit_rc_scale(fast) 0.88
set kit_track_pitch_x 0.48
set kit_track_pitch_y 0.42
set kit_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set kit_route_layers  Metal2-Metal5

# Global routing capacity taken off each layer, to keep Metal2 uncrowded
set kit_layer_adjust {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

# Cells
set kit_site         CoreSite
set kit_dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set kit_tie_high     {sg13g2_tiehi L_HI}
set kit_tie_low      {sg13g2_tielo L_LO}
set kit_buffer       sg13g2_buf_4
set kit_buffer_pattern sg13g2_buf_*
set kit_fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_lockup_latch sg13g2_dllrq_1

proc kit_macro_file {kind macro {corner ""}} {
  global kit_sram_dir kit_macro_suffix
  switch $kind {
    lef { return $kit_sram_dir/lef/$macro.lef }
    gds { return $kit_sram_dir/gds/$macro.gds }
    lib { return $kit_sram_dir/lib/${macro}_$kit_macro_suffix($corner).lib }
  }
}
