# Placed cells coloured by unit (openroad): PICTURE_ODB to the shape list PICTURE_SHAPES

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# Units in legend order. A name takes the first pattern that fits.
set units {
    lane_0  #1f77b4 "FxLMS lane 0 (u_lms.u_lane_0)"    {^u_core\.u_lms\.u_lane_0\.}
    lane_1  #17becf "FxLMS lane 1 (u_lms.u_lane_1)"    {^u_core\.u_lms\.u_lane_1\.}
    lane_2  #393b79 "FxLMS lane 2 (u_lms.u_lane_2)"    {^u_core\.u_lms\.u_lane_2\.}
    lms     #e377c2 "FxLMS controller (u_lms)"         {^u_core\.u_lms\.}
    bq      #ff7f0e "Biquads (u_bq)"                   {^u_core\.u_bq\.}
    fir     #2ca02c "FIR (u_fir)"                      {^u_core\.u_fir\.}
    cic     #bcbd22 "CICs (u_pdm_*)"                   {^u_core\.u_pdm_[a-z0-9]+\.}
    out     #d62728 "Output stage (u_out)"             {^u_core\.u_out\.}
    host    #8c564b "SPI, registers (u_spi, u_regs)"   {^u_core\.u_(spi|regs)\.}
    test    #9467bd "TAP, MBIST (u_tap, u_mbist)"      {^u_core\.u_(tap|mbist)\.}
    clock   #e6b800 "Clock, reset (u_clkrst, u_rst_*)" {^u_core\.u_(clkrst|rst_[a-z]+)\.}
    core    #909090 "Core top level (u_core)"          {^u_core\.}
}

proc unit_of {name} {
    foreach {unit color legend pattern} $::units {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# Cells and their signal nets. Nets with many pins (resets, scan enable, clocks) would pull
# every cell to one unit, so they take no part in the vote below.
set max_pins 24
array set unit {}
array set cell_nets {}
array set net_cells {}
array set net_unit {}
set cells {}
set macros {}
set pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match PAD* [$master getType]]} {
        if {[$master getType] ne "PAD_SPACER"} {
            lappend pads $inst
        }
        continue
    }
    if {![$master isCore] || [$master isFiller]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_pins} {
            continue
        }
        set net_name [$net getName]
        lappend nets $net_name
        lappend net_cells($net_name) $name
        # A net named at the core level joins two units, so its name counts for neither
        if {![info exists net_unit($net_name)]} {
            set net_unit($net_name) [unit_of $net_name]
            if {$net_unit($net_name) eq "core"} {
                set net_unit($net_name) ""
            }
        }
    }
    if {[llength $nets] == 0 && [unit_of $name] eq ""} {
        continue
    }
    lappend cells $inst
    set cell_nets($name) $nets
    set unit($name) [unit_of $name]
}

# Synthesis names only registers and kept wires, so every other cell takes the unit that most
# of its neighbours have: two votes for a net named in a unit, one for each cell of a unit on
# a shared net. Passes repeat until no cell changes.
set open_cells {}
foreach inst $cells {
    set name [$inst getName]
    if {$unit($name) eq ""} {
        lappend open_cells $name
    }
}
set named [expr {[llength $cells] - [llength $open_cells]}]
for {set pass 1} {$pass <= 30 && [llength $open_cells] > 0} {incr pass} {
    set still_open {}
    set changed 0
    foreach name $open_cells {
        array unset votes
        foreach net $cell_nets($name) {
            if {$net_unit($net) ne ""} {
                incr votes($net_unit($net)) 2
            }
            foreach other $net_cells($net) {
                if {$unit($other) ne ""} {
                    incr votes($unit($other))
                }
            }
        }
        set best ""
        set best_votes 0
        foreach {candidate votes_for} [array get votes] {
            if {$votes_for > $best_votes || ($votes_for == $best_votes && $candidate < $best)} {
                set best $candidate
                set best_votes $votes_for
            }
        }
        if {$best eq ""} {
            lappend still_open $name
        } else {
            set unit($name) $best
            incr changed
        }
    }
    set open_cells $still_open
    if {$changed == 0} {
        break
    }
}
utl::report [format "%d cells, %d named in a unit, %d assigned by neighbours in %d passes, %d without a unit" \
    [llength $cells] $named [expr {[llength $cells] - $named - [llength $open_cells]}] $pass \
    [llength $open_cells]]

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
puts $file "note An unnamed cell takes the unit that most"
puts $file "note of its neighbours on small nets have."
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
