# Electrical ECO on the routed layout, judged on extracted parasitics

# Design at the sign-off corners
set ::corners {slow typical fast}
define_corners {*}$::corners
foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction
# The layout tool's own extraction reads single nets between 7% under and
# 31% over sign-off's. Each round therefore writes a DEF, which OpenRCX
# extracts with the kit's rules in a session of its own, as sign-off does,
# and the timer reads that corner's SPEF at each corner.
proc extract {name} {
    set def $::env(OBJECTS_DIR)/$name.def
    set spef $::env(OBJECTS_DIR)/$name.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/eco_extract.tcl >& $::env(LOG_DIR)/$name.log
    foreach corner $::corners {
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
    file delete $def
}

# Limit checks
# Rows of report_check_types as {kind pin limit value}. Every line of the
# report must parse, so that a changed format stops the stage.
proc limit_rows {args} {
    set file $::env(OBJECTS_DIR)/5_4_eco_checks.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -digits 4 -no_line_splits {*}$args > $file
    set channel [open $file]
    set rows {}
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
            continue
        }
        if {[string trim $line] eq "" || [regexp {^Pin\s+Limit\s} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^\[(INFO|WARNING) } $line]} {
            puts $line
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value]} {
            lappend rows [list $kind $pin $limit $value]
            continue
        }
        close $channel
        error "ECO: unparsed line in $file: $line"
    }
    close $channel
    return $rows
}

# Ports and the pad nets on the board side are left out: the pads drive
# the board's load, which sign-off holds to their tables instead.
proc board_side {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net ne "" && [llength [get_ports -quiet -of_objects $net]] > 0}]
}

proc violations {} {
    set found {}
    foreach corner $::corners {
        foreach row [limit_rows -violators -corner $corner] {
            if {![board_side [lindex $row 1]]} {
                lappend found [linsert $row 0 $corner]
            }
        }
    }
    return $found
}

# Worst setup and hold slack by corner
proc worst_slacks {} {
    set slacks {}
    foreach corner $::corners {
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set slacks $corner $side $worst
        }
    }
    return $slacks
}

# Driver sizes
# A driver may grow within its family (sg13g2_buf_1 to sg13g2_buf_2 and up).
# The smallest size is taken that leaves its net 10% inside every limit at
# every corner, which covers the small change of the rerouted wires.
set ::headroom 0.9

# A driver with no larger size, such as sg13g2_nand3_1, gets a buffer
# after it that takes all its loads.
set ::split_cell sg13g2_buf_4

proc stronger_cells {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other] || $other <= $size} {
            continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes [list $other $name]
        }
    }
    return [lmap entry [lsort -unique -integer -index 0 $sizes] {lindex $entry 1}]
}

proc net_fits {net} {
    foreach corner $::corners {
        foreach row [limit_rows -net $net -corner $corner] {
            lassign $row kind pin limit value
            if {$value > $::headroom * $limit} {
                return 0
            }
        }
    }
    return 1
}

# Driver of the net at a pin, as an odb instance, or none for a port,
# a pad or a block
proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [string match CORE* [[$inst getMaster] getType]]} {
            return [list $inst [get_full_name $net]]
        }
    }
    return {}
}

proc nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Where repair put a new cell over a macro or a placement blockage, it
# starts at the nearest logic cell on its nets instead. The legalizer places
# no cell under any blockage, the partial ones over the inner-row gaps
# included, and would otherwise take it to the nearest free row, as far as
# half a macro away.
proc blocked_boxes {} {
    if {[info exists ::blocked_boxes]} {
        return $::blocked_boxes
    }
    set ::blocked_boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        lappend ::blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $::blocked_boxes
}
proc start_beside_logic {inst} {
    lassign [$inst getLocation] x y
    set blocked 0
    foreach box [blocked_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set blocked 1
            break
        }
    }
    if {!$blocked} {
        return
    }
    set best ""
    foreach net [nets_of $inst] {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || ![string match CORE* [[$other getMaster] getType]]} {
                continue
            }
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $other_x $other_y]
            }
        }
    }
    if {$best ne ""} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        utl::info FLW 791 [format "ECO: %s starts beside its nearest logic cell, %.1f um from where repair put it over a blocked area." \
            [$inst getName] [expr {[lindex $best 0] / double([$::block getDbUnitsPerMicron])}]]
    }
}

