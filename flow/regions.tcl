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

# Inner-row gaps
# Every word between a frame's channel and the spine passes the gaps of the
# inner RAM row, so the global placer may fill at most a fifth of each gap.
# The detailed placer takes any blockage as closed and moves those cells to
# the gap's edges, so the gaps end free of cells and are left to the wires
# (runs/global_route_overflow.rst, section Release 1.2).
foreach row_y [list $outline::next_inner_y $outline::prev_inner_y] {
    foreach column {0 1} {
        set gap_left [expr {[outline::ram_column_x $column] + $outline::line_ram_width}]
        set gap_right [outline::ram_column_x [expr {$column + 1}]]
        create_blockage -region [list $gap_left $row_y $gap_right [expr {$row_y + $outline::line_ram_height}]] -max_density 20
    }
}

# Logic between units
# Synthesis moves some logic of a unit, such as an input FIFO's read
# multiplexer, out to the level above, where no pattern finds it. Left free,
# the placer put it at the mouths of the channels, where the buses from the
# west strip enter. Such a cell joins a west region when at least half the
# cells that it connects to are members and no other region has any. Nets of
# more than 16 pins, clocks and supplies are not counted. Three passes take
# chains of such cells. The east region is left as it is, because its
# placement sets the video launch registers' clock arrivals.
set growing {west_prev west_vector west_next}
set grown [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    set joins {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set members [dict create]
        set neighbours 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                incr neighbours
                set group [$other_inst getGroup]
                if {$group ne "NULL"} {
                    dict incr members [$group getName]
                }
            }
        }
        if {[dict size $members] == 1} {
            set name [lindex [dict keys $members] 0]
            if {$name in $growing && 2 * [dict get $members $name] >= $neighbours} {
                lappend joins [list $inst $name]
            }
        }
    }
    if {![llength $joins]} {
        break
    }
    foreach join $joins {
        lassign $join inst name
        [$block findGroup $name] addInst $inst
        dict incr grown $name
    }
}
dict for {name count} $grown {
    utl::info FLW 722 [format "Region %-12s %6d cells joined by connectivity" $name $count]
}

# RAM row ends
# Wires from the west strip to a channel or to the spine turn around the
# west ends of the RAM rows, where the core grid's via stacks also stand, so
# the strip's cells keep off those corners.
set corner_width 40.0
set corner_reach 25.0
foreach edge_y [list [expr {$outline::next_outer_y + $outline::line_ram_height}] $outline::next_inner_y \
    $outline::spine_bottom $outline::spine_top [expr {$outline::prev_inner_y + $outline::line_ram_height}] \
    $outline::prev_outer_y] {
    create_blockage -region [list [expr {$strip_right - $corner_width}] [expr {$edge_y - $corner_reach}] \
        [outline::ram_column_x 0] [expr {$edge_y + $corner_reach}]]
}
