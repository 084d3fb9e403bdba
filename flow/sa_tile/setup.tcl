# Routing tracks on the standard cells' own grid

# The kit's tracks miss the cell grid. Metal1 to Metal5 get the site width
# (0.48 um) in x and a ninth of the row (0.42 um) in y, so that pins and vias
# of every cell land on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
