# Functional constraints after the test modes against the first read

source $::env(FLOW_SCRIPTS)/modes.tcl

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(MODE_CHECK_ODB)

switch_mode func

# Switches
# MODE_CHECK_SWITCH=source replays the switch as the flow made it before,
# each mode sourced over the one before. That functional state keeps
# capture's case analysis on rst_n, and the check must stop on it.
proc source_mode {mode} {
    set ::SIGNOFF_MODE $mode
    set flow_folder [pwd]
    cd [file dirname [file dirname $::env(CHIP_SDC_FILE)]]
    source $::env(CHIP_SDC_FILE)
    cd $flow_folder
    set_propagated_clock [all_clocks]
}

switch $::env(MODE_CHECK_SWITCH) {
    clean {
        foreach mode {capture func shift func capture shift func} {
            switch_mode $mode
        }
    }
    source {
        source_mode capture
        source_mode func
        check_func_state
    }
    default {
        utl::error FLW 783 "Unknown MODE_CHECK_SWITCH $::env(MODE_CHECK_SWITCH)."
    }
}
utl::info FLW 784 "Mode switches ($::env(MODE_CHECK_SWITCH)) leave the functional constraints as first read."
