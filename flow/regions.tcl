# Placement regions by unit

source $::env(FLOW_SCRIPTS)/outline.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Puts every instance whose path matches one of the patterns into a region.
# The region binds its members only, so other cells may still use it.
proc add_region {name x0 y0 x1 y1 patterns} {
    upvar 1 block block dbu dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp "^[string map {. {[./]}} $pattern]\[./\]" [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        utl::error FLW 720 "Region $name: no instance matches $patterns."
    }
    utl::info FLW 721 [format "Region %-12s %6d instances in (%.1f %.1f) (%.1f %.1f)" $name $count $x0 $y0 $x1 $y1]
}

set strip_left $outline::core_x
set strip_right [expr {$outline::core_x + $outline::west_strip - $halo_x}]

# West strip
# Each stream's DDR capture, receiver, input FIFO and line writer sit beside
# that stream's pads, north to south as the pads.
add_region west_prev $strip_left $outline::spine_top $strip_right $outline::core_top {
    u_core.u_ddr_prev u_core.u_rx_prev u_core.u_fifo_prev u_core.u_datapath.u_prev_writer
}
add_region west_vector $strip_left $outline::spine_bottom $strip_right $outline::spine_top {
    u_core.u_ddr_vector u_core.u_rx_vector u_core.u_fifo_vector
}
add_region west_next $strip_left $outline::core_y $strip_right $outline::spine_bottom {
    u_core.u_ddr_next u_core.u_rx_next u_core.u_fifo_next u_core.u_datapath.u_next_writer
}

# East end of the spine
# The output FIFO, output timing and DDR launch sit beside the output pads.
set east_width 250.0
add_region east_output [expr {$outline::core_right - $east_width}] [expr {$outline::spine_bottom + $halo_y}] \
    $outline::core_right [expr {$outline::spine_top - $halo_y}] {
    u_core.u_ddr_out u_core.u_ddr_clock u_core.u_output_timing u_core.u_fifo_out
}
