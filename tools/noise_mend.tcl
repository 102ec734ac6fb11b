# Crosstalk onto set, reset and RAM pins, checked and mended in the spare-cell stage (laypnr)

set ::noise_script [file join [file dirname [file normalize [info script]]] noise.tcl]
set ::noise_buffer_cell sg13g2_buf_4
set ::noise_rounds 3

proc noise_line {line} {
    puts $::noise_report $line
    flush $::noise_report
    puts $line
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc microns {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc iterm_name {iterm} {
    plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "noise: the check names net $name, which the layout lacks"
    }
    return $net
}

# Check of the current layout
# The layout is written as DEF and extracted with the kit's rules, and each
# corner is judged by noise.tcl in a session of its own that loads only that
# corner's libraries. Every corner must print its verdict.
proc noise_check {name} {
    set folder $::env(OBJECTS_DIR)/$name
    file delete -force $folder
    file mkdir $folder
    set def $folder/mci_chip.def
    write_def $def
    set log $::env(LOG_DIR)/${name}_extract.log
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$folder/mci_chip.spef openroad -no_init -no_splash -exit \
            -threads $::env(NUM_CORES) $::env(FLOW_SCRIPTS)/eco_extract.tcl >& $log}]} {
        error "noise: extraction of $def failed, see $log"
    }
    set nets [dict create]
    set verdicts [dict create]
    set cures [dict create]
    foreach corner $::corners {
        set log $::env(LOG_DIR)/${name}_$corner.log
        if {[catch {exec env NOISE_CORNER=$corner NOISE_DEF=$def NOISE_SDC=$::env(ECO_START_SDC) \
                NOISE_SPEF=$folder/mci_chip.spef.$corner NOISE_OUT=$folder/$corner \
                $::env(OPENROAD_EXE) -threads $::env(NUM_CORES) -exit $::noise_script >& $log}]} {
            error "noise: the check at $corner stopped, see $log"
        }
        file delete $folder/mci_chip.spef.$corner

        set channel [open $folder/$corner.tsv]
        if {[gets $channel] ne [join {corner kind net driver figure pins cure} "\t"]} {
            error "noise: $folder/$corner.tsv does not start with its header"
        }
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "verdict" && [llength $fields] == 4} {
                dict set verdicts $corner [lrange $fields 2 3]
            } elseif {[llength $fields] == 7} {
                lassign $fields row_corner kind net driver figure pins cure
                if {![dict exists $nets $net]} {
                    dict set nets $net [dict create kind $kind driver $driver corners {} pins {}]
                }
                dict set nets $net corners [concat [dict get $nets $net corners] $corner]
                dict set nets $net figure $corner $figure
                dict set nets $net cure $corner $cure
                dict set nets $net pins [lsort -unique [concat [dict get $nets $net pins] [split $pins " "]]]
            } else {
                error "noise: unparsed line in $folder/$corner.tsv: $line"
            }
        }
        close $channel
        if {![dict exists $verdicts $corner]} {
            error "noise: $folder/$corner.tsv has no verdict"
        }

        set channel [open $folder/$corner.cures]
        while {[gets $channel line] >= 0} {
            set fields [split $line "\t"]
            if {[lindex $fields 1] ni {buffer resize}} {
                error "noise: unparsed line in $folder/$corner.cures: $line"
            }
            dict lappend cures $corner $fields
        }
        close $channel
    }
    file delete $def
    return [dict create nets $nets verdicts $verdicts cures $cures]
}

proc noise_table {title check} {
    noise_line ""
    noise_line $title
    set nets [dict get $check nets]
    if {[dict size $nets]} {
        noise_line [format "%-18s %-10s %-12s %-36s %-8s %s" corners kind net driver figure "pins at risk"]
        foreach net [lsort -dictionary [dict keys $nets]] {
            set entry [dict get $nets $net]
            set figures [lmap corner [dict get $entry corners] {dict get $entry figure $corner}]
            lassign [dict get $entry driver] pin master
            noise_line [format "%-18s %-10s %-12s %-36s %-8s %s" [join [dict get $entry corners] ,] \
                [dict get $entry kind] $net "$pin ($master)" [join [lsort -unique $figures] ,] \
                [join [dict get $entry pins] " "]]
        }
    }
    dict for {corner verdict} [dict get $check verdicts] {
        noise_line [format "%-8s %-5s %s" $corner {*}$verdict]
    }
}

