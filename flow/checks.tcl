# Flow checks that stop a run

# Reread the SDC to catch a constraint that matches nothing, then fail on any
# endpoint or register that no constraint reaches. The copy that synthesis took is
# read, because the database's own SDC keeps only what matched.
proc madanga_check_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
    set sdc_messages [sta::redirect_string_end]
    set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|no valid objects}]
    if {[llength $unmatched] > 0} {
        puts [join $unmatched "\n"]
        utl::error FLW 901 "[llength $unmatched] SDC constraints match nothing."
    }

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set setup_messages [sta::redirect_string_end]

    # check_setup also lists an endpoint that only a set_max_delay bounds, a forwarded
    # clock's port (the source of its generated clock) and a pin that only a tie cell
    # reaches. Only endpoints with an unconstrained path and no constrained one count.
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set missing {}
    set warning ""
    foreach line [split $setup_messages "\n"] {
        if {[string match "Warning:*" $line]} {
            set warning $line
        } elseif {[regexp {^\s+(\S+)$} $line -> item]} {
            if {[string match "*unclocked*" $warning]} {
                lappend missing $item
            } elseif {[string match "*unconstrained endpoint*" $warning] && $item ni $clock_sources} {
                set endpoint [get_pins -quiet $item]
                if {$endpoint == ""} {
                    set endpoint [get_ports -quiet $item]
                }
                if {[llength [find_timing_paths -to $endpoint]] == 0
                    && [llength [find_timing_paths -to $endpoint -unconstrained]] > 0} {
                    lappend missing $item
                }
            }
        }
    }
    if {[llength $missing] > 0} {
        puts [join $missing "\n"]
        utl::error FLW 902 "[llength $missing] unconstrained endpoints or unclocked registers."
    }
}

# Before placement only fixed cells (pads, SRAMs) count, since the tie cells that
# synthesis left at the pads have no row yet.
proc madanga_check_supplies {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            utl::error FLW 903 "Supply net $net has unconnected shapes or instances ($message)."
        }
    }
}

proc madanga_check_placement {} {
    set violations [check_placement -verbose]
    if {$violations > 0} {
        utl::error FLW 904 "$violations placement violations."
    }
}

# check_placement passes overlapping or stray SRAMs, so they get their own check:
# placed, inside the core, on the manufacturing grid, and clear of each other.
proc madanga_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set errors 0
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isPlaced]} {
            utl::warn FLW 905 "$name is not placed."
            incr errors
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 906 "$name lies outside the core."
            incr errors
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            utl::warn FLW 907 "$name is off the manufacturing grid."
            incr errors
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other != $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::warn FLW 908 "$name overlaps [$other getName]."
                incr errors
            }
        }
    }
    if {$errors > 0} {
        utl::error FLW 909 "$errors SRAM placement errors."
    }
}

# The one SRAM whose instance name matches pattern
proc madanga_find_sram {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "Expected one SRAM matching $pattern, found [llength $found]."
    }
    return [lindex $found 0]
}
