# Switching between the func, capture and shift constraints

proc ram_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"
}

# Clean state
# Reading one mode over another keeps whatever the second does not set
# again, such as capture's case analysis on rst_n under the functional
# constraints. Deleting every clock also removes their uncertainty and
# propagation, every port delay and every exception that names only clocks.
# The port exceptions, case analysis, derates and the flow's own uncertainty
# at the RAM clock pins are removed here as well. Drivers and loads are the
# same in every mode and are simply set again.
proc clear_constraints {} {
    delete_clock -all
    unset_case_analysis [all_inputs]
    unset_path_exceptions -from [all_inputs]
    unset_clock_uncertainty [ram_clock_pins]
    unset_timing_derate
}

# The constraints name their own files from the project's root.
proc switch_mode {mode} {
    clear_constraints
    set ::SIGNOFF_MODE $mode
    set flow_folder [pwd]
    cd [file dirname [file dirname $::env(CHIP_SDC_FILE)]]
    source $::env(CHIP_SDC_FILE)
    cd $flow_folder
    set_propagated_clock [all_clocks]
    if {$::SIGNOFF_MODE eq "func"} {
        check_func_state
    }
}

# Functional state check
# The first functional read of a session is kept as write_sdc writes it, and
# every later one must give the same commands, in any order. A difference
# stops the stage.
proc constraint_commands {} {
    set file $::env(OBJECTS_DIR)/constraint_state.sdc
    write_sdc -no_timestamp $file
    set channel [open $file]
    set commands {}
    set command ""
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1]
            continue
        }
        append command $line
        if {[string trim $command] ne ""} {
            lappend commands $command
        }
        set command ""
    }
    close $channel
    file delete $file
    lsort $commands
}

proc check_func_state {} {
    set commands [constraint_commands]
    if {![info exists ::func_reference]} {
        set ::func_reference $commands
        utl::info FLW 781 "Functional constraints kept for the mode check: [llength $commands] commands."
        return
    }
    set left_over {}
    foreach command $commands {
        if {$command ni $::func_reference} {
            lappend left_over $command
        }
    }
    set missing {}
    foreach command $::func_reference {
        if {$command ni $commands} {
            lappend missing $command
        }
    }
    if {![llength $left_over] && ![llength $missing]} {
        utl::info FLW 782 "Functional constraints read again equal the first read ([llength $commands] commands)."
        return
    }
    foreach command [lrange $left_over 0 19] {
        puts "left over: [string range $command 0 199]"
    }
    foreach command [lrange $missing 0 19] {
        puts "missing: [string range $command 0 199]"
    }
    utl::error FLW 780 "Functional constraints read again differ from the first read\
        ([llength $left_over] left over, [llength $missing] missing)."
}
