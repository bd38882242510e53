# The technology LEF gives each layer one pitch for both directions, which
# misses the cell grid (0.48 um sites, 3.78 um rows). Tracks are laid on
# that grid on Metal1 to Metal5 instead.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
