# Die, core and RAM places of mci_chip, in microns

namespace eval outline {
    # Standard-cell area measured on the layout at RTL freeze (scan, tree and
    # repair included), and the utilization the core is sized for
    variable cell_area 847340.0
    variable utilization 0.53

    # RAM sizes from the PDK's views
    proc lef_size {macro} {
        set file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
            error "outline.tcl: no SIZE in $file"
        }
        return [list $width $height]
    }
    variable line_ram_width [lindex [lef_size RM_IHPSG13_1P_1024x64_c2_bm_bist] 0]
    variable line_ram_height [lindex [lef_size RM_IHPSG13_1P_1024x64_c2_bm_bist] 1]
    variable vector_ram_width [lindex [lef_size RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
    variable vector_ram_height [lindex [lef_size RM_IHPSG13_1P_256x32_c2_bm_bist] 1]
    variable ram_area [expr {12 * $line_ram_width * $line_ram_height + 2 * $vector_ram_width * $vector_ram_height}]

    # Placement grid
    variable site_width 0.48
    variable row_height 3.78
    proc snap {value step} { expr {round($value / $step) * $step} }

    # Core
    # The short side is three RAMs, the west strip and two 88 um gaps, and
    # the area sets the long side. The long side runs along x, so that the
    # gaps between RAM columns, which every word between a frame's channel
    # and the spine must pass, come out at about 176 um.
    variable west_strip 170.0
    variable channel 220.0
    variable short_side [expr {$west_strip + 3 * $line_ram_width + 2 * 88.0}]
    variable core_height [snap $short_side $row_height]
    variable core_width [snap [expr {($ram_area + $cell_area) / $utilization / $core_height}] $site_width]
    variable ram_gap [expr {floor(($core_width - $west_strip - 3 * $line_ram_width) / 2 / $site_width) * $site_width}]

    # Pad ring
    # Each edge has 140 um of seal ring and bond pads, then 180 um of pad cells.
    # The core ring needs core_ring_space between the core and the pad cells.
    variable seal_ring 140.0
    variable bond_pad 70.0
    variable pad_height 180.0
    variable pad_width 80.0
    variable pad_sites 35
    variable core_ring_width 12.0
    variable core_ring_spacing 3.0
    variable core_ring_offset 4.0
    variable core_ring_space 40.0
    variable pad_depth [expr {$seal_ring + $pad_height}]
    variable die_side [expr {max(max($core_width, $core_height) + 2 * ($pad_depth + $core_ring_space),
                            $pad_sites * $pad_width + 2 * $pad_depth)}]
    set die_side [expr {ceil($die_side / 10.0) * 10.0}]

    variable core_x [snap [expr {($die_side - $core_width) / 2}] $site_width]
    variable core_y [snap [expr {($die_side - $core_height) / 2}] $row_height]
    variable core_right [expr {$core_x + $core_width}]
    variable core_top [expr {$core_y + $core_height}]

    # RAM rows
    # Each frame has an outer row on a core edge and an inner row, with their
    # pins facing each other across the frame's channel. RAM n sits in column
    # n/2, even RAMs in the outer row. The spine lies between the inner rows.
    proc ram_column_x {column} {
        variable core_x
        variable west_strip
        variable line_ram_width
        variable ram_gap
        expr {$core_x + $west_strip + $column * ($line_ram_width + $ram_gap)}
    }
    variable prev_outer_y [expr {$core_top - $line_ram_height}]
    variable prev_inner_y [expr {$prev_outer_y - $channel - $line_ram_height}]
    variable next_outer_y $core_y
    variable next_inner_y [expr {$core_y + $line_ram_height + $channel}]
    variable spine_bottom [expr {$next_inner_y + $line_ram_height}]
    variable spine_top $prev_inner_y

    # Vector RAMs
    # Both sit at the west end of the spine, pins facing across a short channel
    # on the spine's centre line.
    variable vector_channel 60.0
    variable vector_x [expr {$core_x + $west_strip + 40.0}]
    variable vector_upper_y [expr {($spine_bottom + $spine_top + $vector_channel) / 2}]
    variable vector_lower_y [expr {($spine_bottom + $spine_top - $vector_channel) / 2 - $vector_ram_height}]
}

# Floorplan scripts source this file and read $outline::name. Run by tclsh,
# as config.mk does, it prints the die or core box, or a summary.
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    namespace upvar outline die_side die_side core_x core_x core_y core_y core_right core_right core_top core_top \
        core_width core_width core_height core_height spine_bottom spine_bottom spine_top spine_top ram_area ram_area cell_area cell_area
    switch [lindex $argv 0] {
        die { puts [format "0 0 %.2f %.2f" $die_side $die_side] }
        core { puts [format "%.2f %.2f %.2f %.2f" $core_x $core_y $core_right $core_top] }
        default {
            puts [format "die %.2f x %.2f, core %.2f x %.2f at (%.2f, %.2f)" $die_side $die_side $core_width $core_height $core_x $core_y]
            puts [format "spine %.2f to %.2f (%.2f high)" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]
            puts [format "gaps between RAM columns %.2f um" $outline::ram_gap]
            puts [format "utilization %.1f%% of the core" [expr {100 * ($ram_area + $cell_area) / ($core_width * $core_height)}]]
            puts [format "aspect ratio %.3f" [expr {max($core_width, $core_height) / min($core_width, $core_height)}]]
        }
    }
}
