# Crosstalk onto set, reset and RAM pins of a routed layout, one corner a session

set corner $::env(NOISE_CORNER)
set out $::env(NOISE_OUT)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_def $::env(NOISE_DEF)
set block [ord::get_db_block]

# Constraints
# The layout's SDC names the slow library in its set_driving_cell lines,
# and the typical and fast sessions do not load that library. We read a
# copy without the -library option, so the board driver comes from the
# corner's own library.
set channel [open $::env(NOISE_SDC)]
set sdc [read $channel]
close $channel
regsub -all {(set_driving_cell) -library \S+} $sdc {\1} sdc
set channel [open $out.sdc w]
puts -nonewline $channel $sdc
close $channel
read_sdc $out.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner $corner $::env(NOISE_SPEF)

# Pins at risk
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
}
proc risk_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[dict exists $::async_pins [get_full_name $pin]]
                || [get_property $inst is_memory] || [get_property $inst is_macro]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}
proc driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        return "[get_full_name $port] port"
    }
    return "none"
}

# Parasitics
# A net into a set, reset or RAM pin that the extraction missed would be
# judged on estimates, so it stops the check.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        error "noise: unparsed line of report_parasitic_annotation: $line"
    }
    set objects [get_pins -quiet $name]
    if {![llength $objects]} {
        set objects [get_ports -quiet $name]
    }
    if {![llength $objects]} {
        error "noise: report_parasitic_annotation names $name, which is neither pin nor port"
    }
    # An open pin, such as a spare cell's output, has the net NULL and is skipped.
    set net [get_nets -quiet -of_objects $objects]
    if {$net ni {"" NULL} && [llength [risk_pins $net]]} {
        error "noise: net [get_full_name $net] into [lindex [risk_pins $net] 0] has no parasitics"
    }
}

# Check
# laypnr judges crosstalk onto these pins only inside its repairs
# (RSZ-9970 to RSZ-9973), so repair_design runs in a trial that end_trial
# -undo takes back. Every line that it prints must parse, and a message
# that is new to this script stops the check.
set other_messages {RSZ-0034 RSZ-0036 RSZ-0038 RSZ-0039 RSZ-9910 RSZ-9912 RSZ-9914 RSZ-9982 RSZ-9984
    GRT-1347 STA-3366 STA-3438 LPN-0037}
proc parse_repair {text} {
    set result [dict create ran 0 found 0 warned 0 warned_net "" figure "" slow_pins 0 slow_pin "" slew "" aim "" edges 0]
    set final_row 0
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [regexp {^Iteration \|} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^\s+(\d+|final) \|} $line -> row]} {
            if {$row eq "final"} {
                set final_row 1
            }
            continue
        }
        if {![regexp {^\[(INFO|WARNING)\s+([A-Z]+-\d+)\] (.*)$} $line -> severity code message]} {
            error "noise: unparsed line of repair_design: $line"
        }
        switch -- $code {
            RSZ-9970 {
                if {![regexp {^Found (\d+) net\(s\) ahead of set or reset pins or into blocks that switching neighbours could flip\.$} \
                        $message -> count]} {
                    error "noise: unparsed RSZ-9970: $line"
                }
                dict set result found $count
            }
            RSZ-9971 {
                if {![regexp {^Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply\. } \
                        $message -> count net figure]} {
                    error "noise: unparsed RSZ-9971: $line"
                }
                dict set result warned $count
                dict set result warned_net $net
                dict set result figure $figure
            }
            RSZ-9972 {
                if {![regexp {^Found (\d+) net\(s\) into or over blocks that need sharper edges\.$} $message -> count]} {
                    error "noise: unparsed RSZ-9972: $line"
                }
                dict set result edges $count
            }
            RSZ-9973 {
                if {![regexp {^Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: (\S+) has ([0-9.]+), where repairs aim under ([0-9.]+)\. } \
                        $message -> count pin slew aim]} {
                    error "noise: unparsed RSZ-9973: $line"
                }
                dict set result slow_pins $count
                dict set result slow_pin $pin
                dict set result slew $slew
                dict set result aim $aim
            }
            LPN-0001 {
                if {![regexp {^repair_design: wall } $message]} {
                    error "noise: unparsed LPN-0001: $line"
                }
                dict set result ran 1
            }
            default {
                if {$code ni $::other_messages} {
                    error "noise: message $code is new to this check: $line"
                }
            }
        }
    }
    if {![dict get $result ran] || !$final_row} {
        error "noise: repair_design printed no final row or no run time, so the check did not run"
    }
    return $result
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [list [[$iterm getMTerm] getName] [$iterm isOutputSignal] [$net getName]]
        }
    }
    return $nets
}

