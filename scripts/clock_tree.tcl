# CLK insertion delay, skew and clock-tree slew at every mode and corner (OpenROAD)
#
# CLOCK_TREE_ODB names the database. CLOCK_TREE_SPEF may name a folder of CORNER.spef files
# (sign-off leaves them in build/signoff/madanga/parasitics), else wires are estimated from
# placement. CLOCK_TREE_EXTRA_SDC may name one more constraint file read after each mode's own.
# CLOCK_TREE_REPORT may name a folder for the slew at every tree pin, one file a mode and corner.

set project [file normalize [file join [file dirname [info script]] ..]]
set modes {func shift bist}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set judged_corner slow_1p08V_125C
set latency_limit 3.5
set skew_limit 0.6
set sink_slew_limit 0.150
set sink_slew_corners {slow_1p08V_125C typ_1p20V_25C}

# One mode and one corner
# An SDC can't be unloaded from a session, and a generated clock's latency mixes corners when
# several are loaded, so every mode and corner gets an OpenROAD session of its own.
proc measure {mode corner} {
    global project

    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
    set io_corner [dict get {
        slow_1p08V_125C slow_1p08V_3p0V_125C
        typ_1p20V_25C   typ_1p2V_3p3V_25C
        fast_1p32V_m40C fast_1p32V_3p6V_m40C
    } $corner]
    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
        $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
    foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
                   RM_IHPSG13_2P_256x32_c2_bm_bist} {
        lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    foreach library $libraries {
        if {![file readable $library]} {
            error "no Liberty file $library"
        }
        read_liberty $library
    }

    read_db $::env(CLOCK_TREE_ODB)
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && [get_lib_cells -quiet $master] eq ""} {
            error "macro $master has no Liberty view"
        }
    }

    # Record clock-path slew limits as the SDC sets them
    set ::clock_path_slew_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        set value {}
        set objects {}
        set clock_path 0
        foreach argument $args {
            if {$argument eq "-clock_path"} {
                set clock_path 1
            } elseif {[string index $argument 0] ne "-"} {
                if {$value eq ""} {
                    set value $argument
                } else {
                    set objects $argument
                }
            }
        }
        if {$clock_path} {
            foreach object $objects {
                lappend ::clock_path_slew_limits [get_full_name $object] $value
            }
        }
        uplevel 1 [list sdc_set_max_transition {*}$args]
    }

    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set ::clock_tree_built 1

    # The SDC holds scan_en by case analysis only when it is read as sign-off reads it
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [dict get {
        slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast
    } $corner]
    set sdc $project/sdc/madanga_$mode.sdc
    if {![file readable $sdc]} {
        error "no constraints $sdc"
    }
    source $sdc
    if {[info exists ::env(CLOCK_TREE_EXTRA_SDC)] && $::env(CLOCK_TREE_EXTRA_SDC) ne ""} {
        source $::env(CLOCK_TREE_EXTRA_SDC)
    }

    if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
        set spef [file join $::env(CLOCK_TREE_SPEF) $corner.spef]
        if {![file readable $spef]} {
            error "no parasitics $spef"
        }
        read_spef $spef
        set parasitics "spef"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated"
    }
    report_checks -path_delay max -group_path_count 1 -format end > /dev/null

    # Tree pins and sinks
    # A pin on a CLK net is a sink when its cell passes no clock on, so buffers, inverters, the
    # clock mux and the gates count as tree pins only. Rising arrivals are taken, because every
    # CLK sink triggers on the rising edge.
    set clock [get_clocks -quiet clk]
    if {$clock eq ""} {
        error "no clock clk in $sdc"
    }
    set clock_nets [sta::find_clk_nets $clock]
    set net_names {}
    foreach net $clock_nets {
        dict set net_names [$net getName] 1
    }
    set sinks {}
    set tree_pins {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend tree_pins $name
            if {![$iterm isInputSignal]} {
                continue
            }
            set passes 0
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {[$other isOutputSignal] && $other_net ne "NULL"
                    && [dict exists $net_names [$other_net getName]]} {
                    set passes 1
                }
            }
            set master [$inst getMaster]
            set macro_clock [expr {[$master isBlock]
                && [[$iterm getMTerm] getName] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}}]
            if {!$passes && ($macro_clock || [$master isSequential])} {
                lappend sinks $name
            }
        }
    }
    if {[llength $sinks] == 0} {
        error "no sinks found on the clk tree"
    }

    # Insertion delay and skew
    # In function the clock mux still joins the SPI registers to a CLK net, but only SCLK
    # reaches them, so sinks that CLK does not reach are left out.
    # Arrivals count from the pad's own pin, so the board driver that the SDC puts in front of
    # port clk is taken off. The port itself reads 0 in OpenSTA whatever that driver does.
    set port [sta::find_pin u_pad_clk/pad]
    if {$port eq "NULL"} {
        error "no pad pin u_pad_clk/pad"
    }
    set port_late [get_property $port arrival_max_rise]
    set port_early [get_property $port arrival_min_rise]
    if {![string is double -strict $port_late] || ![string is double -strict $port_early]} {
        error "pad pin u_pad_clk/pad has no arrival"
    }
    set late_max -1e30
    set early_min 1e30
    set late_min 1e30
    set clocked 0
    set unreached 0
    foreach name $sinks {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "sink $name is not in the timing graph"
        }
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
            incr unreached
            continue
        }
        incr clocked
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "sink $name has no clock arrival"
        }
        set late [expr {$late - $port_late}]
        set early [expr {$early - $port_early}]
        if {$late > $late_max} {
            set late_max $late
            set latest $name
        }
        if {$late < $late_min} {
            set late_min $late
        }
        if {$early < $early_min} {
            set early_min $early
            set earliest $name
        }
    }
    if {$clocked == 0} {
        error "no sink carries clk"
    }

    # Clock-pin slew at the sinks
    set sink_slew_max -1e30
    foreach name $sinks {
        set pin [sta::find_pin $name]
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "sink $name has no slew"
        }
        if {$slew > $sink_slew_max} {
            set sink_slew_max $slew
            set sink_slowest $name
        }
    }

    # Pessimism of the path that every sink shares, from the pad to the last trunk buffer
    set trunk_index -1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> index] && $index > $trunk_index} {
            set trunk_index $index
        }
    }
    if {$trunk_index < 0} {
        error "no clock trunk buffer clock_trunk_N"
    }
    set common [sta::find_pin clock_trunk_$trunk_index/X]
    set common_late [get_property $common arrival_max_rise]
    set common_early [get_property $common arrival_min_rise]
    if {![string is double -strict $common_late] || ![string is double -strict $common_early]} {
        error "clock_trunk_$trunk_index/X has no arrival"
    }
    set crpr [expr {($common_late - $port_late) - ($common_early - $port_early)}]

    # Slew at every tree pin
    set slew_max -1e30
    set slews {}
    foreach name $tree_pins {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "tree pin $name is not in the timing graph"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "tree pin $name has no slew"
        }
        lappend slews [format "%s\t%.4f" $name $slew]
        if {$slew > $slew_max} {
            set slew_max $slew
            set slowest $name
        }
    }

    # Nominal arrivals, with the SDC's derates taken off
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay
    set nominal_port [get_property $port arrival_max_rise]
    set nominal_max -1e30
    set nominal_min 1e30
    foreach name $sinks {
        set pin [sta::find_pin $name]
        if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
            continue
        }
        set arrival [expr {[get_property $pin arrival_max_rise] - $nominal_port}]
        set nominal_max [expr {max($nominal_max, $arrival)}]
        set nominal_min [expr {min($nominal_min, $arrival)}]
    }

    if {[info exists ::env(CLOCK_TREE_REPORT)] && $::env(CLOCK_TREE_REPORT) ne ""} {
        file mkdir $::env(CLOCK_TREE_REPORT)
        set file [open [file join $::env(CLOCK_TREE_REPORT) slew_${mode}_$corner.tsv] w]
        puts $file "pin\tslew_ns"
        puts $file [join $slews \n]
        close $file
    }

    set slew_limit none
    foreach {name value} $::clock_path_slew_limits {
        if {$name eq "clk" && ($slew_limit eq "none" || $value < $slew_limit)} {
            set slew_limit $value
        }
    }

    puts [format "measured %s %s %s sinks %d unreached %d pins %d late_max %.4f late_min %.4f early_min %.4f slew_max %.4f slew_limit %s latest %s earliest %s slowest %s sink_slew_max %.4f sink_slowest %s crpr %.4f nominal_max %.4f nominal_min %.4f" \
        $mode $corner $parasitics $clocked $unreached [llength $tree_pins] $late_max $late_min \
        $early_min $slew_max $slew_limit $latest $earliest $slowest $sink_slew_max $sink_slowest \
        $crpr $nominal_max $nominal_min]
}

