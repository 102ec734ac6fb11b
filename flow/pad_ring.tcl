# Pad ring of mci_chip

source $::env(FLOW_SCRIPTS)/outline.tcl

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $outline::pad_height
make_fake_io_site -name IOLibCSite -width $outline::pad_height -height $outline::pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $outline::seal_ring

# Pads by name
# Every pad is an instance u_pad_<port>, with bus bits as u_pad_<port>_<bit>
# and supplies as u_pad_<net>_<side><n>. The name after u_pad_ is the key.
set pads [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    if {![regexp {(?:^|[./])u_pad_([A-Za-z0-9_]+)(?:[./]|$)} [$inst getName] -> key]} {
        utl::error FLW 700 "Pad [$inst getName] ($master) is not named u_pad_<port>."
    }
    dict set pads $key $inst
}
set pad_insts [dict values $pads]
utl::info FLW 704 "Pad ring: [dict size $pads] pads."

# Takes the pad instances that match the patterns out of the caller's pads,
# each pattern's pads with the highest bus bit first
proc take_pads {patterns} {
    upvar 1 pads pads
    set insts {}
    foreach pattern $patterns {
        set found {}
        foreach key [dict keys $pads] {
            if {[regexp "^${pattern}\$" $key]} {
                set bit [expr {[regexp {_(\d+)$} $key -> number] ? $number : -1}]
                lappend found [list $bit $key]
            }
        }
        if {![llength $found]} {
            utl::error FLW 701 "No pad matches $pattern."
        }
        foreach item [lsort -integer -decreasing -index 0 $found] {
            set key [lindex $item 1]
            lappend insts [dict get $pads $key]
            dict unset pads $key
        }
    }
    return $insts
}

# Spreads the pads evenly between two places along a row. The lists read
# north to south and west to east; west and east rows run south to north.
proc place_run {row start end patterns} {
    upvar 1 pads pads
    set insts [take_pads $patterns]
    if {$row in {IO_WEST IO_EAST}} {
        set insts [lreverse $insts]
    }
    set count [llength $insts]
    set gap [expr {($end - $start - $count * $outline::pad_width) / ($count + 1)}]
    if {$gap < 1.0} {
        utl::error FLW 702 "$count pads do not fit between $start and $end on $row."
    }
    set location [expr {$start + $gap}]
    foreach inst $insts {
        place_pad -row $row -location [expr {floor($location)}] [$inst getName]
        set location [expr {$location + $outline::pad_width + $gap}]
    }
}

set row_start $outline::pad_depth
set row_end [expr {$outline::die_side - $outline::pad_depth}]

# West, north to south: previous stream, core supplies, clock and vectors,
# I/O supplies, next stream
place_run IO_WEST $row_start $row_end {
    vin_prev_[0-9]+ vin_prev_ctl vdd_w[0-9] vss_w[0-9]
    clk_vid_in vin_vec_[0-9]+ vin_vec_ctl iovdd_w[0-9] iovss_w[0-9]
    vin_next_[0-9]+ vin_next_ctl
}

# East, north to south: supplies, then the output stream level with the
# spine and its clock in the middle, then supplies
set output_start [expr {$outline::spine_bottom - 100.0}]
set output_end [expr {$outline::spine_top + 100.0}]
place_run IO_EAST $output_end $row_end {vdd_e0 vss_e0 iovdd_e0 iovss_e0}
place_run IO_EAST $output_start $output_end {vout_ctl vout_data_[5-9] clk_vid_out vout_data_[0-4]}
place_run IO_EAST $row_start $output_start {iovss_e1 iovdd_e1 vss_e1 vdd_e1}

# North, west to east: SPI, the core clock between core supplies, reset,
# I/O supplies
place_run IO_NORTH $row_start $row_end {
    spi_miso spi_mosi spi_cs_n clk_spi vdd_n0 clk_core vss_n0 rst_n iovdd_n0 iovss_n0
}

# South, west to east: scan inputs, test controls around the supplies, scan
# outputs
place_run IO_SOUTH $row_start $row_end {
    scan_in_[0-9]+ test_mode vdd_s0 iovdd_s0 iovss_s0 vss_s0 scan_en scan_out_[0-9]+
}

if {[dict size $pads]} {
    utl::error FLW 703 "Pads without a place in the ring: [dict keys $pads]"
}

# Corners, fillers and bond pads
# Fillers close every gap, so no two supply pads abut.
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$outline::bond_pad}]] \
    [lmap inst $pad_insts { $inst getName }]
remove_io_rows
global_connect
