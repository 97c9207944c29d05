# Layout picture and RUDY congestion of the placed design (openroad -gui, offscreen)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Regions: each lane channel between its history and weight banks, and the corridor
proc bank {lane kind} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*u_lane_${lane}.u_${kind}_ram.u_macro" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no $kind bank for lane $lane"
}
set regions {}
foreach lane {0 1 2} {
    set history [bank $lane hist]
    set weight [bank $lane weight]
    lappend regions "lane $lane channel" [list [$weight xMin] [$history yMax] [$core xMax] [$weight yMin]]
}
set stack_x [[bank 0 weight] xMin]
lappend regions "corridor" [list [expr {$stack_x - [ord::microns_to_dbu 60]}] [$core yMin] $stack_x [[bank 0 weight] yMax]]
lappend regions "core" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
set csv $::env(PICTURE_RUDY)
gui::dump_heatmap RUDY $csv
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

set tiles {}
set file [open $csv]
gets $file
while {[gets $file line] >= 0} {
    lappend tiles [split $line ,]
}
close $file

set report [open $::env(PICTURE_REPORT) w]
puts $report [format "%-18s %8s %8s %8s" region tiles "mean %" "max %"]
foreach {name box} $regions {
    lassign [lmap value $box {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set count 0
    set sum 0.0
    set peak 0.0
    foreach tile $tiles {
        lassign $tile tx0 ty0 tx1 ty1 value
        set cx [expr {($tx0 + $tx1) / 2.0}]
        set cy [expr {($ty0 + $ty1) / 2.0}]
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            incr count
            set sum [expr {$sum + $value}]
            set peak [expr {max($peak, $value)}]
        }
    }
    puts $report [format "%-18s %8d %8.1f %8.1f" $name $count [expr {$count ? $sum / $count : 0.0}] $peak]
}
close $report

# Placement view without routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    -width 1400 $::env(PICTURE)
exit