# The repair's own cures are kept as text by the net that they changed,
# and as rows of $out.cures with the places of its buffers, for the mend
# of the spare-cell stage.
set start_cells [snapshot]
begin_trial
tee -variable repair_text -quiet {repair_design}
set cures [dict create]
set cure_rows {}
set dbu [$block getDbUnitsPerMicron]
dict for {name master} [snapshot] {
    if {![dict exists $start_cells $name]} {
        set inst [$block findInst $name]
        set input ""
        set loads {}
        foreach entry [signal_nets $inst] {
            lassign $entry pin is_output net_name
            if {$is_output} {
                foreach iterm [[$block findNet $net_name] getITerms] {
                    if {![$iterm isOutputSignal]} {
                        lappend loads [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    }
                }
            } else {
                set input $net_name
            }
        }
        dict lappend cures $input "buffer $master ([string map {\\ {}} $name]) for [join $loads { }]"
        lassign [$inst getLocation] x y
        lappend cure_rows [list [string map {\\ {}} $input] buffer $master [format %.3f [expr {double($x) / $dbu}]] \
            [format %.3f [expr {double($y) / $dbu}]] [join $loads " "]]
    } elseif {[dict get $start_cells $name] ne $master} {
        foreach entry [signal_nets [$block findInst $name]] {
            dict lappend cures [lindex $entry 2] "[string map {\\ {}} $name] [dict get $start_cells $name] to $master"
            lappend cure_rows [list [string map {\\ {}} [lindex $entry 2]] resize [string map {\\ {}} $name] [dict get $start_cells $name] $master]
        }
    }
}
end_trial -undo
set channel [open $out.repair.log w]
puts -nonewline $channel $repair_text
close $channel
set check [parse_repair $repair_text]
set end_cells [snapshot]
if {[dict size $end_cells] != [dict size $start_cells]} {
    error "noise: the trial left [dict size $end_cells] cells of [dict size $start_cells]"
}
dict for {name master} $start_cells {
    if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $master} {
        error "noise: the trial left $name changed"
    }
}

# Nets that the repair counts
# RSZ-9970 gives a count alone. set_dont_touch takes a net out of that
# count, so each net that the trial changed, and the warned net, is tried
# alone under it first. A net that the repair splits is counted once for
# each part, so a net is named with the whole drop that it gives.
proc count_without {nets} {
    begin_trial
    set_dont_touch $nets
    tee -variable text -quiet {repair_design}
    end_trial -undo
    unset_dont_touch $nets
    return [dict get [parse_repair $text] found]
}

proc name_net {net_name drop} {
    if {$drop < 0} {
        error "noise: set_dont_touch on $net_name raised the count by [expr {-$drop}]"
    }
    if {$drop > 0} {
        lappend ::at_risk $net_name
        incr ::accounted $drop
        if {$drop > 1} {
            puts "noise: $net_name takes $drop out of the count of RSZ-9970"
        }
    }
}

set candidates {}
foreach net_name [concat [dict keys $cures] [dict get $check warned_net]] {
    if {$net_name ne "" && [$block findNet $net_name] ne "NULL" && $net_name ni $candidates} {
        lappend candidates $net_name
    }
}
set found [dict get $check found]
set at_risk {}
set accounted 0
if {$found} {
    foreach net_name $candidates {
        name_net $net_name [expr {$found - [count_without [get_nets $net_name]]}]
    }
}

