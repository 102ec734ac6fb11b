# Decap cells in the free row space

# They go in ahead of detailed routing, so that the router keeps clear of
# their Metal1, and they carry most of the Activ, GatPoly and Metal1 that
# the kit's density rules ask for in the core. Gaps narrower than a decap
# take the plain fill cells.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
