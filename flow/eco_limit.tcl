# Functional ECO of release 2.1 on release 2.0's routed layout: output sample limit

# The limit acts at the output writer's word register. Of each lane's ten
# bits only the low three can change, so the limit's cells go between the
# frozen D nets of those twelve registers and their D pins. Every start cell
# keeps its place. Filler and decap cells that the new cells displace are
# removed, the others go back where they were, and the gaps are filled again.

# Design at the sign-off corners
set ::corners {slow typical fast}
define_corners {*}$::corners
foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(REPORTS_DIR)/6_eco_limit.rpt w]
proc note {line} {
    puts $::report $line
    flush $::report
    puts $line
}

# Extraction
# As in the electrical ECO, each round writes a DEF that OpenRCX extracts
# with the kit's rules in a session of its own, and every corner reads its
# own SPEF.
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

# Constraints by mode
# Hold is judged as sign-off judges it, with the requirements' 50 ps at the
# RAM clock pins as at every other end.
proc ram_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"
}
proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    set flow_folder [pwd]
    cd [file dirname [file dirname $::env(CHIP_SDC_FILE)]]
    source $::env(CHIP_SDC_FILE)
    cd $flow_folder
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -hold 0.05 [ram_clock_pins]
}

proc worst_slack {side corner {pins {}}} {
    set worst ""
    if {[llength $pins]} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -to $pins -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
    }
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Word register
# Registers out_fifo_data[0] to [39] hold Cb, Y0, Cr and Y1 from bit 0, ten
# bits each.
proc word_register {bit} {
    set inst [$::block findInst "u_core.u_datapath.u_output.out_fifo_data\[$bit\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "ECO: no word register for bit $bit"
    }
    return $inst
}
proc data_pins {bits} {
    set pins {}
    foreach bit $bits {
        lappend pins [get_pins "[get_full_name [get_cells -quiet [[word_register $bit] getName]]]/D"]
    }
    return $pins
}

set lanes {0 1 2 3}
set changed_bits {}
set word_bits {}
foreach lane $lanes {
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend word_bits [expr {10 * $lane + $bit}]
        if {$bit < 3} {
            lappend changed_bits [expr {10 * $lane + $bit}]
        }
    }
}

# Electrical limits
# Every slew, capacitance or fanout violation after the change must have
# been there before it. Pad pins on the board side are held to the pads'
# tables by sign-off and are left out, as in the electrical ECO.
proc limit_rows {corner} {
    set file $::env(OBJECTS_DIR)/6_eco_limit_checks.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 -no_line_splits -corner $corner > $file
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
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((VIOLATED|MET)\)$} $line -> pin limit value]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net eq "" || [llength [get_ports -quiet -of_objects $net]] == 0} {
                lappend rows "$corner $kind $pin"
            }
            continue
        }
        close $channel
        error "ECO: unparsed line in $file: $line"
    }
    close $channel
    return $rows
}
# Paths into the word register before the change
extract 6_eco_limit_0
set worst_before [dict create]
set electrical_before {}
foreach corner $::corners {
    lappend electrical_before {*}[limit_rows $corner]
}
foreach corner $::corners {
    foreach side {max min} {
        dict set worst_before $corner $side [worst_slack $side $corner]
    }
}
note "Paths into the word register on release 2.0's extracted layout (functional mode)"
note [format "%-8s %-6s %12s %12s" corner check "all 40 bits" "12 changed"]
foreach corner {slow fast} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        note [format "%-8s %-6s %12.4f %12.4f" $corner $check \
            [worst_slack $side $corner [data_pins $word_bits]] [worst_slack $side $corner [data_pins $changed_bits]]]
    }
}
report_checks -path_delay max -corner slow -to [data_pins $changed_bits] -group_path_count 12 -endpoint_path_count 1 \
    -format end > $::env(REPORTS_DIR)/6_eco_limit_paths_before.rpt

