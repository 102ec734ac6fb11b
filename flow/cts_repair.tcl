# Timing repair behind the clock tree

source $::env(FLOW_SCRIPTS)/modes.tcl

# Constraints again
# Read anew with the tree built, so that every budget sees its latencies.
set ::clock_tree_built 1
switch_mode func

# Shift paths
# scan_en stays free in the flow, so that hold is repaired along the chains
# as well. Sign-off sets it in each mode.
unset_case_analysis [get_ports scan_en]

# RAM input hold
# Sign-off reads the RAMs' write-data hold up to 0.17 ns worse than the
# flow's estimate, so every repair from here on gets 0.15 ns more hold
# margin at the RAM clock pins alone.
proc ram_hold_margin {} {
    set_clock_uncertainty -hold 0.2 [ram_clock_pins]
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

proc pin_centre {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}


# Video rising-edge capture
# The rising-edge capture flops of each stream then come earliest of the
# vid_clk port registers, up to 0.7 ns under the mean of all vid_clk
# port registers, while the falling-edge ones of the next stream come
# 0.59 ns over it. Two buffers in series beside each rising-edge flop bring
# it about 0.25 ns towards that mean, which also raises the mean. The delay
# cells, or one buffer for several flops of a leaf, gave a clock slew over
# 150 ps at the typical corner. Their hold against the pins had 0.75 ns or
# more at every corner before.
set capture_buffers 2
set capture_cells 0
foreach stream {prev vector next} {
    set shifts {}
    foreach pin [get_pins -quiet u_core.u_ddr_$stream.rise_capture*/CLK] {
        set before [get_property $pin arrival_max_rise]
        for {set stage 0} {$stage < $capture_buffers} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -location [pin_centre $pin] \
                -buffer_name capture_delay_$capture_cells -net_name capture_delay_net_$capture_cells
            incr capture_cells
        }
        estimate_parasitics -placement
        lappend shifts [expr {[get_property $pin arrival_max_rise] - $before}]
    }
    utl::info FLW 766 [format "%d rising-edge capture flops of %s, %.3f to %.3f ns later." \
        [llength $shifts] $stream [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

# Video falling-edge capture
# The falling-edge capture flops take the input pad's slower falling edge, and
# each hangs on a leaf of its stream's capture branch through an inverter of
# its own. Where one comes more than capture_reach after the mean latency of
# all vid_clk registers, its inverter is moved up the branch, one net of the
# same polarity at a time, until it comes within that reach.
set capture_reach 0.42
set half_period [expr {[get_property [get_clocks vid_clk] period] / 2}]

proc video_mean_latency {half_period} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -rise_clock [get_clocks vid_clk]] -filter "name == CLK"] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    foreach pin [get_pins -of_objects [all_registers -fall_clock [get_clocks vid_clk]] -filter "name == CLK"] {
        set total [expr {$total + [get_property $pin arrival_max_rise] - $half_period}]
        incr count
    }
    expr {$total / $count}
}

# A net that a root gate drives takes no inverter, because the gate is the
# weakest cell of the branch: with seven moved there, the next stream's gate
# drove 0.24 pF in 1.2 ns and its port registers came 1.26 ns after the mean.
proc tree_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match clkbuf_* [[$iterm getInst] getName]]
        }
    }
    return 0
}

