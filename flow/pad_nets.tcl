# Pad inputs ahead of set and reset pins

# An input pad's core-side output drives the wire to the first cell alone,
# and where a RAM lies between the pad and the nearest rows that wire is some
# 350 um long. Crosstalk on it could pulse a set or reset, and spi_cs_n, for
# one, clears the SPI port while high. Each input pad whose net leads to a
# set or reset pin, through any logic and in any mode, therefore drives one
# sg13g2_buf_16 on the free site nearest the pad, whose large input holds the
# wire. The net keeps three times each layer's spacing, and the net and the
# buffer are held, so that no later repair adds cells to the net or sizes the
# buffer down. Sourced at the end of the clock-tree step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
create_ndr -name pad_input_space -spacing {Metal2:Metal5 *3}

# Nets in the fan-in of set and reset pins, whatever the case analysis
set reset_fanin [dict create]
foreach net [get_nets -quiet -of_objects [get_fanin -to [all_registers -async_pins] -flat -trace_arcs all]] {
    dict set reset_fanin [get_full_name $net] 1
}

set core [$block getCoreArea]
set pad_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
        continue
    }
    set output [$inst findITerm p2c]
    set net [$output getNet]
    if {$net eq "NULL" || ![dict exists $reset_fanin [$net getName]]} {
        continue
    }

    # The buffer starts at the point of the core nearest the pad's output,
    # and legalization takes it to the nearest free site.
    set box [$output getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    regsub {^u_pad_(.*)\.u_cell$} [$inst getName] {\1} pad_name
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name pad_input_$pad_name -net_name pad_input_net_$pad_name
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$buffer getMaster] getName] ne "sg13g2_buf_16"} {
        utl::error FLW 785 "[$inst getName]: no buffer alone on the pad's net after insertion."
    }
    assign_ndr -ndr pad_input_space -net [$net getName]
    lappend held [list $inst $net $buffer]
    incr pad_buffers
}
if {!$pad_buffers} {
    utl::error FLW 786 "No input pad leads to a set or reset pin."
}

detailed_placement
check_placement -verbose
foreach entry $held {
    lassign $entry inst net buffer
    $net setDoNotTouch 1
    $buffer setDoNotTouch 1
    set from [[$inst findITerm p2c] getBBox]
    set to [[$buffer findITerm A] getBBox]
    set distance [expr {(abs([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) \
        + abs([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax])) / 2.0 / $dbu}]
    utl::info FLW 787 [format "%s drives %s alone, %.1f um away, on a net at three times the spacing." \
        [$inst getName] [$buffer getName] $distance]
}
estimate_parasitics -placement
