# Scan chains, stitched by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# First placement
# The chain order follows this placement. The flow's own global placement
# then starts afresh and sees the chain wires.
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Pad of a port
proc scan_pad {port} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp "(^|\[./\])u_pad_${port}(\[./\]|\$)" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 740 "No pad u_pad_$port."
}

# Clock source of a register pin
# Follows the clock back through buffers, inverters and clock gates to a pad
# or a clock mux. Returns that cell's name and whether the pin sees the
# clock inverted.
proc clock_source {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none $inverted]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set iterm [$inst findITerm A]
            }
            sg13g2_buf_* {
                set iterm [$inst findITerm A]
            }
            sg13g2_slgcp_* {
                set iterm [$inst findITerm CLK]
            }
            default {
                return [list [$inst getName] $inverted]
            }
        }
    }
}

# Scan flops by clock tree
# In test mode clk_core roots the core tree, and the muxes that hand the
# video and SPI domains clk_core root the other two.
set trees {*u_pad_clk_core* core *u_mux_video* video *u_mux_spi* spi}
set flops [dict create]
set tree_of [dict create]
set edge_of [dict create]
set place_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] root inverted
    set tree ""
    foreach {pattern name} $trees {
        if {[string match $pattern $root]} {
            set tree $name
        }
    }
    if {$tree eq ""} {
        utl::error FLW 741 "[$inst getName] is clocked from $root, which roots no scan tree."
    }
    lassign [$inst getLocation] x y
    dict lappend flops $tree $inst
    dict set tree_of $inst $tree
    dict set edge_of $inst [expr {$inverted ? "fall" : "rise"}]
    dict set place_of $inst [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {tree insts} $flops {
    utl::info FLW 742 "Scan: [llength $insts] flops on the $tree tree."
}

# Order within a tree
# Horizontal bands, west to east and back. The band height keeps the hop
# short for flops spread evenly over their bounding box.
proc serpentine {insts} {
    upvar 1 place_of place_of
    set xs [lmap inst $insts { lindex [dict get $place_of $inst] 0 }]
    set ys [lmap inst $insts { lindex [dict get $place_of $inst] 1 }]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $y0))}]
    set band [expr {max(10.0, sqrt(3.0 * $area / [llength $insts]))}]
    set keyed {}
    foreach inst $insts x $xs y $ys {
        set row [expr {int(($y - $y0) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    # lsort is stable: along each band first, then by band
    set keyed [lsort -index 0 -integer [lsort -index 1 -real $keyed]]
    return [lmap item $keyed { lindex $item 2 }]
}

# One sequence over the trees, cut into equal chains
# The SPI and video trees come first, so that at most two chains change
# tree, each once.
set sequence {}
foreach tree {spi video core} {
    if {[dict exists $flops $tree]} {
        lappend sequence {*}[serpentine [dict get $flops $tree]]
    }
}
set total [llength $sequence]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $sequence $first $last]
}

# Ends and tree changes
# A lockup latch passes data only between rising-edge flops, and scan_in
# and scan_out are timed against the rising edge, so a falling-edge flop
# moves off a chain end or a change of tree. Neither a chain's end nor the
# flop ahead of a lockup latch is the first stage of a synchronizer (sync_2ff
# and reset_sync name it stage_1), whose only load must be the second stage.
proc fits {inst place} {
    upvar 1 edge_of edge_of
    if {[dict get $edge_of $inst] ne "rise"} {
        return 0
    }
    return [expr {$place ni {tail before} || ![string match *.stage_1* [$inst getName]]}]
}
proc mend {chain index step place} {
    upvar 1 edge_of edge_of tree_of tree_of
    if {[fits [lindex $chain $index] $place]} {
        return $chain
    }
    set tree [dict get $tree_of [lindex $chain $index]]
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
        set inst [lindex $chain $other]
        if {[dict get $tree_of $inst] ne $tree} {
            break
        }
        if {[fits $inst $place]} {
            lset chain $other [lindex $chain $index]
            lset chain $index $inst
            return $chain
        }
    }
    utl::error FLW 743 "Scan: no flop of the $tree tree fits position $index."
}
set mended {}
foreach chain $chains {
    set chain [mend $chain 0 1 head]
    set chain [mend $chain [expr {[llength $chain] - 1}] -1 tail]
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        if {[dict get $tree_of [lindex $chain $index]] ne [dict get $tree_of [lindex $chain $index+1]]} {
            set chain [mend $chain $index -1 before]
            set chain [mend $chain [expr {$index + 1}] 1 change]
        }
    }
    lappend mended $chain
}
set chains $mended