if {[info exists ::env(CLOCK_TREE_MODE)]} {
    if {[catch {measure $::env(CLOCK_TREE_MODE) $::env(CLOCK_TREE_CORNER)} message]} {
        puts "error $message"
        exit 1
    }
    exit 0
}

# Every mode and corner
set failures 0
set measured 0
set results {}
if {![info exists ::env(CLOCK_TREE_ODB)] || ![file readable $::env(CLOCK_TREE_ODB)]} {
    puts "clock_tree FAIL: CLOCK_TREE_ODB does not name a readable database"
    exit 1
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
foreach mode $modes {
    foreach corner $corners {
        set ::env(CLOCK_TREE_MODE) $mode
        set ::env(CLOCK_TREE_CORNER) $corner
        set failed [catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] 2>@1} output]
        set line [lsearch -inline -regexp [split $output \n] {^(measured|error) }]
        set pattern {^measured (\S+) (\S+) (\S+) sinks (\d+) unreached (\d+) pins (\d+) late_max (\S+) late_min (\S+) early_min (\S+) slew_max (\S+) slew_limit (\S+) latest (\S+) earliest (\S+) slowest (\S+) sink_slew_max (\S+) sink_slowest (\S+) crpr (\S+) nominal_max (\S+) nominal_min (\S+)$}
        if {$failed || ![regexp $pattern $line -> - - parasitics sinks unreached pins late_max late_min early_min slew_max slew_limit latest earliest slowest sink_slew_max sink_slowest crpr nominal_max nominal_min]} {
            puts "FAIL  $mode $corner could not be measured: [expr {$line ne {} ? $line : [lindex [split [string trim $output] \n] end]}]"
            incr failures
            continue
        }
        incr measured
        set skew [expr {$late_max - $early_min - $crpr}]
        dict set results $mode $corner [list $late_max $skew $slew_max $slew_limit]
        puts [format "info  %-5s %-15s %d sinks (%d more that CLK does not reach), %d tree pins, %s wires: late insertion %.3f to %.3f ns, skew %.3f ns (late %.3f, early %.3f, common-path pessimism %.3f), nominal %.3f to %.3f ns, tree slew %.3f ns at %s, sink slew %.3f ns at %s" \
            $mode $corner $sinks $unreached $pins $parasitics $late_min $late_max $skew $late_max \
            $early_min $crpr $nominal_min $nominal_max $slew_max $slowest $sink_slew_max $sink_slowest]
        if {$corner eq $judged_corner} {
            puts "      latest $latest, earliest $earliest"
        }
        if {$corner in $sink_slew_corners && $sink_slew_max > $sink_slew_limit} {
            puts [format "FAIL  %s %s clock-pin slew %.3f ns at %s over %.3f ns" \
                $mode $corner $sink_slew_max $sink_slowest $sink_slew_limit]
            incr failures
        }
        if {$slew_limit ne "none" && $slew_max > $slew_limit} {
            puts [format "FAIL  %s %s clock slew %.3f ns at %s over the SDC's clock-path limit %s" \
                $mode $corner $slew_max $slowest $slew_limit]
            incr failures
        }
    }
}

