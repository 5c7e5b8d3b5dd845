# The kit's own tracks miss the cell pins' grid, so tracks follow the layer pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# TopMetal1 is 1.64 um wide at 1.64 um spacing, so its tracks stand 3.28 um apart, not at the kit's 2.28 um:
# at 2.28 um two neighbouring wires or via pads short (r14, 430 of 678 router violations on TopMetal1).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
