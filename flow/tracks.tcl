# ============================================================================
# tracks.tcl  Routing tracks on the cells' grid
# ============================================================================

# Tracks follow the site width in x and a ninth of the row in y on every
# routing layer, so that they cross the cells' pins. The kit's own pitches
# miss that grid and slow detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# supply only
make_tracks TopMetal1
make_tracks TopMetal2