# Figures at the slow corner, worst over the modes
# Insertion is the latest late arrival with the SDC's 5% derate. Skew is the latest late
# arrival against the earliest early one, less the pessimism of the pad and trunk that every
# sink shares, as the timer removes it between two sinks of different branches.
set latency -1e30
set skew -1e30
set slew -1e30
set slew_limits {}
foreach mode [dict keys $results] {
    foreach corner [dict keys [dict get $results $mode]] {
        lassign [dict get $results $mode $corner] mode_latency mode_skew mode_slew mode_slew_limit
        if {$corner eq $judged_corner} {
            set latency [expr {max($latency, $mode_latency)}]
            set skew [expr {max($skew, $mode_skew)}]
        }
        set slew [expr {max($slew, $mode_slew)}]
        if {$mode_slew_limit ne "none"} {
            lappend slew_limits $mode_slew_limit
        }
    }
}
set sessions [expr {[llength $modes] * [llength $corners]}]
if {$measured != $sessions} {
    puts "clock_tree FAIL: [expr {$sessions - $measured}] of $sessions sessions could not be measured"
    exit 1
}
set latency_ok [expr {$latency <= $latency_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
puts [format "clock_latency_ns %.3f limit %.1f %s" $latency $latency_limit [expr {$latency_ok ? "PASS" : "FAIL"}]]
puts [format "clock_skew_ns %.3f limit %.1f %s" $skew $skew_limit [expr {$skew_ok ? "PASS" : "FAIL"}]]
if {[llength $slew_limits] == 0} {
    puts [format "clock_slew_ns %.3f limit none, the SDC sets no clock-path max transition" $slew]
} else {
    puts [format "clock_slew_ns %.3f limit %s %s" $slew [lindex [lsort -real $slew_limits] 0] \
        [expr {$failures == 0 ? "PASS" : "FAIL"}]]
}
if {!$latency_ok || !$skew_ok || $failures > 0} {
    exit 1
}
exit 0
