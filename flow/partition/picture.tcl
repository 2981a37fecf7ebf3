read_db $::env(PICTURE_ODB)

# cells and macros only, over the whole die
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
save_image -area [list 0 0 $width $height] -resolution [expr {$height / 1000.0}] $::env(PICTURE_PNG)
exit