# Stitching
# Each flop's SCD takes the Q of the one before it. Where the tree changes,
# a lockup latch clocked by the flop before it holds the bit for half a
# cycle. Its reset is tied off.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set and_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_8]

# Point and orientation of the row nearest to x y
proc row_point {x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - 20000)}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set site [[$row getSite] getWidth]
            set best [list $distance [expr {[$box xMin] + (($px - [$box xMin]) / $site) * $site}] [$box yMin] [$row getOrient]]
        }
    }
    return [lrange $best 1 3]
}
set scan_en [[[scan_pad scan_en] findITerm p2c] getNet]
set lockups 0
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous ""
    set position 0

    # A chain's first flop may lie anywhere on the die, up to 2.3 mm from
    # its scan_in pad, and the pad's slew over such a wire reached 1.244 ns
    # against the limit of 1.2 at sign-off. A buffer fixed beside the pad
    # drives that wire instead.
    set pad [scan_pad scan_in_$chain]
    set buffer [odb::dbInst_create $block $buffer_master u_scan_in_buffer_$chain]
    [$buffer findITerm A] connect [[$pad findITerm p2c] getNet]
    set data [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $data
    set box [[$pad findITerm p2c] getBBox]
    lassign [row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM

    foreach inst [lindex $chains $chain] {
        if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
            set latch [odb::dbInst_create $block $lockup_master u_scan_lockup_$lockups]
            set tie [odb::dbInst_create $block $tie_master u_scan_lockup_tie_$lockups]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block scan_lockup_tie_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $data
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set data [odb::dbNet_create $block scan_lockup_$lockups]
            [$latch findITerm Q] connect $data
            lappend records [list $chain $position [$latch getName] lockup rise [dict get $tree_of $previous]]
            incr position
            incr lockups
        }
        [$inst findITerm SCD] connect $data
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_q_[llength $records]]
        }
        set data [$output getNet]
        lappend records [list $chain $position [string map {\\ {}} [$inst getName]] flop [dict get $edge_of $inst] [dict get $tree_of $inst]]
        incr position
        set previous $inst
    }

    # scan_out, tied low in the RTL until now, shows the chain only while
    # scan_en is high. Functional mode then sees a constant there, and the
    # pad does not toggle.
    set gate [odb::dbInst_create $block $and_master u_scan_out_gate_$chain]
    lassign [$previous getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $scan_en
    set pin [[scan_pad scan_out_$chain] findITerm c2p]
    set tied [$pin getNet]
    $pin disconnect
    $pin connect [odb::dbNet_create $block scan_out_$chain]
    [$gate findITerm X] connect [$pin getNet]
    if {$tied ne "NULL"} {
        set loads [lsearch -all -inline -not [lmap iterm [$tied getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $loads]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    utl::info FLW 744 "Scan: chain $chain has [llength [lindex $chains $chain]] flops."
}
utl::info FLW 745 "Scan: $lockups lockup latches."
global_connect

# Chain order for the shift simulation
set file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.tsv"}]
file mkdir [file dirname $file]
set channel [open $file w]
puts $channel "chain\tposition\tinstance\tkind\tedge\ttree"
foreach record $records {
    puts $channel [join $record \t]
}
close $channel
