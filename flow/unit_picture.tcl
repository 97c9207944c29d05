# Placed cells coloured by unit (openroad): PICTURE_ODB to the shape list PICTURE_SHAPES

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] unit_cells.tcl]
madanga_unit_cells $block
set units $::madanga_units
set cells $::madanga_cells
set macros $::madanga_macros
set pads $::madanga_pads
array set unit [array get ::madanga_unit]

# Shape list
proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.2f [ord::dbu_to_microns $value]
    }]
}

array set cell_count {}
foreach inst $cells {
    set name [$inst getName]
    if {$unit($name) eq ""} {
        set unit($name) other
    }
    incr cell_count($unit($name))
}

set run [expr {[info exists ::env(PICTURE_RUN)] ? ", $::env(PICTURE_RUN)" : ""}]
set file [open $::env(PICTURE_SHAPES) w]
puts $file "title Placed cells by unit ([file tail $::env(PICTURE_ODB)]$run)"
puts $file "area [microns [$block getDieArea]]"
foreach {key color legend pattern} $units {
    if {[info exists cell_count($key)]} {
        puts $file "style $key $color fill 0.6 $legend: $cell_count($key)"
    }
}
if {[info exists cell_count(other)]} {
    puts $file "style other #d8d8d8 fill 0.6 No unit found: $cell_count(other)"
}
puts $file "style macro #000000 frame 2 SRAMs ([llength $macros]) and pads ([llength $pads])"
puts $file "note Counts include buffers and inverters."
puts $file "note An unnamed cell takes the unit that reads it,"
puts $file "note else that of most neighbours on small nets."
puts $file "note Drawn by flow/unit_picture.tcl"
puts $file "note and flow/draw_picture.py"

foreach inst $cells {
    puts $file "box $unit([$inst getName]) [microns [$inst getBBox]]"
}
foreach inst [concat $macros $pads] {
    puts $file "box macro [microns [$inst getBBox]]"
}

# SRAM names inside their outlines
foreach inst $macros {
    set box [$inst getBBox]
    set name [regsub {^u_core\.(.*)\.u_macro$} [$inst getName] {\1}]
    set name [string map {u_lms. "" u_lane_ "lane " .u_ " " _ram "" u_ ""} $name]
    puts $file [format "label %.1f %.1f %s" [expr {[ord::dbu_to_microns [$box xMin]] + 12}] \
        [expr {[ord::dbu_to_microns [$box yMax]] - 45}] $name]
}
close $file
exit