# Placing and routing changed cells
# A new cell over a blocked area starts beside its nearest logic cell.
# Filler and decap cells within 20 um of a changed cell, in its row and the
# two rows on either side, are removed, and the plain fill cells go back once
# routing is done. Every other cell is locked, so that only the changed ones
# move, and none may move more than twice that reach. Every net on a changed
# cell is routed again. The caller opens the incremental global route.
proc place_and_route {resized filler_prefix} {
    set block $::block
    set window $::window
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($window * $dbu)}]
    set spaces {}
    set origins {}
    foreach inst $resized {
        start_beside_logic $inst
        set box [$inst getBBox]
        set rows [expr {2 * ([$box yMax] - [$box yMin])}]
        lappend spaces [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows}]]
        dict set origins [$inst getName] [$inst getLocation]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        foreach space $spaces {
            lassign $space x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    # Legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst $resized {
        lassign [dict get $origins [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
        if {$moved > 2 * $window} {
            error [format "ECO: %s moved %.1f um in legalization, to (%.1f %.1f)" [$inst getName] $moved \
                [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
        }
    }

    # Rerouting
    set touched 0
    foreach inst $resized {
        foreach net [nets_of $inst] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {[file size $::env(REPORTS_DIR)/5_4_eco_drc.rpt] > 0} {
        error "ECO: routing violations remain, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
    }
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
    if {$antenna_nets > 0} {
        error "ECO: $antenna_nets antenna violations after rerouting"
    }

    # Fill and supplies
    filler_placement -prefix $filler_prefix $::env(FILL_CELLS)
    global_connect
    check_placement
    return [list $removed $touched]
}

# Report
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
proc note {line} {
    puts $::report $line
    puts $line
}
proc note_violations {rows} {
    foreach row $rows {
        note [format "  %-8s %-12s %-48s limit %-8s value %s" {*}$row]
    }
}

# First extraction
extract 5_4_eco_0
set slacks_before [worst_slacks]
set found [violations]
note "Round 0: [llength $found] violations on the extracted routed layout"
note_violations $found

set max_rounds 3
set round 0
set ::window 20.0
while {[llength $found] && $round < $max_rounds} {
    incr round

    # Targets
    # Each violation is traced to the driver of its net, and each driver is
    # tried at every larger size before any is changed.
    set drivers {}
    foreach row $found {
        set driver [driver_of [lindex $row 2]]
        if {![llength $driver]} {
            note "  [lindex $row 2]: no core cell drives this net"
            continue
        }
        dict set drivers [[lindex $driver 0] getName] $driver
    }
    set sizes {}
    set splits {}
    foreach name [lsort [dict keys $drivers]] {
        lassign [dict get $drivers $name] inst net
        set master [[$inst getMaster] getName]
        foreach cell [stronger_cells $inst] {
            replace_cell $name $cell
            if {[net_fits $net]} {
                dict set sizes $name $cell
                break
            }
        }
        replace_cell $name $master
        if {[dict exists $sizes $name]} {
            note "  $name: $master to [dict get $sizes $name]"
        } else {
            note "  $name: no size of $master clears $net, so a $::split_cell takes its loads"
            dict set splits $name $net
        }
    }
    if {![dict size $sizes] && ![dict size $splits]} {
        break
    }

    # Edits
    global_route -start_incremental
    set resized {}
    foreach name [dict keys $sizes] {
        replace_cell $name [dict get $sizes $name]
        lappend resized [$block findInst $name]
    }
    foreach name [dict keys $splits] {
        set buffer [insert_buffer -buffer_cell $::split_cell -net [dict get $splits $name] \
            -buffer_name eco${round}_split -net_name eco${round}_split]
        lappend resized [$block findInst [get_full_name $buffer]]
    }
    lassign [place_and_route $resized FILLER_ECO${round}_] removed touched

    note "Round $round: [dict size $sizes] cells resized, [dict size $splits] nets split, $removed filler cells removed, $touched nets rerouted"

    # Fresh extraction
    extract 5_4_eco_$round
    set found [violations]
    note "Round $round: [llength $found] violations after extraction"
    note_violations $found
}

# Hold in every mode
# In the test modes every domain runs on clk_core through the test muxes, so
# the paths between domains, which the functional mode bounds without a hold
# check, are held to scan_clk there. The tree step pads them on placement
# estimates, which left settings paths from the SPI register file to the
# video domain up to 0.03 ns short on the extracted layout, and the
# functional repair of the tree step leaves some paths under its margin once
# routed. Every mode is padded here to hold_margin on the extraction, as
# sign-off times it. The repair may also size cells up; every added or
# resized cell is legalized with all others locked, and its nets are routed
# again.
# The tree step gave the RAMs' clock pins 0.2 ns of hold uncertainty, for
# the estimates of placement. Here the RAM pins get the requirements' 50 ps
# as every other end, so that hold is judged as sign-off judges it, and the
# 0.2 ns is set again once the test modes are done.
set hold_margin 0.1
source $::env(FLOW_SCRIPTS)/modes.tcl
proc read_constraints {mode} {
    switch_mode $mode
    set_clock_uncertainty -hold 0.05 [ram_clock_pins]
}
proc worst_hold {} {
    set worst ""
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}
proc cell_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

source $::env(HOLD_REPAIR_TCL)
set hold_cells 0
foreach mode {func capture shift} {
    read_constraints $mode
    set worst [worst_hold]
    note [format "Hold in %s mode: worst %.4f ns on the extracted layout" $mode $worst]
    if {$worst >= $hold_margin} {
        continue
    }
    set masters [cell_masters]
    global_route -start_incremental
    repair_hold_ends $hold_margin
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    lassign [place_and_route $changed FILLER_ECO_HOLD_${mode}_] removed touched
    incr hold_cells [llength $changed]
    note "Hold in $mode mode: [llength $changed] cells added or changed, $removed filler cells removed, $touched nets rerouted"
    extract 5_4_eco_hold_$mode
}

# Every mode is judged again on the final extraction.
set hold_misses {}
foreach mode {func capture shift} {
    read_constraints $mode
    set worst [worst_hold]
    note [format "Hold in %s mode after the ECO: worst %.4f ns" $mode $worst]
    if {$worst < 0} {
        lappend hold_misses "$mode mode"
    }
}
read_constraints func
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold 0.2 [ram_clock_pins]
if {$hold_cells} {
    set found [violations]
    note "After hold repair: [llength $found] capacitance, slew or fanout violations"
    note_violations $found
}

# Slack before and after
# A worst slack that turns negative, or grows more negative by over 10 ps,
# stops the stage.
set slacks_after [worst_slacks]
set slack_losses {}
note [format "%-8s %-6s %10s %10s" corner check before after]
foreach corner $::corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set before [dict get $slacks_before $corner $side]
        set after [dict get $slacks_after $corner $side]
        note [format "%-8s %-6s %10.4f %10.4f" $corner $check $before $after]
        if {$after < 0 && ($before >= 0 || $after < $before - 0.010)} {
            lappend slack_losses "$check at $corner"
        }
    }
}
close $report

if {[llength $slack_losses]} {
    error "ECO: worst slack lost on [join $slack_losses {, }]"
}

if {[llength $found]} {
    error "ECO: [llength $found] capacitance, slew or fanout violations remain after round $round"
}
if {[llength $hold_misses]} {
    error "ECO: hold misses remain in [join $hold_misses {, }]"
}
if {$round == 0 && !$hold_cells} {
    utl::info FLW 770 "ECO: no capacitance, slew or fanout violation on the extracted layout; the routed layout passes unchanged."
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