proc at_risk {check} {
    dict for {corner verdict} [dict get $check verdicts] {
        if {[lindex $verdict 0] ne "pass"} {
            return 1
        }
    }
    return 0
}

proc cell_size {master} {
    if {[regexp {^(.*)_(\d+)$} $master -> family size]} {
        return [list $family $size]
    }
    return {}
}

# Larger driver in place
# The driver keeps its origin and may only take the room of fill cells. It
# returns the fill cells to remove, or the reason that it cannot grow.
proc grow_in_place {inst master} {
    set block [ord::get_db_block]
    set old_master [[$inst getMaster] getName]
    set origin [$inst getLocation]
    replace_cell [$inst getName] $master
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set reason ""
    if {[$inst getLocation] ne $origin} {
        set reason "it would move"
    }
    set in_row 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
            set in_row 1
        }
    }
    if {$reason eq "" && !$in_row} {
        set reason "it would leave its row"
    }
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {$reason eq "" && [$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
            set reason "it would reach into a placement blockage"
        }
    }
    set fill {}
    set blocking {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
            if {[[$other getMaster] getName] in $::env(FILL_CELLS)} {
                lappend fill $other
            } else {
                lappend blocking [$other getName]
            }
        }
    }
    if {$reason eq "" && [llength $blocking]} {
        set reason "[join $blocking {, }] stands in the way"
    }
    if {$reason ne ""} {
        replace_cell [$inst getName] $old_master
        return [list 0 $reason]
    }
    return [list 1 $fill]
}

# Mends of one round
# A net takes the buffers that the repair chose for it, at the repair's own
# places. Where the repair grows the driver, it grows in place, or else a
# buffer drives the pins at risk from their midpoint. A repair that shrinks
# a driver is left out, since a buffer or a larger driver must carry the mend.
proc plan_mends {check} {
    set mends {}
    dict for {net_name entry} [dict get $check nets] {
        set net [find_net $net_name]
        set rows {}
        foreach corner [dict get $entry corners] {
            if {[dict exists $check cures $corner]} {
                foreach row [dict get $check cures $corner] {
                    if {[lindex $row 0] eq $net_name} {
                        lappend rows $row
                    }
                }
            }
            if {[llength $rows]} {
                break
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set loads [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                dict set loads [iterm_name $iterm] $iterm
            }
        }

        set buffers {}
        set grow ""
        set notes {}
        foreach row $rows {
            if {[lindex $row 1] eq "buffer"} {
                lassign $row name kind master x y pins
                set iterms {}
                foreach pin [split $pins " "] {
                    if {[dict exists $loads $pin]} {
                        lappend iterms [dict get $loads $pin]
                    }
                }
                if {[llength $iterms] == [llength [split $pins " "]]} {
                    lappend buffers [list $master $x $y $iterms "the repair's $master"]
                } else {
                    lappend notes "the repair's $master drives cells that it adds too, so it is left out"
                }
            } elseif {$driver ne "NULL" && [plain_name [$driver getName]] eq [lindex $row 2]} {
                lassign $row name kind cell from to
                set old [cell_size $from]
                set new [cell_size $to]
                if {[llength $old] && [lindex $old 0] eq [lindex $new 0] && [lindex $new 1] > [lindex $old 1]} {
                    set grow $to
                } else {
                    lappend notes "the repair's change of $cell from $from to $to is left out"
                }
            }
        }
        if {![llength $buffers] && $grow ne ""} {
            set from [[$driver getMaster] getName]
            lassign [grow_in_place $driver $grow] fits result
            if {$fits} {
                replace_cell [$driver getName] $from
                lappend mends [dict create net $net_name kind resize inst $driver from $from to $grow fill $result notes $notes]
                continue
            }
            lappend notes "the repair's $grow for [plain_name [$driver getName]] does not fit in place, because $result"
        }
        if {![llength $buffers]} {
            set iterms {}
            set sum_x 0
            set sum_y 0
            set pins [dict get $entry pins]
            set where "at the pins at risk"

            # A net that reaches set, reset or RAM pins only through later
            # cells has no pin at risk of its own. A buffer beside its driver
            # then drives all its loads, since buffers at the loads left the
            # coupled wire on the weak driver (a pad input, in three rounds).
            set beside_driver 0
            if {![llength $pins]} {
                set pins [dict keys $loads]
                set where "beside the driver of a net ahead of the pins at risk"
                set beside_driver [expr {$driver ne "NULL"}]
            }
            foreach pin $pins {
                if {![dict exists $loads $pin]} {
                    error "noise: pin $pin at risk is not on net $net_name"
                }
                set iterm [dict get $loads $pin]
                lappend iterms $iterm
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$beside_driver && [llength $iterms]} {
                set box [$driver getBBox]
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set box [$term getBBox]
                    }
                }
                set sum_x [expr {([$box xMin] + [$box xMax]) / 2 * [llength $iterms]}]
                set sum_y [expr {([$box yMin] + [$box yMax]) / 2 * [llength $iterms]}]
            }
            if {![llength $iterms]} {
                error "noise: net $net_name is at risk with no pin to buffer"
            }
            lappend buffers [list $::noise_buffer_cell [microns [expr {$sum_x / [llength $iterms]}]] \
                [microns [expr {$sum_y / [llength $iterms]}]] $iterms "a $::noise_buffer_cell $where"]
        }
        foreach buffer $buffers {
            lassign $buffer master x y iterms how
            lappend mends [dict create net $net_name kind buffer master $master x $x y $y iterms $iterms how $how notes $notes]
        }
    }
    return $mends
}

proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
            continue
        }
        set count [$wire count]
        set sum 0
        for {set index 0} {$index < $count} {incr index} {
            set sum [expr {($sum * 31 + [$wire getOpcode $index] * 7 + [$wire getData $index]) % 2147483647}]
        }
        dict set signatures [$net getName] [list [$wire getLength] $count $sum]
    }
    return $signatures
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

proc connect_supplies {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        switch -- [$iterm getSigType] {
            POWER {
                $iterm connect [$block findNet VDD]
                $iterm setSpecial
            }
            GROUND {
                $iterm connect [$block findNet VSS]
                $iterm setSpecial
            }
        }
    }
}

# The legaliser keeps cells that are not members out of a region. A buffer
# whose loads are all members of one group joins it, and else the group of
# the region where it is put.
proc join_region {inst x y iterms} {
    set groups [lsort -unique [lmap iterm $iterms {
        expr {[[$iterm getInst] getGroup] eq "NULL" ? "none" : [[[$iterm getInst] getGroup] getName]}
    }]]
    if {[llength $groups] == 1 && $groups ne "none"} {
        [[ord::get_db_block] findGroup $groups] addInst $inst
        return
    }
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                return
            }
        }
    }
}

# Placement and routing of one round
# Every cell is locked, fill included, and fill and decap cells within reach of
# a new buffer's place are taken out, so that only the new buffers are
# legalised, and close to where they are put. A grown driver stays where it
# is. The router keeps every sound wire and moves one only to make way.
# The incremental global route stands in for follow_edits, which leaves its
# own estimates on the pad nets that the stage's SPEF lacks. With it the
# stage found 135 new slew and capacitance violations at the ports and shift
# setup at slow fell from 3.70 ns to 0.46 ns.
set ::noise_reach 20.0
set ::noise_search 200

# Start with room
# Where the repair's place has too little fill and decap within reach for the
# buffer, the legaliser took it up to 421 um away. The start moves instead to
# the nearest point, in steps of 10 um out to 200 um, inside the region
# that the buffer will join (its loads' group, else the one at its place) or
# outside all of them, where fill and decap of that same region within
# reach cover three times the buffer's area. Cells of a region are no room
# for a buffer outside it, and the reverse. Where there is no such point the
# net is left at risk, and the check after the mends fails on it.
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$region getName]
            }
        }
    }
    return none
}

proc room_at {x y region} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::noise_reach * $dbu)}]
    set row [[lindex [$block getRows] 0] getBBox]
    set rows [expr {2 * ([$row yMax] - [$row yMin])}]
    set area 0
    foreach cell $::noise_room_cells {
        lassign $cell x0 y0 x1 y1 cell_region
        if {$cell_region eq $region && $x1 > $x - $reach && $x0 < $x + $reach && $y1 > $y - $rows && $y0 < $y + $rows} {
            incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    return $area
}

proc room_near {x y need iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    # A pad's pin lies outside the core, so the search starts at the core's
    # edge nearest to it
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set span [expr {round(($::noise_search + 2 * $::noise_reach) * $dbu)}]
    set ::noise_room_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::env(FILL_CELLS) && ![string match sg13g2_decap_* $master]} {
            continue
        }
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > $span || abs([$box yMin] - $y) > $span} {
            continue
        }
        lappend ::noise_room_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set region [region_at $x $y]
    set groups [lsort -unique [lmap iterm $iterms {
        expr {[[$iterm getInst] getGroup] eq "NULL" ? "none" : [[[$iterm getInst] getGroup] getName]}
    }]]
    if {[llength $groups] == 1 && $groups ne "none"} {
        set region [[[[ord::get_db_block] findGroup $groups] getRegion] getName]
    }
    for {set radius 0} {$radius <= $::noise_search} {incr radius 10} {
        set step [expr {$radius * $dbu}]
        foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
            if {$radius == 0 && ($dx != 0 || $dy != 0)} {
                continue
            }
            set px [expr {$x + $dx * $step}]
            set py [expr {$y + $dy * $step}]
            if {[region_at $px $py] ne $region} {
                continue
            }
            if {[room_at $px $py $region] >= 3 * $need} {
                if {$radius > 0} {
                    utl::info FLW 795 [format "noise: a buffer starts %d um from the repair's place, where there is room" $radius]
                }
                return [list $px $py]
            }
        }
    }
    return {}
}

