# Picture of the whole die, die corner at the picture's corner
# Run in openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF, IMAGE_FILE and
# IMAGE_WIDTH (pixels) as for layout_image.tcl.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set microns [expr {([$die xMax] - [$die xMin]) / $dbu}]
save_image -area $area -resolution [expr {$microns / $::env(IMAGE_WIDTH)}] $::env(IMAGE_FILE)
