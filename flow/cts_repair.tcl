# Timing repair behind the clock tree

# Constraints again
# Read anew with the tree built, so that every budget sees its latencies.
# The constraints name their own files from the project's root.
set ::clock_tree_built 1
set flow_folder [pwd]
cd [file dirname [file dirname $::env(CHIP_SDC_FILE)]]
source $::env(CHIP_SDC_FILE)
cd $flow_folder
set_propagated_clock [all_clocks]

# Shift paths
# scan_en stays free in the flow, so that hold is repaired along the chains
# as well. Sign-off sets it in each mode.
unset_case_analysis [get_ports scan_en]

# RAM input hold
# Sign-off reads the RAMs' write-data hold up to 0.17 ns worse than the
# flow's estimate, so every repair from here on gets 0.15 ns more hold
# margin at the RAM clock pins alone.
proc ram_hold_margin {} {
    set_clock_uncertainty -hold 0.2 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
}
ram_hold_margin

estimate_parasitics -placement

# RAM clocks ahead of their read-data registers
# Each RAM's clock pin should lead its read-data registers by 0.3 to 0.8 ns
# at the slow corner, which leaves the read path its margin and covers part
# of the RAM's input hold. A delay cell goes before the register bank's
# clock gate while that advance is short, or before the RAM's clock pin where
# it is too long, sized to bring it nearest to 0.5 ns.
set lead_low 0.3
set lead_high 0.8
set ::lead_aim 0.5
set ::delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::clock_delays 0

proc ram_lead {ram registers} {
    set ram_clock [get_property [get_pins [get_full_name $ram]/A_CLK] arrival_max_rise]
    set total 0.0
    set pins [get_pins -of_objects $registers -filter "name == CLK"]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins] - $ram_clock}]
}

proc delay_clock_pin {pin ram registers} {
    set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
        -buffer_name clock_delay_$::clock_delays -net_name clock_delay_net_$::clock_delays]
    incr ::clock_delays
    set best ""
    foreach cell $::delay_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set lead [ram_lead $ram $registers]
        if {$best eq "" || abs($lead - $::lead_aim) < abs([lindex $best 1] - $::lead_aim)} {
            set best [list $cell $lead]
        }
    }
    replace_cell $buffer [lindex $best 0]
    estimate_parasitics -placement
    return [ram_lead $ram $registers]
}

set lead_file [open $::env(REPORTS_DIR)/4_cts_ram_clocks.rpt w]
puts $lead_file [format "%-44s %8s %8s" ram lead_ns final_ns]
foreach ram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set wrapper [regsub {[./]u_macro$} [get_full_name $ram] {}]
    set registers [get_cells -quiet "$wrapper.read_data*"]
    if {![llength $registers]} {
        utl::warn FLW 762 "No read-data registers beside [get_full_name $ram]."
        continue
    }
    set before [ram_lead $ram $registers]
    set lead $before
    for {set round 0} {$round < 3 && ($lead < $lead_low || $lead > $lead_high)} {incr round} {
        if {$lead < $lead_low} {
            set pin [get_pins $wrapper.u_capture_gate.u_cell/CLK]
        } else {
            set pin [get_pins [get_full_name $ram]/A_CLK]
        }
        set lead [delay_clock_pin $pin $ram $registers]
    }
    puts $lead_file [format "%-44s %8.3f %8.3f" [get_full_name $ram] $before $lead]
    if {$lead < $lead_low || $lead > $lead_high} {
        utl::warn FLW 760 [format "%s leads its read-data registers by %.3f ns." [get_full_name $ram] $lead]
    }
}
close $lead_file
utl::info FLW 761 "Clock tree: $::clock_delays delay cells on RAM and read-data register clocks."

