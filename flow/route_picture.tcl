# Picture of the routed layout (openroad -gui, offscreen): PICTURE_ODB to PICTURE (PNG)

read_db $::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    -width 800 $::env(PICTURE)
exit
