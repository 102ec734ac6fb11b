# Procedures shared by the ECO stages on a routed layout

# Design at the sign-off corners
set ::corners {slow typical fast}
proc read_corner_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_report {file} {
    set ::report [open $file w]
}
proc note {line} {
    puts $::report $line
    flush $::report
    puts $line
}

# Extraction
# Each round writes a DEF that OpenRCX extracts with the kit's rules in a
# session of its own, and every corner reads its own SPEF.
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
source $::env(FLOW_SCRIPTS)/modes.tcl
proc read_constraints {mode} {
    switch_mode $mode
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

# Electrical limits
# Slew, capacitance and fanout violators at one corner, as rows to compare
# before and after a change. Pad pins on the board side are held to the pads'
# tables by sign-off and are left out.
proc limit_rows {corner file} {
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

# Hold, setup and electrical rows of the whole design in every mode
proc timing_summary {} {
    set summary [dict create]
    foreach mode {func capture shift} {
        read_constraints $mode
        foreach corner $::corners {
            foreach side {max min} {
                dict set summary $mode $corner $side [worst_slack $side $corner]
            }
        }
    }
    read_constraints func
    return $summary
}

# Wire shapes of a routed net
# A path's segments run between its points and reach past each end by half
# the width, or by the extension that a point gives. A patch rectangle sits
# at the last point.
proc segment_box {width x0 y0 ext0 x1 y1 ext1} {
    set half [expr {$width / 2}]
    if {$ext0 < 0} {
        set ext0 $half
    }
    if {$ext1 < 0} {
        set ext1 $half
    }
    if {$x0 == $x1} {
        set low [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        set low_ext [expr {$y0 <= $y1 ? $ext0 : $ext1}]
        set high_ext [expr {$y0 <= $y1 ? $ext1 : $ext0}]
        return [list [expr {$x0 - $half}] [expr {$low - $low_ext}] [expr {$x0 + $half}] [expr {$high + $high_ext}]]
    } elseif {$y0 == $y1} {
        set low [expr {min($x0, $x1)}]
        set high [expr {max($x0, $x1)}]
        set low_ext [expr {$x0 <= $x1 ? $ext0 : $ext1}]
        set high_ext [expr {$x0 <= $x1 ? $ext1 : $ext0}]
        return [list [expr {$low - $low_ext}] [expr {$y0 - $half}] [expr {$high + $high_ext}] [expr {$y0 + $half}]]
    } else {
        error "ECO: diagonal segment ($x0 $y0) to ($x1 $y1)"
    }
}

proc net_shapes {net} {
    set shapes {}
    set rule [$net getNonDefaultRule]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    while {1} {
        set opcode [$decoder next]
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set point {}
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] x y
                    set ext -1
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {[llength $point]} {
                    set width [$layer getWidth]
                    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                        set width [[$rule getLayerRule $layer] getWidth]
                    }
                    lassign $point px py pext
                    if {$px != $x || $py != $y} {
                        lappend shapes [list wire $layer {*}[segment_box $width $px $py $pext $x $y $ext]]
                    }
                }
                set point [list $x $y $ext]
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $point x y
                lappend shapes [list via $via $x $y]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                set point [list $x $y -1]
            }
            8 {
                lassign [$decoder getRect] left bottom right top
                lassign $point x y
                lappend shapes [list wire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}]]
            }
            9 - 10 - 11 {
            }
            12 {
                break
            }
            default {
                error "ECO: unknown wire opcode $opcode on [$net getName]"
            }
        }
    }
    return $shapes
}


# Port registers' guarded pins
# The clock, data and output pins of the DDR capture and launch registers,
# and every pin of their pad-side buffers, on routed nets of 16 pins or fewer.
proc guarded_pins {inst} {
    set pins {}
    set buffer [string match ddr_side_* [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {!$buffer && [[$iterm getMTerm] getName] ni {CLK D Q Q_N}} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 16} {
            continue
        }
        lappend pins $iterm
    }
    return $pins
}