# Limit netlist
# The limit alone, synthesized with the chip's library, as a list of cells.
# Every statement must parse, so that a changed netlist format stops the
# stage.
proc read_limit_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set cells {}
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement { }]]
        if {$statement eq "" || $statement eq "endmodule"} {
            continue
        }
        if {[regexp {^(endmodule )?module \S+ ?\(} $statement] || [regexp {^(endmodule )?(input|output|wire) } $statement]} {
            continue
        }
        if {[regexp {^(sg13g2_\S+) (\S+) \((.*)\)$} $statement -> master name connections]} {
            set pins {}
            foreach connection [split $connections ","] {
                if {![regexp {^\s*\.(\w+)\(\s*(\S+?)\s*\)\s*$} $connection -> pin net]} {
                    error "ECO: unparsed connection in $file: $connection"
                }
                lappend pins $pin $net
            }
            lappend cells [list $master $name $pins]
            continue
        }
        error "ECO: unparsed statement in $file: $statement"
    }
    return $cells
}
set limit_cells [read_limit_netlist $::env(ECO_LIMIT_NETLIST)]
note "Limit netlist: [llength $limit_cells] cells a lane, [expr {[llength $limit_cells] * [llength $lanes]}] in all"

# Edits
# Each lane gets its own copy of the limit. Its inputs are the frozen D nets
# of the lane's ten registers, and its three outputs take over the D pins of
# the low three bits. Every new cell starts on the lane's bit-2 register.
global_route -start_incremental
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set added {}
set starts [dict create]
set touched_nets [dict create]
foreach lane $lanes {
    set nets [dict create]
    for {set bit 0} {$bit < 10} {incr bit} {
        set data [[word_register [expr {10 * $lane + $bit}]] findITerm D]
        set net [$data getNet]
        if {$net eq "NULL"} {
            error "ECO: D of word bit [expr {10 * $lane + $bit}] is not connected"
        }
        dict set nets "sample\[$bit\]" $net
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        set net [odb::dbNet_create $block "eco1_limit${lane}_bit${bit}"]
        dict set nets "low_bits\[$bit\]" $net
    }
    lassign [[word_register [expr {10 * $lane + 2}]] getLocation] start_x start_y
    foreach cell $limit_cells {
        lassign $cell master_name name pins
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "ECO: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master "eco1_limit${lane}[string map {_ {}} $name]"]
        foreach {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block "eco1_limit${lane}[string map {_ {} \[ {} \] {}} $net_name]"]
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        $inst setLocation $start_x $start_y
        $inst setPlacementStatus PLACED
        dict set starts [$inst getName] [list $start_x $start_y]
        lappend added $inst
    }
    for {set bit 0} {$bit < 3} {incr bit} {
        set data [[word_register [expr {10 * $lane + $bit}]] findITerm D]
        $data disconnect
        $data connect [dict get $nets "low_bits\[$bit\]"]
    }
    dict for {name net} $nets {
        dict set touched_nets [$net getName] $net
    }
}
note "Edits: [llength $added] cells added, 12 D pins moved to the limit outputs"

