# ============================================================================
# tracks.tcl
# Routing tracks on the cells' grid
# ============================================================================

# The platform's own tracks miss the cells' pin grid, which slows routing.
# Metal1 to Metal5 take the site width across and a third of a row up.
source flow/common/kit.tcl
foreach layer $kit_signal_layers {
  make_tracks $layer -x_offset 0.0 -x_pitch $kit_track_pitch_x -y_offset 0.0 -y_pitch $kit_track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
