# Motion-compensated interpolator chip

# Mode
# Sign-off sets SIGNOFF_MODE to func, shift or capture. Synthesis and the
# layout flow read the functional mode. Paths count from the project's root.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "mci_chip.sdc: unknown mode $mode"
}

source constraints/clocks.sdc
source constraints/ports.sdc
if {$mode eq "func"} {
    source constraints/video.sdc
    source constraints/spi.sdc
    source constraints/crossings.sdc
}
source constraints/test.sdc

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
