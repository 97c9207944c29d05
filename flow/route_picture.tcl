# Routed layout with a layer legend (openroad -gui, offscreen): PICTURE_ODB to PICTURE (PNG)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    x0 y0 x1 y1

# Signal wiring only. Supply nets and fill cells would cover the signal routes.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Labels" visible true

# Fixed layer colours, so that the legend can name them
set layer_colors {
    Metal1    #4a7dff
    Metal2    #ff4040
    Metal3    #30c030
    Metal4    #ffa000
    Metal5    #c040ff
    TopMetal1 #00c8c8
    TopMetal2 #c0c0c0
}
foreach {layer color} $layer_colors {
    gui::set_display_controls "Layers/$layer" color $color
}

# Legend right of the die, one layer name a line in its own colour
set width [expr {$x1 - $x0}]
set legend_x [expr {$x1 + 0.05 * $width}]
set row [expr {0.045 * $width}]
set y [expr {$y1 - $row}]
set run [expr {[info exists ::env(PICTURE_RUN)] ? ", $::env(PICTURE_RUN)" : ""}]
add_label -position [list $x0 [expr {$y1 + 0.03 * $width}]] -anchor "left center" -color white -size 14 \
    "Routed layout ([file tail $::env(PICTURE_ODB)]$run)"
foreach {layer color} $layer_colors {
    add_label -position [list $legend_x $y] -anchor "left center" -color $color -size 14 $layer
    set y [expr {$y - $row}]
}
add_label -position [list $legend_x $y] -anchor "left center" -color white -size 11 "Supply nets hidden"
add_label -position [list $legend_x [expr {$y - $row}]] -anchor "left center" -color white -size 11 \
    "Drawn by flow/route_picture.tcl"

save_image -area [list [expr {$x0 - 0.01 * $width}] [expr {$y0 - 0.01 * $width}] \
    [expr {$x1 + 0.33 * $width}] [expr {$y1 + 0.07 * $width}]] -width 1200 $::env(PICTURE)
exit
