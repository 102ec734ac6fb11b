# Placement report and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set summary $::env(REPORTS_DIR)/3_3_place_summary.rpt
set paths $::env(REPORTS_DIR)/3_3_place_paths.rpt
set constraints $::env(REPORTS_DIR)/3_3_place_constraints.rpt
file delete $summary $paths

# Area
report_design_area
report_design_area >> $summary

# Timing by corner and clock
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        puts "== $corner $side"
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end >> $summary
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} >> $paths
    }
}
report_wns -max
report_tns -max
report_worst_slack -min
report_wns -max >> $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary

# Checks that stop the flow
# Gaps in the constraints, loops, unclocked registers, constraints that
# match nothing and open supply pins
set failures {}

# Constraints
# A forwarded clock's own port is the source of its clock, not an endpoint
# that lacks a constraint.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $constraints
set channel [open $constraints]
set gaps {}
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> warning]} {
        set heading $warning
    } elseif {[regexp {^\s+(\S+)} $line -> name] && $name ni $clock_ports} {
        lappend gaps "$heading $name"
    }
}
close $channel
foreach gap $gaps {
    puts $gap
}
if {[llength $gaps]} {
    lappend failures "[llength $gaps] gaps in the constraints (see [file tail $constraints])"
}

# Constraints that match nothing, as the flow first read them
set log [file join $::env(LOG_DIR) 1_synth.log]
set channel [open $log]
set unmatched 0
while {[gets $channel line] >= 0} {
    if {[regexp {(port|pin|cell|net|instance|clock) '.*' not found|does nothing} $line]} {
        puts $line
        incr unmatched
    }
}
close $channel
if {$unmatched} {
    lappend failures "$unmatched constraints match nothing (see [file tail $log])"
}

# Supply pins
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net: $message"
    }
}

# DEF for sign-off's early check
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# Timing after repair
# The resize stage buffers long wires and repairs setup before detailed
# placement. Doing the same here, without writing the database, shows how
# far the placement is from closing. The forwarded clock's own path is timed
# only once the tree is built, so vid_out_clk reads far too late before it.
repair_design
repair_timing -setup -skip_last_gasp
puts "== after repair (not saved)"
set channel [open $summary a]
puts $channel "== after repair (not saved)"
close $channel
foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end >> $summary
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "Placement checks passed."
