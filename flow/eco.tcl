# Repair on the routed layout, ahead of the row fill
#
# Global-route estimates leave some nets and paths off: the extracted layout is timed here, and
# repair_design and repair_timing change what it shows. Only the nets whose cells were added,
# resized or moved lose their wires, and the router connects them again.

proc eco_snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

proc eco_extract {} {
    # Parasitics of the routed wires, with the capacitance of the slow corner at 1.12 times
    # and that of the fast corner at 0.88 times the rules' nominal value, as sign-off takes them
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/5_eco_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $::env(RESULTS_DIR)/5_eco_fast.spef
    file delete $::env(DESIGN_NAME).totCap
    read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[info exists ::env(MADANGA_SDC)] && [file readable $::env(MADANGA_SDC)]} {
    set ::clock_tree_built 1
    source $::env(MADANGA_SDC)
}

eco_extract
utl::info FLW 960 "Routed layout before repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [eco_snapshot]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Nets of cells that are new, resized or moved lose their wires
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed_nets [$net getName] $net
    }
}
set rewired 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rewired
}
utl::info FLW 961 "$rewired nets to route again after repair"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 963 "Unrouted nets after the repair on the routed layout."
}
global_connect

eco_extract
utl::info FLW 962 "Routed layout after repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
