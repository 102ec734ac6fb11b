# Global route judged before detailed routing

# Detailed routing starts only from a global route that fits the real
# tracks and has timing nearly met. A miss past the limits below stops make here, so
# that the cause is mended before the long step.
set setup_limit -0.1
set hold_limit 0.0

# The forwarded video clock is judged apart. Its generated clock takes a
# latency through the output mux's select that mixes edges, so its slacks
# here are not those of the pins (see the run records).
set judged_apart {vid_out_clk}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set summary $::env(REPORTS_DIR)/5_1_grt_summary.rpt
set channel [open $summary w]
set failures {}

# Overflow
# The router reports overflow against the capacity that the layer
# adjustments leave, and apart from that the gcell edges that are short of
# real tracks. Only the latter stops detailed routing, which may use the
# reserve. Both figures come from the last route, full or incremental.
set adjusted ""
set short ""
set log [open $::env(LOG_DIR)/5_1_grt.log]
while {[gets $log line] >= 0} {
    if {[regexp {GRT-9038\] Overflow: (\d+) tracks on \d+ gcell edges, (\d+) edges short of tracks} $line -> tracks edges]} {
        set adjusted $tracks
        set short $edges
    } elseif {[regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} $line -> tracks]} {
        set adjusted $tracks
        set short 0
    } elseif {[regexp {^global_route -end_incremental} $line]} {
        set adjusted 0
        set short 0
    }
}
close $log
puts $channel "overflow $adjusted tracks over the adjusted capacity, $short gcell edges short of tracks"
puts "Overflow: $adjusted tracks over the adjusted capacity, $short gcell edges short of tracks."
if {$short eq ""} {
    lappend failures "no overflow figure in 5_1_grt.log"
} elseif {$short > 0} {
    lappend failures "$short gcell edges are short of tracks"
}

# Timing by corner and clock
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set limit [expr {$side eq "max" ? $setup_limit : $hold_limit}]
        foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
            set clock [get_property $path endpoint_clock]
            set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
            set slack [get_property $path slack]
            set line [format "%-5s %-4s %-12s %8.3f  %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $clock_name $slack [get_full_name [get_property $path endpoint]]]
            puts $line
            puts $channel $line
            if {$slack < $limit && $clock_name ni $judged_apart} {
                lappend failures [format "%s at the %s corner misses by %.3f ns on %s" [expr {$side eq "max" ? "setup" : "hold"}] $corner [expr {-$slack}] $clock_name]
            }
        }
    }
}
close $channel

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "Global route judged fit for detailed routing."
