read_db $::env(IMAGE_DB)

# Supply mesh hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::save_image $::env(IMAGE_PNG) 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] 1200
exit