# Placement
# Fillers and decaps within 10 um of a new cell's start, in its row and two
# rows either side, make room. Every start cell is locked, so only the new
# cells move.
set reach [expr {round(10.0 * $dbu)}]
set rows [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set spaces {}
foreach inst $added {
    set box [$inst getBBox]
    lappend spaces [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $rows}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $rows}]]
}
set removed_fill {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] || ![dict exists $start_insts [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach space $spaces {
        lassign $space x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lassign [$inst getLocation] x y
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [dict get $starts [$inst getName]] start_x start_y
    set distance [expr {(abs($x - $start_x) + abs($y - $start_y)) / double($dbu)}]
    note [format "  %-24s %-16s at (%.2f %.2f), %.1f um from its register" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
    if {$distance > 20.0} {
        error "ECO: [$inst getName] was legalized [format %.1f $distance] um away from its register"
    }
}

# Routing
# Every net on a new cell is routed again: the twelve old D nets, the other
# lane bits that the limit reads, and the new nets.
foreach net [dict values $touched_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_limit_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {[file exists $::env(REPORTS_DIR)/6_eco_limit_drc.rpt] && [file size $::env(REPORTS_DIR)/6_eco_limit_drc.rpt] > 0} {
    error "ECO: routing violations remain, see $::env(REPORTS_DIR)/6_eco_limit_drc.rpt"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_limit_antennas.log]
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 3} {
    incr antenna_round
    note "Antennas: $antenna_nets nets break the rule, repair round $antenna_round"
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    repair_antennas
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set touched_nets [$net getName] $net
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
            }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_limit_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    if {[file exists $::env(REPORTS_DIR)/6_eco_limit_drc.rpt] && [file size $::env(REPORTS_DIR)/6_eco_limit_drc.rpt] > 0} {
        error "ECO: routing violations remain after antenna repair, see $::env(REPORTS_DIR)/6_eco_limit_drc.rpt"
    }
    set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_limit_antennas.log]
}
if {$antenna_nets > 0} {
    error "ECO: $antenna_nets antenna violations remain"
}

# Fill
# A removed filler or decap that overlaps no cell now goes back as it was,
# under its own name. The rest are the displaced ones, and the gaps they
# leave take plain fill cells.
proc overlaps_cell {x0 y0 x1 y1} {
    foreach inst $::added {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            return 1
        }
    }
    return 0
}
set displaced {}
foreach entry $removed_fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    if {[overlaps_cell $x $y $x1 $y1]} {
        lappend displaced $entry
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
set channel [open $::env(REPORTS_DIR)/6_eco_limit_displaced.txt w]
foreach entry $displaced {
    puts $channel [join $entry "\t"]
}
close $channel
note "Fill: [llength $removed_fill] filler and decap cells lifted, [llength $displaced] displaced and removed, the rest put back"

# Timing after the change
extract 6_eco_limit_1
note "Paths into the word register after the change (functional mode)"
note [format "%-8s %-6s %12s %12s" corner check "all 40 bits" "12 changed"]
foreach corner {slow fast} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        note [format "%-8s %-6s %12.4f %12.4f" $corner $check \
            [worst_slack $side $corner [data_pins $word_bits]] [worst_slack $side $corner [data_pins $changed_bits]]]
    }
}
report_checks -path_delay max -corner slow -to [data_pins $changed_bits] -group_path_count 12 -endpoint_path_count 1 \
    -format end > $::env(REPORTS_DIR)/6_eco_limit_paths_after.rpt
report_checks -path_delay max -corner slow -to [lindex [data_pins $changed_bits] 0] -fields {fanout cap slew} \
    -digits 3 > $::env(REPORTS_DIR)/6_eco_limit_path_bit0.rpt

# Hold in every mode
# The limit's paths must keep release 2.0's worst hold, 0.134 ns. Any that
# fall short get delay buffers on the limit's own nets, with every start cell
# locked.
set hold_target 0.134
set hold_misses {}
foreach mode {func capture shift} {
    read_constraints $mode
    foreach corner $::corners {
        set worst [worst_slack min $corner]
        set limit_worst [worst_slack min $corner [data_pins $changed_bits]]
        note [format "Hold in %s mode at %s: worst %.4f ns, limit paths %.4f ns" $mode $corner $worst $limit_worst]
        if {$limit_worst < $hold_target} {
            lappend hold_misses "$mode at $corner"
        }
    }
}
if {[llength $hold_misses]} {
    error "ECO: limit paths under $hold_target ns of hold in [join $hold_misses {, }]"
}
read_constraints func
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -hold 0.2 [ram_clock_pins]

set new_violations {}
foreach corner $::corners {
    foreach row [limit_rows $corner] {
        if {[lsearch -exact $electrical_before $row] < 0} {
            lappend new_violations $row
        }
    }
}
note "Electrical: [llength $electrical_before] slew, capacitance or fanout violations before, [llength $new_violations] new"
if {[llength $new_violations]} {
    error "ECO: new electrical violations: [join $new_violations {, }]"
}

# Slack before and after
set slack_losses {}
note [format "%-8s %-6s %10s %10s" corner check before after]
foreach corner $::corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set before [dict get $worst_before $corner $side]
        set after [worst_slack $side $corner]
        note [format "%-8s %-6s %10.4f %10.4f" $corner $check $before $after]
        if {$after < 0} {
            lappend slack_losses "$check at $corner"
        }
    }
}
note "Nets whose wires were removed and routed again: [dict size $touched_nets]; the router may move neighbouring wires as well"
close $report
if {[llength $slack_losses]} {
    error "ECO: negative slack on [join $slack_losses {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
