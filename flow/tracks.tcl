# Metal1 to Metal5 follow the cells' 0.48 um columns and 0.42 um rows rather
# than the alternating pitches of the technology LEF, so pins of cells sit on
# tracks in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0.0 -y_pitch 0.42 -y_offset 0.0
}
make_tracks TopMetal1 -x_pitch 3.28 -x_offset 1.64 -y_pitch 3.28 -y_offset 1.64
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0
