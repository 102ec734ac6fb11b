# Picture of the area around the cells that an ECO added, highlighted
# Run in openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF, IMAGE_FILE and
# IMAGE_CELLS (a name pattern) as for layout_image.tcl.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[string match $::env(IMAGE_CELLS) [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $boxes]} {
    error "no cell matches $::env(IMAGE_CELLS)"
}

# Area with a margin of 15 um
set margin [expr {15 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]

# Cells and their names only: the wiring hides them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
set microns [expr {double($x1 - $x0) / $dbu}]
save_image -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] -resolution [expr {$microns / $width}] $::env(IMAGE_FILE)
