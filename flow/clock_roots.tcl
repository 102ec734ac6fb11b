# Root clock gates, test clock muxes and the output bits beside their pads

# Each domain's root gates split its tree where it enters the core, so that
# a stopped branch carries no clock at all. The video and SPI clock muxes,
# which root those trees, go beside their pads, and the gates beside them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 750 "No instance matches $pattern."
    }
    return $found
}

# Point of a row nearest to x y
proc nearest_row_point {x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set site [[$row getSite] getWidth]
            set px [expr {[$box xMin] + (($px - [$box xMin]) / $site) * $site}]
            set best [list $distance $px [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}

# Puts the cells side by side on the row nearest to the pin
proc place_beside {pin insts} {
    set box [$pin getBBox]
    lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        utl::info FLW 751 [format "%-48s at %.2f %.2f" [$inst getName] [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# Core
set pad [find_inst {(^|[./])u_pad_clk_core[./]u_cell$}]
set core_gates [find_inst {u_clock_control[./]u_gate_core_[a-z]+[./]u_cell$}]
place_beside [$pad findITerm p2c] $core_gates
foreach inst $core_gates {
    $inst setPlacementStatus FIRM
}

# Video
set pad [find_inst {(^|[./])u_pad_clk_vid_in[./]u_cell$}]
set mux [find_inst {u_clock_control[./]u_mux_video[./]u_cell$}]
place_beside [$pad findITerm p2c] [concat $mux [find_inst {u_clock_control[./]u_gate_video_[a-z]+[./]u_cell$}]]

# SPI
set pad [find_inst {(^|[./])u_pad_clk_spi[./]u_cell$}]
place_beside [$pad findITerm p2c] [find_inst {u_clock_control[./]u_mux_spi[./]u_cell$}]

# Output bits beside their pads
# The DDR launch stage clusters round the forwarded clock's pad, and the
# placer may leave a bit anywhere in that cluster, up to 900 um from its pad
# for vout_ctl, the last of the run. The longer pad wires then set the worst
# output setup, so each bit's cells go on the row at its own pad's height,
# at the stage's mean x, inside the stage's region.
set bit_cells [dict create]
set data_x 0
set data_count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_ddr_out\.g_bit\\\[([0-9]+)\\\]\.} [$inst getName] -> bit]} {
        dict lappend bit_cells $bit $inst
        set box [$inst getBBox]
        incr data_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr data_count
    }
}
if {[dict size $bit_cells] != 11} {
    utl::error FLW 752 "[dict size $bit_cells] of the 11 bits of the DDR launch stage found."
}
set region_box [lindex [[$block findRegion east_output] getBoundaries] 0]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
dict for {bit cells} $bit_cells {
    set pad_name [expr {$bit == 10 ? "vout_ctl" : "vout_data_$bit"}]
    set box [[lindex [find_inst "(^|\[./\])u_pad_${pad_name}\[./\]u_cell\$"] 0] getBBox]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {min($data_x / $data_count, [[$block getCoreArea] xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$region_box yMin] + 2 * $row_height), [$region_box yMax] - 2 * $row_height)}]
    lassign [nearest_row_point $x $y] x y
    utl::info FLW 753 [format "%d cells of %s at %.2f %.2f" [llength $cells] $pad_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
