# Common-path credit of the video DDR output stage
# Run as: CORNER=slow openroad -no_init -exit tests/ddr_out_crpr/crpr.tcl
# (CORNER is slow, typ or fast; slow by default)

set here [file dirname [file normalize [info script]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries of the corner, cells and pads
set names [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
} $corner]
foreach name $names {
    read_liberty $platform/lib/$name.lib
}
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io} {
    read_lef $platform/lef/$lef.lef
}

read_verilog $here/stage.v
link_design ddr_stage
read_sdc $here/stage.sdc

# Worst path of each edge, with both clock paths
foreach side {max min} {
    foreach edge {rise fall} {
        report_checks -path_delay $side -from [get_cells u_${edge}_launch_*] -to [get_ports vout*] \
            -format full_clock_expanded -digits 3
    }
}

# Slack by edge
proc worst {side from} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -from $from -to [get_ports vout*] -group_path_count 100] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
foreach edge {rise fall} {
    puts [format "%s %s-edge launch: setup %.3f ns, hold %.3f ns" $corner $edge \
        [worst max [get_cells u_${edge}_launch_*]] [worst min [get_cells u_${edge}_launch_*]]]
}