# Other nets ahead of the pins
# When the first candidates fall short, every other net in the fan-in of a
# set, reset or RAM pin is searched in groups. A group whose count drops is
# halved, and its second half is given the rest of the group's drop.
set pool [dict create]
if {$accounted < $found} {
    set memory_cells [get_cells -quiet -filter "is_memory == 1 || is_macro == 1" *]
    set pins [concat [all_registers -async_pins] [get_pins -quiet -of_objects $memory_cells -filter "direction == input"]]
    foreach net [get_nets -quiet -of_objects [get_fanin -to $pins -flat]] {
        set net_name [[sta::sta_to_db_net $net] getName]
        if {$net_name ni $candidates} {
            dict set pool $net_name $net
        }
    }
}
set trials 0
if {[dict size $pool]} {
    set groups [list [list [dict keys $pool] [expr {$found - [count_without [dict values $pool]]}]]]
    incr trials
    while {[llength $groups]} {
        set groups [lassign $groups group]
        lassign $group names drop
        if {$drop < 0 || $drop > $found} {
            error "noise: set_dont_touch on [llength $names] nets changed the count of $found by $drop"
        }
        if {$drop == 0} {
            continue
        }
        if {[llength $names] == 1} {
            name_net [lindex $names 0] $drop
            continue
        }
        set half [expr {[llength $names] / 2}]
        set first [lrange $names 0 $half-1]
        set first_drop [expr {$found - [count_without [lmap name $first {dict get $pool $name}]]}]
        incr trials
        lappend groups [list $first $first_drop] [list [lrange $names $half end] [expr {$drop - $first_drop}]]
    }
    puts "noise: $trials group trials over [dict size $pool] nets in the fan-in of set, reset and RAM pins"
}
if {$accounted != $found} {
    error "noise: RSZ-9970 counts $found nets, of which $accounted were found by name"
}

# The drops are added up as if each net left the count on its own, so the
# named nets are tried once more together and must leave none.
if {$found} {
    set left [count_without [lmap net_name $at_risk {get_nets $net_name}]]
    if {$left} {
        error "noise: with all [llength $at_risk] named nets under set_dont_touch, RSZ-9970 still counts $left of $found"
    }
}

# Summary
set channel [open $out.cures w]
foreach row $cure_rows {
    puts $channel [join $row "\t"]
}
close $channel
set channel [open $out.tsv w]
puts $channel [join {corner kind net driver figure pins cure} "\t"]
foreach net_name $at_risk {
    set net [get_nets $net_name]
    set pins [risk_pins $net]
    set kind [expr {[llength $pins] ? "ram" : "other"}]
    foreach pin $pins {
        if {[dict exists $async_pins $pin]} {
            set kind "set/reset"
        }
    }
    set figure "-"
    if {$net_name eq [dict get $check warned_net]} {
        set figure [dict get $check figure]
    }
    set cure "-"
    if {[dict exists $cures $net_name]} {
        set cure [join [dict get $cures $net_name] "; "]
    }
    puts $channel [join [list $corner $kind [get_full_name $net] [driver $net] $figure [join $pins " "] $cure] "\t"]
}
if {[dict get $check warned_net] ne "" && [dict get $check warned_net] ni $at_risk} {
    set net [get_nets [dict get $check warned_net]]
    puts $channel [join [list $corner "set/reset" [dict get $check warned_net] [driver $net] [dict get $check figure] \
        [join [risk_pins $net] " "] "-"] "\t"]
}
if {[dict get $check slow_pins]} {
    set pin [get_pins [dict get $check slow_pin]]
    set net [get_nets -of_objects $pin]
    puts $channel [join [list $corner "ram slew" [get_full_name $net] [driver $net] \
        "[dict get $check slew] ns, aim [dict get $check aim]" [dict get $check slow_pin] "-"] "\t"]
}
set counts "[dict get $check found] net(s) found, [dict get $check warned] over the warning, [dict get $check slow_pins] RAM pin(s) over their slew aim, [dict get $check edges] net(s) short of sharper edges"
if {[dict get $check found] || [dict get $check warned] || [dict get $check slow_pins]} {
    puts $channel "verdict\t$corner\tfail\t$counts"
} else {
    puts $channel "verdict\t$corner\tpass\t$counts"
}
close $channel
puts "noise at $corner: $counts"
