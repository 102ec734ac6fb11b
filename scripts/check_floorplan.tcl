# Floorplan check of the placed mci_chip

source $::env(FLOW_SCRIPTS)/outline.tcl

# Design
# The placed database, or a DEF given as CHECK_DEF. Every miss is printed,
# and any miss ends the check with exit code 1.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses {}
proc miss {text} {
    upvar #0 misses misses
    lappend misses $text
    puts "MISS $text"
}
proc box_um {box} {
    upvar #0 dbu dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# The core is the outline's; the die must be too.
set core_x0 $outline::core_x
set core_y0 $outline::core_y
set core_x1 $outline::core_right
set core_y1 $outline::core_top
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
if {abs($die_x1 - $die_x0 - $outline::die_side) > 0.01 || abs($die_y1 - $die_y0 - $outline::die_side) > 0.01} {
    miss [format "die is %.2f x %.2f um, not the outline's %.2f um square" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $outline::die_side]
}

# Instances by kind
set macros {}
set pads {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {[string match PAD* $type]} {
        if {[string match sg13g2_IOPad* [$master getName]]} {
            lappend pads $inst
        }
    } elseif {[string match CORE* $type]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}

# Die and utilization
set aspect [expr {max($die_x1 - $die_x0, $die_y1 - $die_y0) / min($die_x1 - $die_x0, $die_y1 - $die_y0)}]
if {$aspect > 1.3} {
    miss [format "die aspect ratio %.3f is over 1.3" $aspect]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (cells %.0f um2, RAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
set target [expr {100.0 * $outline::utilization}]
if {abs($utilization - $target) > 3.0} {
    miss [format "utilization %.1f%% is more than 3 points from %.0f%%; set cell_area in flow/outline.tcl" $utilization $target]
}

# RAMs
# Pins face the channel: each line RAM n faces RAM n+1 of its frame (n even)
# across the channel, and the vector RAMs face each other. An outer RAM
# lies on the core edge. RAMs in a row keep at least 40 um apart.
proc pin_edge {inst} {
    set edge ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set bbox [box_um [$iterm getBBox]]
        set y [expr {([lindex $bbox 1] + [lindex $bbox 3]) / 2}]
        set inst_box [box_um [$inst getBBox]]
        set edge [expr {abs($y - [lindex $inst_box 1]) < abs($y - [lindex $inst_box 3]) ? "bottom" : "top"}]
        break
    }
    return $edge
}
proc ram {role} {
    upvar #0 macros macros
    foreach inst $macros {
        if {[regexp "(^|\[./\])u_${role}\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
proc check_pair {upper lower channel} {
    set upper_box [box_um [$upper getBBox]]
    set lower_box [box_um [$lower getBBox]]
    if {[pin_edge $upper] ne "bottom" || [pin_edge $lower] ne "top"} {
        miss "[$upper getName] ([$upper getOrient]) and [$lower getName] ([$lower getOrient]) do not face each other"
    }
    set gap [expr {[lindex $upper_box 1] - [lindex $lower_box 3]}]
    if {abs($gap - $channel) > 1.0} {
        miss [format "channel between [$upper getName] and [$lower getName] is %.1f um, not %.1f" $gap $channel]
    }
}

if {[llength $macros] != 14} {
    miss "[llength $macros] macros, not 14"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        miss "[$inst getName] is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        miss "[$inst getName] is off the manufacturing grid"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01 || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01} {
        miss "[$inst getName] leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$dx < 40.0 && $dy < 40.0} {
            miss [format "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are %.1f um apart" [expr {max($dx, $dy)}]]
        }
    }
}
foreach frame {prev next} {
    for {set n 0} {$n < 6} {incr n 2} {
        set outer [ram ${frame}_ram_$n]
        set inner [ram ${frame}_ram_[expr {$n + 1}]]
        if {$outer eq "" || $inner eq ""} {
            miss "no RAM ${frame}_ram_$n or ${frame}_ram_[expr {$n + 1}]"
            continue
        }
        lassign [box_um [$outer getBBox]] x0 y0 x1 y1
        if {$frame eq "prev"} {
            check_pair $outer $inner $outline::channel
            set flush [expr {abs($y1 - $core_y1) < 0.01}]
        } else {
            check_pair $inner $outer $outline::channel
            set flush [expr {abs($y0 - $core_y0) < 0.01}]
        }
        if {!$flush} {
            miss "[$outer getName] is not on the core edge"
        }
    }
}
set upper [ram vec_ram_0]
set lower [ram vec_ram_1]
if {$upper eq "" || $lower eq ""} {
    miss "no vector RAMs vec_ram_0 and vec_ram_1"
} else {
    check_pair $upper $lower $outline::vector_channel
}

# Keep-outs
# Each RAM and its halo lie under a hard placement blockage, and no row
# reaches into them. Cells are held to it from global placement on, and by
# the rows once legalized.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blockages [box_um [$blockage getBBox]]
    }
}
set rows [lmap row [$block getRows] { box_um [$row getBBox] }]
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set kx0 [expr {$x0 - $halo_x}]
    set ky0 [expr {$y0 - $halo_y}]
    set kx1 [expr {$x1 + $halo_x}]
    set ky1 [expr {$y1 + $halo_y}]
    set covered 0
    foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $kx0 + 0.01 && $by0 <= $ky0 + 0.01 && $bx1 >= $kx1 - 0.01 && $by1 >= $ky1 - 0.01} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        miss "no placement blockage covers [$macro getName] and its halo"
    }
    foreach box $rows {
        lassign $box rx0 ry0 rx1 ry1
        if {$rx1 > $kx0 + 0.01 && $rx0 < $kx1 - 0.01 && $ry1 > $ky0 + 0.01 && $ry0 < $ky1 - 0.01} {
            miss "a row reaches into the keep-out of [$macro getName]"
            break
        }
    }
}

