# CLK tree by level (openroad): PICTURE_ODB (after the clock tree) to the shape list PICTURE_SHAPES

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

set clock_pad [$block findInst u_pad_clk]
if {$clock_pad eq "NULL"} {
    utl::error FLW 980 "No clock pad u_pad_clk."
}
set pad_output [$clock_pad findITerm p2c]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]]]
}

# The walk goes through buffers, inverters, clock gates and muxes, as in flow/clock_trunk.tcl,
# and through the delay cells that balance the tree after it is built. Every other load is a
# sink, except the tree builder's dummy loads (clkload*, a buffer without an output net) and
# antenna diodes.
proc is_clock_cell {master} {
    return [regexp {^sg13g2_(slgcp|lgcp|mux2|buf|inv|dlygate[0-9a-z]+)_} [$master getName]]
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

# Breadth first from the pad. Each entry: cell, its depth in cells from the pad, the pin that
# drives it. Depth counts the trunk buffers too; levels below the tap are counted later.
set tree {}
set sinks {}
set dummy_loads 0
set queue [list [list $pad_output 0]]
array set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver depth
    foreach iterm [[$driver getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
        }

        # A cell of the tree is entered once, a sink once per clock pin (SRAM ports)
        set clock_cell [is_clock_cell $master]
        set key [expr {$clock_cell ? [$inst getName] : "[$inst getName]/[[$iterm getMTerm] getName]"}]
        if {[info exists seen($key)]} {
            continue
        }
        set seen($key) 1
        if {!$clock_cell} {
            lappend sinks [list $iterm $driver]
        } elseif {[set output [cell_output $inst]] eq "NULL"} {
            incr dummy_loads
        } else {
            lappend tree [list $inst [expr {$depth + 1}] $driver $iterm]
            lappend queue [list $output [expr {$depth + 1}]]
        }
    }
}

# The tap is the last trunk buffer
set tap_depth 0
foreach entry $tree {
    lassign $entry inst depth
    if {[string match clock_trunk_* [$inst getName]]} {
        set tap_depth [expr {max($tap_depth, $depth)}]
    }
}
if {$tap_depth == 0} {
    utl::warn FLW 981 "No trunk buffer clock_trunk_* on the CLK tree, levels counted from the pad."
}

# Kinds of tree cell, by name and by master
proc kind_of {inst} {
    set name [$inst getName]
    foreach prefix {clock_trunk_ clock_tap_ clock_branch_ clkbuf_gate_ clkbuf_ clock_balance_} {
        if {[string match ${prefix}* $name]} {
            return $prefix
        }
    }
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        return gate
    }
    return other
}

array set kind_count {}
array set level_count {}
set max_level 0
set tap_name ""
set shapes {}
foreach entry $tree {
    lassign $entry inst depth driver input
    set kind [kind_of $inst]
    incr kind_count($kind)
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $input] x1 y1
    if {$depth <= $tap_depth} {
        set style trunk
        if {$depth == $tap_depth} {
            set style tap
            set tap_name [$inst getName]
            lappend shapes [format "label %.1f %.1f TAP" [expr {$x1 + 30}] [expr {$y1 + 12}]]
        }
        lappend shapes "line trunk_line $x0 $y0 $x1 $y1" "dot $style $x1 $y1"
        continue
    }
    set level [expr {$depth - $tap_depth}]
    set max_level [expr {max($max_level, $level)}]
    incr level_count($level)
    lappend shapes "line level_$level $x0 $y0 $x1 $y1"
    lappend shapes "dot [expr {$kind eq "gate" ? "gate" : "cell_$level"}] $x1 $y1"
}
foreach entry $sinks {
    lassign $entry input driver
    lassign [pin_xy $driver] x0 y0
    lassign [pin_xy $input] x1 y1
    lappend shapes "line sink_line $x0 $y0 $x1 $y1" "dot sink $x1 $y1"
}
utl::report [format "CLK: %d tree cells (%d to the tap), %d levels below the tap, %d sinks" \
    [llength $tree] $tap_depth $max_level [llength $sinks]]

# Level colours from dark blue at the tap to dark red at the leaves
proc level_color {level levels} {
    set anchors {{8 48 107} {33 113 181} {33 160 160} {44 160 44} {160 192 32} {224 160 0} {224 96 0} {192 32 32} {120 0 0}}
    set position [expr {$levels > 1 ? double($level - 1) / ($levels - 1) * ([llength $anchors] - 1) : 0}]
    set index [expr {min(int($position), [llength $anchors] - 2)}]
    set fraction [expr {$position - $index}]
    set color "#"
    foreach low [lindex $anchors $index] high [lindex $anchors [expr {$index + 1}]] {
        append color [format %02x [expr {round($low + ($high - $low) * $fraction)}]]
    }
    return $color
}

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.2f [ord::dbu_to_microns $value]
    }]
}

# Shape list. Deep levels are painted first, so that the upper tree stays visible.
set run [expr {[info exists ::env(PICTURE_RUN)] ? ", $::env(PICTURE_RUN)" : ""}]
set file [open $::env(PICTURE_SHAPES) w]
puts $file "title CLK tree by level ([file tail $::env(PICTURE_ODB)]$run)"
puts $file "area [microns [$block getDieArea]]"
puts $file "style macro #505050 frame 2 SRAMs and pads"
puts $file "style clock_pad #000000 frame 4 -"
puts $file "style sink_line #d4d4d4 line 1 -"
puts $file "style sink #909090 dot 3 Sinks: [llength $sinks]"
puts $file "style trunk_line #000000 line 5 Trunk from the CLK pad: $tap_depth buffers"
puts $file "style trunk #000000 dot 12 -"
puts $file "style tap #000000 dot 20 Tap: [expr {$tap_name eq "" ? "none" : $tap_name}]"
set painting {macro clock_pad sink_line sink}
for {set level 1} {$level <= $max_level} {incr level} {
    set color [level_color $level $max_level]
    set cells [expr {[info exists level_count($level)] ? $level_count($level) : 0}]
    puts $file "style level_$level $color line 2 Level $level below the tap: $cells cells"
    puts $file "style cell_$level $color dot 7 -"
    set painting [linsert $painting 4 level_$level cell_$level]
}
puts $file "style gate #ff00ff dot 14 Engine clock gates (sg13g2_slgcp_*): [expr {[info exists kind_count(gate)] ? $kind_count(gate) : 0}]"
puts $file "draw $painting gate trunk_line trunk tap"
puts $file "note Tree cells by name:"
foreach kind {clock_trunk_ clock_tap_ clock_branch_ clkbuf_gate_ clkbuf_ clock_balance_ other} {
    if {[info exists kind_count($kind)]} {
        puts $file "note [expr {$kind eq "other" ? "  other buffers and muxes" : "  ${kind}*"}]: $kind_count($kind)"
    }
}
puts $file "note Dummy loads, not drawn: $dummy_loads"
puts $file "note Lines run from the driver pin to the load pin."
puts $file "note Drawn by flow/clock_picture.tcl"
puts $file "note and flow/draw_picture.py"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([string match PAD* [$master getType]] && [$master getType] ne "PAD_SPACER")} {
        puts $file "box [expr {$inst eq $clock_pad ? "clock_pad" : "macro"}] [microns [$inst getBBox]]"
    }
}
set pad_box [$clock_pad getBBox]
puts $file [format "label %.1f %.1f CLK" [ord::dbu_to_microns [$pad_box xMin]] \
    [expr {[ord::dbu_to_microns [$pad_box yMax]] + 12}]]
puts $file [join $shapes "\n"]
close $file
exit
