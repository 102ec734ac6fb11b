# RAM placement by role

source $::env(FLOW_SCRIPTS)/outline.tcl

# The one macro whose instance path holds u_<role>
proc find_ram {role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [regexp "(^|\[./\])u_${role}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 710 "[llength $found] macros for the role $role, not one."
    }
    return [lindex $found 0]
}

proc place_ram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    utl::info FLW 711 [format "%-44s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}

# Line RAMs
# RAM n of a frame sits in column n/2, even ones in the outer row. The pins
# lie on the bottom edge (R0), or on the top edge when mirrored (MX), and
# always face the frame's channel.
foreach frame {prev next} {
    for {set n 0} {$n < 6} {incr n} {
        set x [outline::ram_column_x [expr {$n / 2}]]
        set outer [expr {$n % 2 == 0}]
        if {$frame eq "prev"} {
            set y [expr {$outer ? $outline::prev_outer_y : $outline::prev_inner_y}]
            set orientation [expr {$outer ? "R0" : "MX"}]
        } else {
            set y [expr {$outer ? $outline::next_outer_y : $outline::next_inner_y}]
            set orientation [expr {$outer ? "MX" : "R0"}]
        }
        place_ram [find_ram ${frame}_ram_$n] $x $y $orientation
    }
}

# Vector RAMs, facing each other across the spine's centre line
place_ram [find_ram vec_ram_0] $outline::vector_x $outline::vector_upper_y R0
place_ram [find_ram vec_ram_1] $outline::vector_x $outline::vector_lower_y MX

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        utl::error FLW 712 "Macro [$inst getName] has no place in the floorplan."
    }
}

# Keep-outs
# A hard placement blockage over each RAM and its halo keeps cells off the
# RAM's edges from global placement on; cut_rows later removes the rows.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
