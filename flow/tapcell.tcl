# Rows around the macros
# The kit needs no tap cells. Rows are cut back by the macro halo, which
# keeps cells out of each RAM's keep-out.

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
