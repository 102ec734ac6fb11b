# Power grid of mci_chip

source $::env(FLOW_SCRIPTS)/outline.tcl

# Supply nets
# A RAM's periphery (VDD!) and array (VDDARRAY!) both take the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# A TopMetal1 and TopMetal2 ring fed by the ten core supply pads, TopMetal
# straps across the core and over the RAMs, and Metal1 rails under the cells.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $outline::core_ring_width \
    -spacings $outline::core_ring_spacing -core_offsets $outline::core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The TopMetal1 straps' via stacks down to Metal1 take most tracks of a gcell,
# so none may stand in the 20 um lane between the west strip and the first
# RAM column, which every wire into the channels and the spine crosses. The
# strap nearest that lane goes 0.8 um inside the RAM's west edge.
set strap_pitch 75.6
set strap_offset [expr {fmod([outline::ram_column_x 0] + 2.8 - $outline::core_x, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# RAM grids
# The core grid does not reach a RAM, whose supply pins run upright on
# Metal4 (VDD! only in the bottom 39 um of an unmirrored RAM). Metal5 straps
# every 20 um cross them all and tie up to the TopMetal1 straps.
define_pdn_grid -name ram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}