# Inner-row gaps
# Each gap between the RAMs of an inner row lies under a placement blockage
# that leaves cells at most 20% of it, so that the words between a frame's
# channel and the spine have room there.
foreach row_y [list $outline::next_inner_y $outline::prev_inner_y] {
    foreach column {0 1} {
        set gx0 [expr {[outline::ram_column_x $column] + $outline::line_ram_width}]
        set gx1 [outline::ram_column_x [expr {$column + 1}]]
        set gy0 $row_y
        set gy1 [expr {$row_y + $outline::line_ram_height}]
        set kept 0
        foreach blockage [$block getBlockages] {
            lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
            set density [$blockage getMaxDensity]
            if {$bx0 <= $gx0 + 0.01 && $by0 <= $gy0 + 0.01 && $bx1 >= $gx1 - 0.01 && $by1 >= $gy1 - 0.01 \
                    && ![$blockage isSoft] && $density <= 20.0} {
                set kept 1
            }
        }
        if {!$kept} {
            miss [format "no placement blockage of at most 20%% density covers the inner-row gap (%.1f %.1f) (%.1f %.1f)" $gx0 $gy0 $gx1 $gy1]
        }
    }
}

# RAM row ends
# At the west end of each RAM row edge, the strip's last 40 um and the halo
# lie under a hard placement blockage 25 um either side of the edge.
foreach edge_y [list [expr {$outline::next_outer_y + $outline::line_ram_height}] $outline::next_inner_y \
    $outline::spine_bottom $outline::spine_top [expr {$outline::prev_inner_y + $outline::line_ram_height}] \
    $outline::prev_outer_y] {
    set cx0 [expr {$outline::core_x + $outline::west_strip - $halo_x - 40.0}]
    set cx1 [outline::ram_column_x 0]
    set kept 0
    foreach blockage [$block getBlockages] {
        lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
        if {$bx0 <= $cx0 + 0.01 && $by0 <= $edge_y - 25.0 + 0.01 && $bx1 >= $cx1 - 0.01 && $by1 >= $edge_y + 25.0 - 0.01 \
                && ![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
            set kept 1
        }
    }
    if {!$kept} {
        miss [format "no hard placement blockage covers the west end of the RAM row edge at y %.2f" $edge_y]
    }
}

# Pads
# The side of each port follows the pin list; supplies carry their side in
# their name. The west edge runs prev, vector, next from north to south.
set sides {
    W {clk_vid_in vin_.*}
    E {clk_vid_out vout_.*}
    N {clk_core rst_n clk_spi spi_.*}
    S {test_mode scan_.*}
}
proc side_of {inst} {
    upvar #0 die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set distances [list W [expr {$x0 - $die_x0}] E [expr {$die_x1 - $x1}] S [expr {$y0 - $die_y0}] N [expr {$die_y1 - $y1}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $least} {
            set best $side
            set least $distance
        }
    }
    return $best
}
set counts [dict create]
set west_y [dict create]
foreach inst $pads {
    if {![regexp {(?:^|[./])u_pad_([A-Za-z0-9_]+)(?:[./]|$)} [$inst getName] -> key]} {
        miss "pad [$inst getName] is not named u_pad_<port>"
        continue
    }
    set side [side_of $inst]
    dict incr counts $side
    if {[regexp {^(vdd|vss|iovdd|iovss)_([wens])[0-9]+$} $key -> net letter]} {
        set expected [string toupper $letter]
    } else {
        set expected ""
        foreach {edge patterns} $sides {
            foreach pattern $patterns {
                if {[regexp "^${pattern}(_\[0-9\]+)?\$" $key]} {
                    set expected $edge
                }
            }
        }
    }
    if {$expected eq ""} {
        miss "pad $key has no side in the pin list"
    } elseif {$side ne $expected} {
        miss "pad $key is on the $side edge, not $expected"
    }
    if {$side eq "W" && [regexp {^vin_(prev|vec|next)} $key -> stream]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend west_y $stream $y0
    }
}
foreach {edge count} {W 32 E 20 N 10 S 14} {
    set found [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
    if {$found != $count} {
        miss "$found pads on the $edge edge, not $count"
    }
}
if {[dict size $west_y] == 3} {
    set prev_low [tcl::mathfunc::min {*}[dict get $west_y prev]]
    set vec_high [tcl::mathfunc::max {*}[dict get $west_y vec]]
    set vec_low [tcl::mathfunc::min {*}[dict get $west_y vec]]
    set next_high [tcl::mathfunc::max {*}[dict get $west_y next]]
    if {!($prev_low > $vec_high && $vec_low > $next_high)} {
        miss "west pads are not prev, vector, next from north to south"
    }
}
foreach inst $pads {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach other $pads {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 <= $x1 && $ox1 >= $x0 && $oy0 <= $y1 && $oy1 >= $y0} {
            miss "pads [$inst getName] and [$other getName] touch"
        }
    }
}

# Regions
# Each unit held to a region has every cell in the region's group, placed
# inside its box.
set region_units {
    west_prev    {u_core\.u_(ddr_prev|rx_prev|fifo_prev)|u_core\.u_datapath\.u_prev_writer}
    west_vector  {u_core\.u_(ddr_vector|rx_vector|fifo_vector)}
    west_next    {u_core\.u_(ddr_next|rx_next|fifo_next)|u_core\.u_datapath\.u_next_writer}
    east_output  {u_core\.u_(ddr_out|ddr_clock|output_timing|fifo_out)}
}
foreach {name pattern} $region_units {
    set region [$block findRegion $name]
    set group [$block findGroup $name]
    if {$region eq "NULL" || $group eq "NULL"} {
        miss "no region $name"
        continue
    }
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        miss "region $name has [llength $boxes] boxes, not one"
        continue
    }
    lassign [box_um [lindex $boxes 0]] rx0 ry0 rx1 ry1
    set members [dict create]
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set outside 0
    set missing 0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" || ![regexp "^($pattern)\[./\]" [$inst getName]]} {
            continue
        }
        incr count
        if {![dict exists $members [$inst getName]]} {
            incr missing
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < $rx0 - 0.01 || $y0 < $ry0 - 0.01 || $x1 > $rx1 + 0.01 || $y1 > $ry1 + 0.01} {
            incr outside
        }
    }
    puts [format "Region %-12s %6d cells in (%.1f %.1f) (%.1f %.1f)" $name $count $rx0 $ry0 $rx1 $ry1]
    if {!$count} {
        miss "region $name: no cell matches its units"
    }
    if {$missing} {
        miss "region $name: $missing cells of its units are not in its group"
    }
    if {$outside} {
        miss "region $name: $outside cells lie outside its box"
    }
}

# Routing layers
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    miss "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
}

if {[llength $misses]} {
    puts "Floorplan check: [llength $misses] misses"
    exit 1
}
puts "Floorplan check passed."
