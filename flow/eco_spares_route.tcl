# Spare tie nets routed alone, in a scratch session

# Every other signal net becomes a special net whose wires copy its routing,
# so the router treats them as fixed shapes and can move none of them. Only
# the wiring of the tie nets and of the nets released below is kept from this
# session: it is spliced into the placed DEF afterwards.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/eco_common.tcl

# Held nets as special wires
proc hold_net {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "wire"} {
            # A special wire needs one even side to have a centre line, so a
            # patch that is odd both ways grows by one unit.
            lassign $shape kind layer x0 y0 x1 y1
            if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
                incr x1
            }
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        } else {
            odb::dbSBox_create $swire {*}[lrange $shape 1 end] STRIPE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# Spare pins
# Held wires on Metal1 and Metal2 over a spare pin would leave the router no
# access to it. The nets with such wires near a spare pin are released to
# the router and are spliced back with the tie nets. The router rips up only
# those of them that conflict with a new wire. Clock nets and the port
# registers' nets stay held, since the plan keeps spare cells off them.
set bin 2000
set margin 300
set pin_bins [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend pin_bins "$bx,$by" [list $x0 $y0 $x1 $y1]
            }
        }
    }
}
proc near_spare_pin {x0 y0 x1 y1} {
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
        for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
            if {![dict exists $::pin_bins "$bx,$by"]} {
                continue
            }
            foreach box [dict get $::pin_bins "$bx,$by"] {
                lassign $box px0 py0 px1 py1
                if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc blocks_spare_pin {shapes} {
    foreach shape $shapes {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape kind layer x0 y0 x1 y1
            if {[$layer getName] in {Metal1 Metal2} && [near_spare_pin $x0 $y0 $x1 $y1]} {
                return 1
            }
        } else {
            lassign $shape kind via x y
            if {[[$via getBottomLayer] getName] eq "Metal1" && [near_spare_pin [expr {$x - 200}] [expr {$y - 200}] \
                    [expr {$x + 200}] [expr {$y + 200}]]} {
                return 1
            }
        }
    }
    return 0
}

# Nets of the port registers are never released, like the clock nets.
set guarded [dict create]
foreach inst [$block getInsts] {
    if {[string match u_core.u_ddr_* [$inst getName]] || [string match ddr_side_* [$inst getName]]} {
        foreach iterm [guarded_pins $inst] {
            dict set guarded [[$iterm getNet] getName] 1
        }
    }
}

set held 0
set ties {}
set released {}
set blocked_clocks {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match spare_* [$net getName]]} {
        lappend ties $net
        continue
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set shapes [net_shapes $net]
    if {[blocks_spare_pin $shapes]} {
        if {[$net getSigType] eq "CLOCK" || [dict exists $guarded [$net getName]]} {
            lappend blocked_clocks [$net getName]
        } else {
            lappend released [$net getName]
            continue
        }
    }
    hold_net $net $shapes
    incr held
}
puts "Held $held nets as special wires, released [llength $released] nets beside spare pins, routing [llength $ties] tie nets"
puts "Clock and port-register nets beside spare pins, held: [llength $blocked_clocks] [join $blocked_clocks { }]"
set channel [open $::env(ROUTE_RELEASED) w]
puts $channel [join $released "\n"]
close $channel

# Routing
# The layers and adjustments are those of the flow's global route.
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Every tie net must be routed
set open {}
foreach net $ties {
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "ECO: tie nets left unrouted: [join $open {, }]"
}
write_def $::env(ROUTE_OUT_DEF)