# Video stream gates
# The input pad passes a falling edge about 0.6 ns slower than a rising one,
# so the falling-edge DDR capture flops reach their clock latest of all vid_clk
# port registers. The tree also balances each stream gate against the free
# branch with a long chain of inverters. The gate is taken off that chain at
# the earlier net of the same polarity nearest to stream_advance ahead, and
# the chain's cells that then drive nothing are removed.
set stream_advance 0.22

proc inverts {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

set stream_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_clock_control[./]u_gate_video_(prev|next|vector)[./]u_cell$} [$inst getName]]} {
        lappend stream_gates $inst
    }
}
foreach gate $stream_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set start [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set best ""
    set parity 0
    set upstream $net
    for {set level 0} {$level < 24} {incr level} {
        set driver ""
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            break
        }
        if {[inverts $driver]} {
            set parity [expr {1 - $parity}]
        }
        set upstream [[$driver findITerm A] getNet]
        if {$parity == 0} {
            set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
            if {$best eq "" || abs($start - $arrival - $stream_advance) < abs($start - [lindex $best 1] - $stream_advance)} {
                set best [list $upstream $arrival]
            }
        }
    }
    if {$best eq ""} {
        utl::warn FLW 764 "No earlier clock net for [$gate getName]."
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    set removed 0
    while {[llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    estimate_parasitics -placement
    utl::info FLW 765 [format "%s moved from %.3f to %.3f ns, %d chain cells removed." [$gate getName] $start [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] $removed]
}

# Video DDR output
# The tree has now connected the launch registers, their clock inverters and
# the forwarded clock's delay, which are held from here on as the output
# cells are. The tree step clones clock inverters under new names, so each
# falling-edge register's inverter is found as the driver of its clock pin.
# Each cell's leaf and latency go to a report, since the window at the pins
# rests on their common path.
set ddr_launch [get_cells {u_core.u_ddr_out.g_bit*.rise_launch* u_core.u_ddr_out.g_bit*.fall_launch*}]
set ddr_inverters {}
foreach pin [get_pins -of_objects [get_cells u_core.u_ddr_out.g_bit*.fall_launch*] -filter "name == CLK"] {
    lappend ddr_inverters [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}
set ddr_clocked [concat $ddr_launch $ddr_inverters [get_cells u_core.u_ddr_clock.u_delay]]
if {[llength $ddr_clocked] != 34} {
    utl::error FLW 772 "DDR output: [llength $ddr_clocked] of 34 clocked cells found."
}
set_dont_touch $ddr_clocked
set ddr_file [open $::env(REPORTS_DIR)/4_cts_ddr_out.rpt w]
puts $ddr_file [format "%-48s %-36s %8s" pin leaf latency_ns]
foreach pin [get_pins -of_objects $ddr_clocked -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    puts $ddr_file [format "%-48s %-36s %8.3f" [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]] \
        [get_property $pin arrival_max_rise]]
}
close $ddr_file

# Repair
repair_timing_helper

# Test clocking
# In the test modes every domain runs on clk_core through the test muxes,
# so the paths between domains, which the functional mode bounds without a
# hold check, are held to scan_clk there. Hold is repaired once more under
# the capture mode's constraints, and the functional ones are read again
# after it.
proc read_constraints {mode} {
    set ::SIGNOFF_MODE $mode
    set flow_folder [pwd]
    cd [file dirname [file dirname $::env(CHIP_SDC_FILE)]]
    source $::env(CHIP_SDC_FILE)
    cd $flow_folder
    set_propagated_clock [all_clocks]
}
# Cells stay where they are, since moving them also shifted the video
# tree's port registers.
read_constraints capture
ram_hold_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
read_constraints func
unset_case_analysis [get_ports scan_en]
ram_hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Worst paths by clock and corner
set summary $::env(REPORTS_DIR)/4_cts_summary.rpt
set paths $::env(REPORTS_DIR)/4_cts_paths.rpt
file delete $summary $paths
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end >> $summary
        report_checks -path_delay $side -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} >> $paths
    }
}
report_wns -max >> $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary
