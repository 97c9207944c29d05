# Repair on the extracted routed layout (ECO stage of flow/eco.mk)
#
# Placement estimates do not see the detours round the lane stack, so we repair here on the
# parasitics that sign-off extracted from the same layout, then route only the nets whose pins
# changed. Parasitic extraction must never run in this session before write_db: OpenRCX
# reorders every dbWire into multi-point paths, and the router then reads a turn into an
# extended point (the truncated ends at off-grid SRAM and pad pins) as one diagonal segment and
# stops with DRT-1010.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

# ECO_REPAIR chooses the repair: func (slew, capacitance, setup and hold on the function
# constraints) or capture (hold of scan_en in the scan capture set, which only delay cells in
# front of the scan flops' and clock gates' enable pins can mend)
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "func"}]
if {$repair ni {func capture}} {
    utl::error FLW 971 "ECO_REPAIR is '$repair', not func or capture."
}

# Constraints as sign-off reads them, or as scripts/capture_timing.tcl reads the capture set
sta::clear_sta
set ::env(SIGNOFF_MODE) $repair
set ::clock_tree_built 1
if {$repair eq "func"} {
    source $::env(MADANGA_SDC)
} else {
    source [file join [file dirname $::env(MADANGA_SDC)] madanga_capture.sdc]
}

proc worst_slack_of {scene delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
        -sort_by_slack]
    set worst 1e30
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc eco_report {label {file ""}} {
    utl::info FLW 960 [format "%-22s setup slow %8.3f  fast %8.3f  hold slow %7.3f  fast %7.3f ns" \
        $label [worst_slack_of slow max] [worst_slack_of fast max] \
        [worst_slack_of slow min] [worst_slack_of fast min]]
    utl::info FLW 961 [format "%-22s setup misses %d  hold misses %d  slew %d  capacitance %d" \
        $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {$file ne ""} {
        sta::redirect_file_begin $::env(REPORTS_DIR)/$file
        report_check_types -max_slew -max_capacitance -violators
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
        sta::redirect_file_end
    }
}

# Markers in the router's last report. The router writes the file even when it ends clean, so a
# missing file means that the route did not run.
proc drc_markers {report} {
    if {![file exists $report]} {
        utl::error FLW 969 "No router report $report."
    }
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Sign-off parasitics
# The placement estimate comes first, so that the resizer estimates every net it changes and
# keeps the extracted values of all the others. Any edit of the database between the estimate
# and the repair stops the resizer (EST-0104).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
eco_report "extracted" 6_eco_before.rpt

set cells_before [cell_state]
set pins_before [net_pins]

# Repair
proc repair_function {} {
    set block [ord::get_db_block]
    set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
    set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : 10}]
    log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint \
        -verbose
    eco_report "after repair_design"

    # Drivers of nets that still break a slew or capacitance limit
    # repair_design sizes its buffering by the Steiner estimate of a net, which is far shorter
    # than a route round the lane stack, so it leaves most detoured nets alone. Each of them gets
    # a strong buffer beside its driver instead. Output pads are left out, because their limits
    # face the board load.
    source $::env(DESIGN_DIR)/limit_violations.tcl
    set driven [dict create]
    foreach net [limit_violation_nets [file join $::env(OBJECTS_DIR) eco_violators.rpt]] {
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set on_pad 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set on_pad 1
            }
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && !$on_pad} {
            dict set driven [$net getName] $driver
        }
    }
    set buffer_count 0
    dict for {name driver} $driven {
        set box [[$driver getInst] getBBox]
        set dbu [[$block getTech] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr buffer_count
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name eco_drive_$buffer_count -net_name eco_drive_net_$buffer_count
    }
    utl::info FLW 967 "$buffer_count nets over a slew or capacitance limit get a buffer at\
        their driver"
    eco_report "after driver buffers"

    # Pin swaps and clones touch two nets for little gain, and buffer removal merges nets
    log_cmd repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -match_cell_footprint -verbose
    eco_report "after setup repair"

    log_cmd repair_timing -hold -hold_margin 0 -setup_margin 0 -match_cell_footprint -verbose
    eco_report "after hold repair" 6_eco_repaired.rpt
}

# scan_en is a tester input in capture, from 0 to 10 ns after clk at its pin, and its fanout
# tree feeds nothing but scan enables and clock-gate test enables, which every other mode holds
# by case analysis. A delay cell in front of each enable pin whose hold slack at either corner is
# under ECO_HOLD_MARGIN therefore changes no other mode's timing; its setup has over 20 ns to
# spare.
proc repair_capture {} {
    set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.06}]
    set scan_enable [get_ports -quiet scan_en]
    if {$scan_enable eq ""} {
        utl::error FLW 972 "No port scan_en."
    }
    set worst [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -from $scan_enable \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set endpoint [get_property $path endpoint]
            set pin [get_full_name $endpoint]
            set slack [get_property $path slack]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack $endpoint]
            }
        }
    }
    set count 0
    dict for {pin entry} $worst {
        lassign $entry slack endpoint
        set iterm [sta::sta_to_db_pin $endpoint]
        if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SCE"} {
            utl::error FLW 975 "scan_en hold endpoint $pin is not the SCE pin of a scan flop\
                or clock gate."
        }
        set net [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr count
        utl::info FLW 973 [format "scan_en hold %.3f ns at %s: delay cell eco_scan_en_hold_%d" \
            $slack $pin $count]
        set load [[$iterm getInst] getName]/SCE
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins [list $load] \
            -location $location -buffer_name eco_scan_en_hold_$count \
            -net_name eco_scan_en_hold_net_$count
    }
    utl::info FLW 974 "$count scan_en enable pins under $margin ns of hold get a delay cell"
    eco_report "after capture hold repair" 6_eco_repaired.rpt
}

if {$repair eq "func"} {
    repair_function
} else {
    repair_capture
}

# Legalize with the old cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed and nets on changed cells
set touched [dict create]
set pins_after [net_pins]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set count [dict create new 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        dict incr count new
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $now 0]} {
        dict incr count resized
    } elseif {[dict get $cells_before $name] ne $now} {
        dict incr count moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
set max_nets [expr {[info exists ::env(ECO_MAX_NETS)] ? $::env(ECO_MAX_NETS) : 3000}]
utl::info FLW 962 "[dict get $count new] new, [dict get $count resized] resized and\
    [dict get $count moved] moved cells, [dict size $touched] nets to route again"
if {[dict size $touched] > $max_nets} {
    utl::error FLW 963 "[dict size $touched] nets to route again, more than ECO_MAX_NETS\
        ($max_nets)."
}

# Nets that hold a marker of the router's check on the base layout (flow/eco_base_drc.tcl), and
# every net of the tree's non-default rule
# The router would rework each marked region in place; their wires go, and they are routed again
# from their guides. With only the marked nets routed again (run eco_2244), the router reworked
# the wires of other clock nets of the rule next to them and left 23 of them open, which its
# markers did not show and sign-off's routing and LVS checks read (run signoff_0059). With all 143
# nets of the rule routed again (run eco_0117), sign-off's routing check passed on the result.
# Supply nets keep their special wires.
if {![info exists ::env(ECO_BASE_DRC)] || ![file readable $::env(ECO_BASE_DRC)]} {
    utl::error FLW 975 "No marker report of the base layout (ECO_BASE_DRC)."
}
set stream [open $::env(ECO_BASE_DRC)]
set base_report [read $stream]
close $stream
set base_markers [regexp -all -line {^violation type:} $base_report]
set marked [dict create]
foreach line [split $base_report "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 976 "Marker net $name of the base layout is not in the database."
        }
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
            dict set marked $name 1
        }
    }
}
set marker_nets [dict size $marked]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
        dict set marked [$net getName] 1
    }
}
utl::info FLW 977 "$base_markers router markers on the base layout, on $marker_nets nets; with\
    the nets of non-default rules, [dict size $marked] nets are routed again"
foreach name [dict keys $marked] {
    dict set touched $name 1
}

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

log_cmd global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose

# Route
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
log_cmd detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    log_cmd detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 964 "Unrouted nets after the ECO route."
}
set markers [drc_markers $::env(REPORTS_DIR)/6_eco_drc.rpt]
utl::info FLW 965 "$markers router markers after the ECO route"
if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/6_eco_unclean.odb
    utl::error FLW 966 "$markers router markers after the ECO route, see 6_eco_drc.rpt\
        and 6_eco_unclean.odb."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Fresh extraction of the repaired layout, with the capacitance of the slow corner at 1.12 and
# that of the fast corner at 0.88 times the rules' nominal value, as sign-off reads it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $::env(RESULTS_DIR)/6_eco.spef]
    set text [read $source]
    close $source
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        utl::error FLW 970 "No *C_UNIT 1 PF line in 6_eco.spef."
    }
    set target [open $::env(RESULTS_DIR)/6_eco_$corner.spef w]
    puts -nonewline $target $text
    close $target
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_$corner.spef
}
eco_report "extracted after ECO" 6_eco_after.rpt