set video_mean [video_mean_latency $half_period]
set capture_moves 0
foreach pin [get_pins -of_objects [get_cells -quiet u_core.u_ddr_*.fall_capture*] -filter "name == CLK"] {
    set latency [expr {[get_property $pin arrival_max_rise] - $half_period}]
    if {$latency <= $video_mean + $capture_reach} {
        continue
    }
    set name [get_full_name $pin]
    set flop [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set clock_net [[$flop findITerm CLK] getNet]
    set inverter ""
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {$inverter eq "" || ![inverts $inverter] || [llength [$clock_net getITerms]] != 2} {
        utl::warn FLW 767 "$name has no clock inverter of its own."
        continue
    }
    set before $latency
    set input [$inverter findITerm A]
    set parity 0
    set upstream [$input getNet]
    for {set level 0} {$level < 24 && $latency > $video_mean + $capture_reach} {incr level} {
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
        if {![tree_driven $upstream]} {
            break
        }
        if {$parity != 0 || [llength [$upstream getITerms]] > 8} {
            continue
        }
        set old [$input getNet]
        $input disconnect
        $input connect $upstream
        while {[llength [$old getITerms]] == 1} {
            set dangling [[lindex [$old getITerms] 0] getInst]
            set above [[$dangling findITerm A] getNet]
            odb::dbInst_destroy $dangling
            odb::dbNet_destroy $old
            set old $above
        }
        estimate_parasitics -placement
        set latency [expr {[get_property $pin arrival_max_rise] - $half_period}]
    }
    incr capture_moves
    utl::info FLW 768 [format "%s from %.3f to %.3f ns, mean %.3f ns." $name $before $latency $video_mean]
}
utl::info FLW 769 "$capture_moves falling-edge capture flops moved up their branch."

# Video DDR output
# The tree step clones clock inverters under new names, so each falling-edge
# register's inverter is found as the driver of its clock pin, which must be
# one inverter driving that pin alone.
set block [ord::get_db_block]
set ddr_launch [get_cells {u_core.u_ddr_out.g_bit*.rise_launch* u_core.u_ddr_out.g_bit*.fall_launch*}]
set ddr_inverters {}
foreach pin [get_pins -of_objects [get_cells u_core.u_ddr_out.g_bit*.fall_launch*] -filter "name == CLK"] {
    set clock_net [get_nets -of_objects $pin]
    set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    if {[llength $driver] != 1 || ![string match sg13g2_inv_* [get_property $driver ref_name]]
        || [llength [get_pins -of_objects $clock_net -filter "direction == input"]] != 1} {
        utl::error FLW 778 "DDR output: [get_full_name $pin] has no clock inverter of its own."
    }
    lappend ddr_inverters $driver
}
set ddr_clocked [concat $ddr_launch $ddr_inverters [get_cells u_core.u_ddr_clock.u_delay]]
if {[llength $ddr_clocked] != 34} {
    utl::error FLW 772 "DDR output: [llength $ddr_clocked] of 34 clocked cells found."
}

# Tree pins of the stage: the forwarded clock's delay, the rising-edge
# registers and the falling-edge inverters, in that order
set ddr_sinks [list [get_pins u_core.u_ddr_clock.u_delay/A]]
foreach pin [get_pins -of_objects [get_cells u_core.u_ddr_out.g_bit*.rise_launch*] -filter "name == CLK"] {
    lappend ddr_sinks $pin
}
foreach inverter $ddr_inverters {
    lappend ddr_sinks [get_pins [get_full_name $inverter]/A]
}

proc db_iterm {pin} {
    set name [get_full_name $pin]
    set split [string last / $name]
    [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# One branch for the stage
# The tree builder spreads these pins over leaves that part about a
# nanosecond up the tree, so the 5% derates act on that much tree on either
# side of the window. They are moved onto one branch buffer of their own,
# with a leaf for every eight pins by height, so that only the leaf is left
# unshared.
proc centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[[db_iterm $pin] getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

proc new_clock_cell {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set rise_pins [get_pins -of_objects [get_cells u_core.u_ddr_out.g_bit*.rise_launch*] -filter "name == CLK"]
set fall_pins [get_pins -of_objects [get_cells u_core.u_ddr_out.g_bit*.fall_launch*] -filter "name == CLK"]
set edge_gap [expr {[mean_arrival $fall_pins] - $half_period - [mean_arrival $rise_pins]}]
set ddr_before [mean_arrival $rise_pins]

set old_drivers {}
set by_height {}
foreach pin $ddr_sinks {
    set iterm [db_iterm $pin]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [lsearch -exact $old_drivers [$other getInst]] < 0} {
            lappend old_drivers [$other getInst]
        }
    }
    lappend by_height [list [lindex [centre [list $pin]] 1] $pin]
}
set ddr_sinks [lmap entry [lsort -integer -index 0 $by_height] { lindex $entry 1 }]

set old_net [[db_iterm [lindex $ddr_sinks 0]] getNet]
lassign [centre $ddr_sinks] x y
set branch [new_clock_cell sg13g2_buf_8 clkbuf_ddr_branch $old_net $x $y]
for {set first 0} {$first < [llength $ddr_sinks]} {incr first 8} {
    set group [lrange $ddr_sinks $first [expr {$first + 7}]]
    lassign [centre $group] x y
    set leaf [new_clock_cell sg13g2_buf_8 clkbuf_ddr_leaf_[expr {$first / 8}] [[$branch findITerm X] getNet] $x $y]
    foreach pin $group {
        set iterm [db_iterm $pin]
        $iterm disconnect
        $iterm connect [[$leaf findITerm X] getNet]
    }
}

# Branch source
# Sign-off holds the registers on vid_clk's port paths within 0.6 ns of
# their own mean latency at each corner: the three streams' DDR capture
# flops and the DDR output's launch registers, 76 in all, each falling-edge
# one counted from the falling edge. The launch registers' falling half
# comes about 0.7 ns after their rising half at the slow corner, where the
# input pad passes a falling edge slower, so the branch is fed from the net
# above the stage's old leaves (of the same polarity, with room for one
# more load under the fanout limit of 8) that leaves the smallest spread
# of all 76 about their mean, and then trimmed later by buffers ahead of
# the branch while each narrows that spread. A mean over every vid_clk
# register, as first aimed at, left the launch registers 0.69 ns ahead of
# the port registers' mean at sign-off: the capture flops come later than
# the rest of the tree.
set ::port_rise [get_pins -of_objects [get_cells {u_core.u_ddr_*.rise_capture* u_core.u_ddr_out.g_bit*.rise_launch*}] -filter "name == CLK"]
set ::port_fall [get_pins -of_objects [get_cells {u_core.u_ddr_*.fall_capture* u_core.u_ddr_out.g_bit*.fall_launch*}] -filter "name == CLK"]
if {[llength $::port_rise] + [llength $::port_fall] != 76} {
    utl::error FLW 783 "DDR ports: [llength $::port_rise] rising and [llength $::port_fall] falling port registers, not 76."
}
set ::port_half_period $half_period
proc port_spread {} {
    set latencies {}
    foreach pin $::port_rise {
        lappend latencies [get_property $pin arrival_max_rise]
    }
    foreach pin $::port_fall {
        lappend latencies [expr {[get_property $pin arrival_max_rise] - $::port_half_period}]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set spread 0.0
    foreach latency $latencies {
        set spread [expr {max($spread, abs($latency - $mean))}]
    }
    list $spread $mean
}
set spread_before [port_spread]
set ddr_source ""
set parity 0
set upstream $old_net
for {set level 0} {$level < 32} {incr level} {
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
    if {$parity == 0 && [llength [$upstream getITerms]] <= 8} {
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $upstream
        estimate_parasitics -placement
        set spread [lindex [port_spread] 0]
        if {$ddr_source eq "" || $spread < [lindex $ddr_source 1]} {
            set ddr_source [list $upstream $spread]
        }
    }
}
if {$ddr_source eq ""} {
    utl::error FLW 773 "DDR output: no tree net above [$old_net getName]."
}
[$branch findITerm A] disconnect
[$branch findITerm A] connect [lindex $ddr_source 0]
estimate_parasitics -placement

# Old leaves and chain cells that now drive nothing
set removed 0
foreach driver $old_drivers {
    while {$driver ne ""} {
        set out [[$driver findITerm [expr {[inverts $driver] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
            break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
        set driver ""
        if {[llength [$above getITerms]] == 1} {
            set driver [[lindex [$above getITerms] 0] getInst]
            if {![string match clkbuf_* [$driver getName]]} {
                set driver ""
            }
        }
    }
}

# Trim
# Once the old leaves are gone, buffers ahead of the branch delay it while
# each narrows the spread of the port registers.
set trims 0
set spread [lindex [port_spread] 0]
lassign [$branch getLocation] branch_x branch_y
while {$trims < 8} {
    set feed [[$branch findITerm A] getNet]
    set trim [new_clock_cell sg13g2_buf_2 clkbuf_ddr_trim_$trims $feed $branch_x $branch_y]
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect [[$trim findITerm X] getNet]
    estimate_parasitics -placement
    set trimmed [lindex [port_spread] 0]
    if {$trimmed >= $spread} {
        set trim_net [[$trim findITerm X] getNet]
        [$branch findITerm A] disconnect
        [$branch findITerm A] connect $feed
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $trim_net
        estimate_parasitics -placement
        break
    }
    set spread $trimmed
    incr trims
}
lassign [port_spread] spread port_mean

utl::info FLW 774 [format "DDR output: %d tree pins on one branch from %s and %d trim buffers; rising-edge launch registers at %.3f ns before, %.3f after; the 76 port registers within %.3f ns of their mean %.3f before, %.3f after (edge gap %.3f ns); %d old tree cells removed." \
    [llength $ddr_sinks] [[lindex $ddr_source 0] getName] $trims $ddr_before [mean_arrival $rise_pins] \
    [lindex $spread_before 0] [lindex $spread_before 1] $spread $edge_gap $removed]
if {$spread > 0.5} {
    utl::warn FLW 784 [format "DDR ports: spread %.3f ns over the 76 port registers, within 0.1 ns of the limit of 0.6." $spread]
}

# Launch register outputs
# Each launch register drives its delay cell, the XOR ahead of the other
# register and, once stitched, the next scan input. The last two go behind
# one buffer, and the net from the register to its delay cell is held, so
# that the offsets at the pins are the delay cells' alone: no repair adds
# cells on the way to the pin, and the register's load does not follow the
# chain order. Hold on the buffered side is repaired as anywhere else.
# The buffer stands beside the register, since placed between the loads it
# left the register a long wire to it where the bit sits away from the
# cluster.
set ddr_side 0
foreach register $ddr_launch {
    set name [get_full_name $register]
    if {![regexp {^(.*)\.(rise|fall)_launch} $name -> bit edge]} {
        utl::error FLW 775 "DDR output: $name is no launch register."
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    set output_net [get_nets -of_objects [get_pins $escaped/Q]]
    set load_pins [get_pins -of_objects $output_net -filter "direction == input"]
    set side_pins {}
    set found 0
    foreach pin $load_pins {
        if {[get_full_name $pin] eq "$bit.u_${edge}_delay/A"} {
            incr found
        } else {
            lappend side_pins $pin
        }
    }
    if {$found != 1 || ![llength $side_pins]} {
        utl::error FLW 776 "DDR output: $name drives $found delay cells and [llength $side_pins] other pins."
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $side_pins -location [pin_centre [get_pins $escaped/Q]] \
        -buffer_name ddr_side_$ddr_side -net_name ddr_side_net_$ddr_side
    incr ddr_side
    set_dont_touch [get_nets -of_objects [get_pins $escaped/Q]]
}
estimate_parasitics -placement
utl::info FLW 777 "DDR output: $ddr_side launch registers drive their delay cell and one side buffer, on held nets."

# The stage is held from here on, as its output cells are. Each tree pin's
# leaf and latency go to a report.
set_dont_touch $ddr_clocked
set ddr_file [open $::env(REPORTS_DIR)/4_cts_ddr_out.rpt w]
puts $ddr_file [format "%-52s %-24s %8s" pin leaf latency_ns]
foreach pin $ddr_sinks {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    puts $ddr_file [format "%-52s %-24s %8.3f" [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]] \
        [get_property $pin arrival_max_rise]]
}
close $ddr_file

# Repair
# Hold is padded only at the ends under the margin (tools/hold_repair.tcl).
source $::env(HOLD_REPAIR_TCL)
repair_timing_helper {*}[hold_repair_options]

# Test clocking
# In the test modes every domain runs on clk_core through the test muxes,
# so the paths between domains, which the functional mode bounds without a
# hold check, are held to scan_clk there. Hold is repaired once more under
# the capture mode's constraints alone, and the functional ones are read
# again after it, each into a clean state.
# Cells stay where they are, since moving them also shifted the video
# tree's port registers.
switch_mode capture
ram_hold_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves {*}[hold_repair_options]
switch_mode func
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

# Pad inputs ahead of set and reset pins
source $::env(FLOW_SCRIPTS)/pad_nets.tcl