proc apply_mends {round mends} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set places_before [cell_places]
    set wires_before [wire_signatures]

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    global_route -start_incremental

    set added {}
    set resized {}
    set spaces {}
    foreach mend $mends {
        set net [dict get $mend net]
        if {[dict get $mend kind] eq "resize"} {
            set inst [dict get $mend inst]
            foreach fill [dict get $mend fill] {
                odb::dbInst_destroy $fill
            }
            replace_cell [$inst getName] [dict get $mend to]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                    odb::dbWire_destroy [[$iterm getNet] getWire]
                }
            }
            lappend resized [$inst getName]
            noise_line "  $net: [plain_name [$inst getName]] [dict get $mend from] to [dict get $mend to] in place"
        } else {
            set master [[ord::get_db] findMaster [dict get $mend master]]
            set place [room_near [expr {round([dict get $mend x] * $dbu)}] [expr {round([dict get $mend y] * $dbu)}] \
                [expr {[$master getWidth] * [$master getHeight]}] [dict get $mend iterms]]
            if {![llength $place]} {
                noise_line "  $net: no room for [dict get $mend how] within $::noise_search um, so the net is left as it is"
                continue
            }
            lassign $place x y
            set pins [lmap iterm [dict get $mend iterms] {sta::db_to_sta_pin $iterm}]
            set buffer [insert_buffer -buffer_cell [dict get $mend master] -load_pins $pins \
                -location [list [microns $x] [microns $y]] -buffer_name noise_buffer -net_name noise_net]
            set inst [$block findInst [get_full_name $buffer]]
            if {![string match noise_* [$inst getName]]} {
                error "noise: the new buffer is named [$inst getName]"
            }
            $inst setLocation $x $y
            join_region $inst $x $y [dict get $mend iterms]
            $inst setPlacementStatus PLACED
            connect_supplies $inst
            lappend added $inst
            set box [$inst getBBox]
            set rows [expr {2 * ([$box yMax] - [$box yMin])}]
            set reach [expr {round($::noise_reach * $dbu)}]
            lappend spaces [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows}]]
            noise_line "  $net: [dict get $mend how], [$inst getName] for [join [lmap iterm [dict get $mend iterms] {iterm_name $iterm}] { }]"
        }
        foreach note [dict get $mend notes] {
            noise_line "    ($note)"
        }
    }

    # Buffers legalised
    # Decap cells within reach go too, because the spare groups took most of
    # the fill cells' sites, and with fill alone no new buffer found a place.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::env(FILL_CELLS) && ![string match sg13g2_decap_* $master]} {
            continue
        }
        set box [$inst getBBox]
        foreach space $spaces {
            lassign $space x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    set starts [dict create]
    foreach inst $added {
        dict set starts [$inst getName] [$inst getLocation]
    }
    if {[llength $added]} {
        detailed_placement
    }
    foreach inst $added {
        $inst setPlacementStatus LOCKED
    }

    # Routing
    global_route -end_incremental
    set drc $::env(REPORTS_DIR)/6_4_spares_noise_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {[file size $drc] > 0} {
        error "noise: routing violations after mend $round, see $drc"
    }
    foreach name [concat [lmap inst $added {$inst getName}] $resized] {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] eq "NULL"} {
                error "noise: net [[$iterm getNet] getName] of $name is left unrouted"
            }
        }
    }

    # Fill
    filler_placement -prefix NOISE_FILL_${round}_ $::env(FILL_CELLS)
    foreach name [concat $locked [lmap inst $added {$inst getName}]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Cells and wires against the start of the round
    set moved {}
    set fill_removed 0
    set decap_removed 0
    set places_after [cell_places]
    dict for {name place} $places_before {
        if {![dict exists $places_after $name]} {
            if {[lindex $place 3] in $::env(FILL_CELLS)} {
                incr fill_removed
            } elseif {[string match sg13g2_decap_* [lindex $place 3]]} {
                incr decap_removed
            } else {
                lappend moved "$name removed"
            }
        } elseif {[lrange [dict get $places_after $name] 0 2] ne [lrange $place 0 2]} {
            lappend moved $name
        } elseif {[lindex [dict get $places_after $name] 3] ne [lindex $place 3] && $name ni $resized} {
            lappend moved "$name changed to [lindex [dict get $places_after $name] 3]"
        }
    }
    set fill_added 0
    dict for {name place} $places_after {
        if {![dict exists $places_before $name] && [lindex $place 3] in $::env(FILL_CELLS)} {
            connect_supplies [$block findInst $name]
            incr fill_added
        }
    }
    if {[llength $moved]} {
        error "noise: mend $round moved cells that must stay: [join $moved {, }]"
    }
    foreach inst $added {
        lassign [$inst getLocation] x y
        lassign [dict get $starts [$inst getName]] start_x start_y
        set group [expr {[$inst getGroup] eq "NULL" ? "" : ", in group [[$inst getGroup] getName]"}]
        noise_line [format "  %s %s placed at (%s %s), %s um from where it was put%s" [$inst getName] \
            [[$inst getMaster] getName] [microns $x] [microns $y] [microns [expr {abs($x - $start_x) + abs($y - $start_y)}]] $group]
    }
    noise_line "  No start or spare cell moved. $fill_removed fill and $decap_removed decap cells were removed and $fill_added fill cells placed."

    set changed {}
    set wires_after [wire_signatures]
    dict for {name signature} $wires_after {
        if {![dict exists $wires_before $name]} {
            lappend changed "[plain_name $name] (new)"
        } elseif {[dict get $wires_before $name] ne $signature} {
            lappend changed [plain_name $name]
        }
    }
    dict for {name signature} $wires_before {
        if {![dict exists $wires_after $name]} {
            lappend changed "[plain_name $name] (gone)"
        }
    }
    noise_line "  Wiring changed on [llength $changed] nets: [join [lsort -dictionary $changed] {, }]"
    noise_line "  No routing violation."
    return [llength $added]
}

