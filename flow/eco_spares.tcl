# Spare-cell groups on the routed layout: plan and placement

# Every start cell keeps its place. The plan takes the placed registers and
# the free sites of the layout, chooses group sites and the filler (and,
# where a cell fits no other way, the decaps) that each group displaces.
# The groups' tie nets are routed afterwards in a session of their own.

source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_corner_libraries
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
open_report $::env(REPORTS_DIR)/6_eco_spares_place.rpt

# Group mix
# Roles and cells of one group, largest first, which is the order in which
# the plan places them.
set mix {
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 delay sg13g2_dlygate4sd3_1
    xor2 sg13g2_xor2_1 nand3 sg13g2_nand3_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 buf sg13g2_buf_2
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo
    tielo3 sg13g2_tielo tielo4 sg13g2_tielo tiehi0 sg13g2_tiehi
}

# Layout for the plan
set dump_file $::env(OBJECTS_DIR)/6_eco_spares_layout.tsv
set dump [open $dump_file w]
puts $dump "dbu\t$dbu"
foreach {role master_name} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    puts $dump "mix\t$role\t$master_name\t[$master getWidth]"
}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    puts $dump "row\t$x\t$y\t[expr {$x + [$row getSiteCount] * [$site getWidth]}]\t[$site getWidth]\t[$site getHeight]\t[$row getOrient]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $dump "blockage\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$blockage getMaxDensity]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $dump "macro\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]"
        foreach pin {A_MEN A_REN A_WEN} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set box [$iterm getBBox]
                puts $dump "rampin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$inst getName]/$pin"
            }
        }
        continue
    }
    if {![string match CORE* [$master getType]]} {
        continue
    }
    set box [$inst getBBox]
    puts $dump "cell\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$master getName]\t[$master getType]\t[$inst getName]"
}

# Clock wires on the pin layers
# A spare cell under a clock net's Metal1 or Metal2 wire could only be
# reached by moving that wire, so the plan keeps every spare cell off them.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [net_shapes $net] {
        if {[lindex $shape 0] eq "wire"} {
            lassign $shape kind layer x0 y0 x1 y1
            if {[$layer getName] in {Metal1 Metal2}} {
                puts $dump "clockwire\t$x0\t$y0\t$x1\t$y1"
            }
        } else {
            lassign $shape kind via x y
            if {[[$via getBottomLayer] getName] eq "Metal1"} {
                puts $dump "clockwire\t[expr {$x - 200}]\t[expr {$y - 200}]\t[expr {$x + 200}]\t[expr {$y + 200}]"
            }
        }
    }
}

# Guarded port registers
# The DDR capture and launch registers, their pad-side buffers, clock leaves
# and launch nets hold the chip's thinnest margins. Groups keep clear of the
# cells and of the wires of their clock, data and launch nets. Reset, scan
# enable and other wide nets reach these registers too but are left out,
# since they span the chip.
set guarded_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match u_core.u_ddr_* [$inst getName]] && ![string match ddr_side_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    puts $dump "guardcell\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    foreach iterm [guarded_pins $inst] {
        dict set guarded_nets [[$iterm getNet] getName] [$iterm getNet]
    }
}
dict for {name net} $guarded_nets {
    foreach shape [net_shapes $net] {
        if {[lindex $shape 0] eq "wire"} {
            puts $dump "guardwire\t[join [lrange $shape 2 5] \t]"
        } else {
            lassign $shape kind via x y
            puts $dump "guardwire\t[expr {$x - 200}]\t[expr {$y - 200}]\t[expr {$x + 200}]\t[expr {$y + 200}]"
        }
    }
}
close $dump

# Plan
set plan_file $::env(OBJECTS_DIR)/6_eco_spares_plan.tsv
exec python3 $::env(FLOW_SCRIPTS)/spare_plan.py --layout $dump_file --plan $plan_file \
    --report $::env(REPORTS_DIR)/6_eco_spares_plan.rpt --registers $::env(REPORTS_DIR)/6_eco_spares_reach.tsv \
    >& $::env(LOG_DIR)/6_eco_spares_plan.log
note [exec cat $::env(REPORTS_DIR)/6_eco_spares_plan.rpt]

# Removed filler and decaps
set removed_fill 0
set removed_decaps {}
set plan [open $plan_file]
set placements {}
while {[gets $plan line] >= 0} {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        remove {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} {
                error "ECO: no instance [lindex $fields 1] to remove"
            }
            set master_name [[$inst getMaster] getName]
            if {[string match sg13g2_decap* $master_name]} {
                lappend removed_decaps [list [$inst getName] $master_name {*}[$inst getLocation]]
            } elseif {[string match sg13g2_fill* $master_name]} {
                incr removed_fill
            } else {
                error "ECO: the plan removes [$inst getName], which is neither fill nor decap"
            }
            odb::dbInst_destroy $inst
        }
        place {
            lappend placements [lrange $fields 1 end]
        }
        default {
            error "ECO: unparsed plan line: $line"
        }
    }
}
close $plan

# Spare cells
# Every input is tied to the group's own tie cells and every output stays
# open. The flops are held in reset with clock, data and scan inputs low.
set tie_loads {
    lo0 {flop0 {D SCD SCE CLK RESET_B}}
    lo1 {flop1 {D SCD SCE CLK RESET_B}}
    lo2 {inv0 A inv1 A nor2_0 {A B} nor2_1 {A B} buf A}
    lo3 {aoi21 {A1 A2 B1} oai21 {A1 A2 B1} delay A}
    lo4 {mux2 {A0 A1 S} xor2 {A B}}
    hi0 {nand2_0 {A B} nand2_1 {A B} nand3 {A B C}}
}
set tie_drivers {lo0 tielo0 lo1 tielo1 lo2 tielo2 lo3 tielo3 lo4 tielo4 hi0 tiehi0}
set tie_pins {tielo0 L_LO tielo1 L_LO tielo2 L_LO tielo3 L_LO tielo4 L_LO tiehi0 L_HI}
set groups [dict create]
foreach placement $placements {
    lassign $placement group role master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "spare_${group}_$role"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend groups $group $inst
}
set tie_nets 0
dict for {group insts} $groups {
    foreach {tie loads} $tie_loads {
        set net [odb::dbNet_create $block "spare_${group}_$tie"]
        incr tie_nets
        set driver [$block findInst "spare_${group}_[dict get $tie_drivers $tie]"]
        [$driver findITerm [dict get $tie_pins [dict get $tie_drivers $tie]]] connect $net
        foreach {role pins} $loads {
            set load [$block findInst "spare_${group}_$role"]
            foreach pin $pins {
                [$load findITerm $pin] connect $net
            }
        }
    }
}
note "Spares: [dict size $groups] groups, [llength $placements] cells, $tie_nets tie nets"
note "Displaced: $removed_fill filler cells and [llength $removed_decaps] decaps"
set channel [open $::env(REPORTS_DIR)/6_eco_spares_decaps.txt w]
foreach entry $removed_decaps {
    puts $channel [join $entry "\t"]
}
close $channel

# Fill
# Start cells are locked while the gaps are filled again.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
filler_placement -prefix ECO2_FILL_ $::env(FILL_CELLS)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement
close $::report

write_def $::env(ECO_PLACED_DEF)
