# Picture of the whole die from a DEF
# Run in openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF and
# IMAGE_FILE name the layout and the picture, IMAGE_WIDTH its size in pixels.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [expr {double([$die xMax] - [$die xMin]) / [$block getDbUnitsPerMicron]}]

save_image -resolution [expr {$microns / $width}] $::env(IMAGE_FILE)