proc mend_noise {} {
    set block [ord::get_db_block]
    set ::noise_report [open $::env(REPORTS_DIR)/6_4_spares_noise.rpt w]
    noise_line "Crosstalk onto set, reset and RAM pins of the layout with spares"
    set times {}

    set start [clock seconds]
    set check [noise_check 6_4_noise_0]
    lappend times "check 0 [expr {[clock seconds] - $start}] s"
    noise_table "Check 0, the layout with spares" $check
    set found_first [dict size [dict get $check nets]]

    set round 0
    set added 0
    while {[at_risk $check] && $round < $::noise_rounds} {
        incr round
        set start [clock seconds]
        noise_line ""
        noise_line "Mend $round"
        set mends [plan_mends $check]
        if {![llength $mends]} {
            noise_line "  No mend applies."
            break
        }
        incr added [apply_mends $round $mends]
        lappend times "mend $round [expr {[clock seconds] - $start}] s"

        set start [clock seconds]
        set check [noise_check 6_4_noise_$round]
        lappend times "check $round [expr {[clock seconds] - $start}] s"
        noise_table "Check $round, after mend $round" $check
    }

    set spares 0
    set buffers 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr spares
        } elseif {[string match noise_* [$inst getName]]} {
            incr buffers
        }
    }
    noise_line ""
    noise_line "$buffers noise_ cells in the layout, apart from its $spares spare_ cells"
    noise_line "Run time: [join $times {, }]"
    close $::noise_report
    note "Noise: $found_first nets at risk on the layout with spares, $added buffers added in $round mends, [dict size [dict get $check nets]] at risk after"
    # A net that no mend clears is left for the record: the stage goes on,
    # and the noise check of the finished layout fails on it.
    if {[at_risk $check]} {
        utl::warn FLW 796 "noise: [dict size [dict get $check nets]] nets remain at risk after $round mends, see $::env(REPORTS_DIR)/6_4_spares_noise.rpt"
    }
}
