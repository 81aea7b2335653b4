# Routing tracks on the cells' pin grid

# Lay the signal layers on 0.48 um columns and 0.42 um rows
# The platform's own tracks miss the cells' pins on some layers, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
