# Unit of every standard cell (openroad), shared by the placement fences and the unit picture
#
# Synthesis is flat, so only registers and kept wires carry their unit's name. Logic takes the
# unit whose registers and SRAMs read it; logic that several units read takes the unit that
# most of its neighbours on small nets have. Sourced inside ORFS's
# hook procedures too, so every shared name is global.

# Units in legend order. A name takes the first pattern that fits.
set ::madanga_units {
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

proc madanga_unit_of {name} {
    foreach {unit color legend pattern} $::madanga_units {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# A register, latch, clock gate, SRAM or pad: where a cone of logic starts and ends
proc madanga_is_boundary {master} {
    return [expr {[$master isBlock] || [string match PAD* [$master getType]]
        || [regexp {^sg13g2_(s?df|dl|sdf|s?lgcp)} [$master getName]]}]
}

# ::madanga_cone_unit(cell) for each cell that only one unit's registers and SRAMs read: the
# unit's registers and SRAMs by name, then the logic in the fan-in cone of their data inputs,
# back to the next register. Logic that two units read (shared decoding, the reset and scan
# enable trees) belongs to none. Only the units in the list take part in the result, but every
# unit's cone counts as a reader.
proc madanga_cone_units {block fenced} {
    array unset ::madanga_cone_unit
    array set driver {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver([$net getName]) [$iterm getInst]
            }
        }
    }
    array set readers {}
    foreach {unit color legend pattern} $::madanga_units {
        set stack {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[madanga_is_boundary $master] && ![string match PAD* [$master getType]]
                && [madanga_unit_of [$inst getName]] eq $unit} {
                set readers([$inst getName]) [list $unit]
                lappend stack $inst
            }
        }
        array unset seen
        while {[llength $stack] > 0} {
            set inst [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
                    || ![info exists driver([$net getName])]} {
                    continue
                }
                set source $driver([$net getName])
                set source_name [$source getName]
                if {[info exists seen($source_name)] || [madanga_is_boundary [$source getMaster]]} {
                    continue
                }
                set seen($source_name) 1
                if {![info exists readers($source_name)]} {
                    set readers($source_name) [list $unit]
                } elseif {[lsearch -exact $readers($source_name) $unit] < 0} {
                    lappend readers($source_name) $unit
                }
                lappend stack $source
            }
        }
    }
    set shared 0
    foreach name [array names readers] {
        if {[llength $readers($name)] > 1} {
            incr shared
        } elseif {[lsearch -exact $fenced $readers($name)] >= 0} {
            set ::madanga_cone_unit($name) $readers($name)
        }
    }
    utl::info FLW 985 [format "fence: %d cells read by one unit, %d shared, %d for the fences" \
        [expr {[array size readers] - $shared}] $shared [array size ::madanga_cone_unit]]
}

# Fills ::madanga_cells (standard cells with a signal net or a unit's name), ::madanga_macros,
# ::madanga_pads and ::madanga_unit(cell name), "" where no unit was found. A cell takes the unit
# of its name, else the one unit whose fan-in cone holds it, else a vote of its neighbours. Nets
# with many pins (resets, scan enable, clocks) would pull every cell to one unit, so they take
# no part in the vote: two votes for a net named in a unit, one for each cell of a unit on a
# shared net. Passes repeat until no cell changes.
proc madanga_unit_cells {block} {
    madanga_cone_units $block [lmap {unit color legend pattern} $::madanga_units {set unit}]
    set max_pins 24
    array unset ::madanga_unit
    array set cell_nets {}
    array set net_cells {}
    array set net_unit {}
    set ::madanga_cells {}
    set ::madanga_macros {}
    set ::madanga_pads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend ::madanga_macros $inst
            continue
        }
        if {[string match PAD* [$master getType]]} {
            if {[$master getType] ne "PAD_SPACER"} {
                lappend ::madanga_pads $inst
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
                set net_unit($net_name) [madanga_unit_of $net_name]
                if {$net_unit($net_name) eq "core"} {
                    set net_unit($net_name) ""
                }
            }
        }
        if {[llength $nets] == 0 && [madanga_unit_of $name] eq ""} {
            continue
        }
        lappend ::madanga_cells $inst
        set cell_nets($name) $nets
        set ::madanga_unit($name) [madanga_unit_of $name]
        if {$::madanga_unit($name) eq "" && [info exists ::madanga_cone_unit($name)]} {
            set ::madanga_unit($name) $::madanga_cone_unit($name)
        }
    }

    set open_cells {}
    foreach inst $::madanga_cells {
        set name [$inst getName]
        if {$::madanga_unit($name) eq ""} {
            lappend open_cells $name
        }
    }
    set named [expr {[llength $::madanga_cells] - [llength $open_cells]}]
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
                    if {$::madanga_unit($other) ne ""} {
                        incr votes($::madanga_unit($other))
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
                set ::madanga_unit($name) $best
                incr changed
            }
        }
        set open_cells $still_open
        if {$changed == 0} {
            break
        }
    }
    utl::report [format "%d cells, %d named in a unit, %d assigned by neighbours in %d passes, %d without a unit" \
        [llength $::madanga_cells] $named [expr {[llength $::madanga_cells] - $named - [llength $open_cells]}] \
        $pass [llength $open_cells]]
}
