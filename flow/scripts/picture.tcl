# -----------------------------------------------------------------------------
# picture.tcl
# Image of a placed database
# -----------------------------------------------------------------------------

read_db $::env(PICTURE_DB)

set width 1200

# Cells, macros and pins only; the supply grid would hide the placement
set options {}
foreach control {"Layers/*" "Nets/Power" "Nets/Ground"} {
  lappend options -display_option [list $control false]
}

# The viewer leaves out cells smaller than a pixel, so a die of more than
# 0.3 um a pixel is shown by its placement density instead.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
if {$die_width / $width > 0.3} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}

save_image -width $width {*}$options $::env(PICTURE)
