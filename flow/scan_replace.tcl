# Scan flops in place of plain ones

# The swap runs before the power grid is built, where replacing cells is
# still safe on this kit. Every new flop keeps the name and connections of
# the old one, takes scan_en on SCE and leaves SCD open until the chains are
# stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Plain flops and their scan twins
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Scan enable from its pad
set scan_en_pad ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPadIn [[$inst getMaster] getName]] && [regexp {(^|[./])u_pad_scan_en([./]|$)} [$inst getName]]} {
        set scan_en_pad $inst
    }
}
if {$scan_en_pad eq ""} {
    utl::error FLW 730 "No input pad u_pad_scan_en."
}
set scan_en [[$scan_en_pad findITerm p2c] getNet]

# Swap
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $old_master]} {
        continue
    }
    set master [$db findMaster [dict get $scan_twins $old_master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    $inst rename ${name}_plain
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    odb::dbInst_destroy $inst
    incr swapped
}
utl::info FLW 731 "Scan: $swapped flops swapped for scan flops, SCE on [$scan_en getName]."
