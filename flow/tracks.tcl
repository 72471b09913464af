# ============================================================================
# tracks.tcl          routing tracks on the standard-cell grid
# ============================================================================

# The cells sit on a 0.48 um site and 3.78 um rows (nine 0.42 um tracks), so
# every signal layer gets the same grid to keep pins on track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
