# Repair on the routed layout (ECO), not part of the flow: make does not run it
#
# Placement estimates do not see the detours round the lane stack (design review, R10), so the
# routed layout is extracted here and repair_design and repair_timing work on what it shows.
# Cells that were there before stay locked while the new and resized ones are legalised, and
# only the nets whose cells were added, resized, moved or flipped lose their wires for the
# router to connect again, with the nets on SRAM and pad pins.
#
#   reads  RESULTS_DIR/5_route.odb, 5_route.sdc and the constraints in MADANGA_SDC
#   writes RESULTS_DIR/5_eco.odb and the extracted SPEF of both corners before and after
#
# Where it stands, on the routed layout of flow_1239 (ORFS 'run' target, 4 threads): the
# extraction reads the worst setup slack as sign-off did (-11.266 ns); repair_design and
# repair_timing then estimate -5.86 ns (new nets on placement estimates; rebuffering of the
# worst drivers fails, RSZ-0075). Without the SRAM and pad nets, detailed routing stopped on
# their off-grid pin connections (DRT-1010); with them (7,617 nets), the incremental global
# route had not ended after 57 minutes and was stopped. The stage is kept for that work.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(MADANGA_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

proc eco_snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Parasitics of the routed wires, with the capacitance of the slow corner at 1.12 times and
# that of the fast corner at 0.88 times the rules' nominal value
proc eco_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/5_eco_${tag}_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $::env(RESULTS_DIR)/5_eco_${tag}_fast.spef
    read_spef -corner slow $::env(RESULTS_DIR)/5_eco_${tag}_slow.spef
    read_spef -corner fast $::env(RESULTS_DIR)/5_eco_${tag}_fast.spef
}

proc eco_report {title} {
    utl::info FLW 960 "$title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set block [ord::get_db_block]
remove_fillers
eco_extract before
eco_report "Routed layout before repair:"

set before [eco_snapshot]
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of cells that are new, resized, moved or flipped lose their wires
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        incr changed_cells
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
# Nets on SRAM and pad pins, which lie off the routing grid, lose their wires too: the router
# reads its own off-grid pin connections back as non-orthogonal wires and stops (DRT-1010)
set macro_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set on_macro [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} {
            set on_macro 1
            break
        }
    }
    if {$on_macro} {
        dict set changed_nets [$net getName] $net
        incr macro_nets
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 961 "$changed_cells cells changed, [dict size $changed_nets] nets to route again ($macro_nets on SRAM and pad pins)"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter 64]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 963 "Unrouted nets after the repair on the routed layout."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_eco.odb

eco_extract after
eco_report "Routed layout after repair:"
