# Cell count and area of a synthesized netlist by unit

# Arguments: the netlist, then the Liberty files
set netlist [lindex $argv 0]
set libraries [lrange $argv 1 end]

# Cell areas from Liberty
set area [dict create]
foreach library $libraries {
    set channel [open $library]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell $name
        } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set area $cell $value
            set cell ""
        }
    }
    close $channel
}

# Instances by unit
# A unit is a top-level instance of mci_core, or of core_datapath inside it.
# Logic outside those instances counts under its module.
set channel [open $netlist]
set count [dict create]
set unit_area [dict create]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($} $line -> cell name]} {
        continue
    }
    if {![dict exists $area $cell]} {
        continue
    }
    set path [split $name .]
    if {[string match u_pad_* [lindex $path 0]]} {
        set unit pads
    } elseif {[lindex $path 0] ne "u_core" || [llength $path] < 3} {
        set unit mci_chip
    } elseif {[lindex $path 1] ne "u_datapath"} {
        set unit u_core.[lindex $path 1]
    } elseif {[llength $path] < 4} {
        set unit u_core.u_datapath
    } else {
        set unit u_core.u_datapath.[regsub {\[.*} [lindex $path 2] {}]
    }
    dict incr count $unit
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $area $cell]}]
}
close $channel

set total_cells 0
set total_area 0.0
puts [format "%-40s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts [format "%-40s %8d %12.1f" $unit [dict get $count $unit] [dict get $unit_area $unit]]
    if {$unit ne "pads"} {
        incr total_cells [dict get $count $unit]
        set total_area [expr {$total_area + [dict get $unit_area $unit]}]
    }
}
puts [format "%-40s %8d %12.1f" "core (without pads)" $total_cells $total_area]
