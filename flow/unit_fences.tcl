# Fences for global placement: each FxLMS lane in its own SRAM channel, the FxLMS controller
# in one block under the model bank (PRE_GLOBAL_PLACE_TCL)
#
# Without them the placer split the controller above and below the model bank and spread the
# lanes over two channels each (run flow_0127: the worst setup paths are controller nets whose
# pins lie on both sides of the model bank, routed round it at 5 to 7 times their spanning
# tree). The fences hold only during global placement: flow/post_global_place.tcl removes
# them, so that repair, the tree and legalization may put new cells where they are needed.

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] unit_cells.tcl]

# Units that get a fence
set ::madanga_fence_units {lane_0 lane_1 lane_2 lms}

# Share of a fence that the controller's cells may fill
set ::madanga_fence_fill 0.55
# The controller's fence reaches this far west of the model bank, in um
set ::madanga_fence_west 100.0

proc madanga_fence {block name x0 y0 x1 y1 cells} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    utl::info FLW 980 [format "fence %-7s %5d cells, %8.0f um2 in (%.1f %.1f) to (%.1f %.1f), %.1f%% full" \
        $name [llength $cells] $area $x0 $y0 $x1 $y1 [expr {100.0 * $area / $box_area}]]
    if {$area > 0.9 * $box_area} {
        utl::error FLW 981 "fence $name is too small for its cells"
    }
}

proc madanga_sram_box {pattern} {
    set box [[madanga_find_sram $pattern] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc madanga_fence_units {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x1 [ord::dbu_to_microns [$core xMax]]
    madanga_cone_units $block $::madanga_fence_units

    array set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists ::madanga_cone_unit($name)] && ![$inst isFixed]} {
            lappend members($::madanga_cone_unit($name)) $inst
        }
    }
    foreach unit {lane_0 lane_1 lane_2 lms} {
        if {![info exists members($unit)]} {
            utl::error FLW 982 "fence: no cell of unit $unit"
        }
    }

    # Lane k: its channel, from the history bank's top to the weight bank's bottom, from the
    # stack's west edge (the channel's mouth) to the core's east edge
    foreach lane {0 1 2} {
        lassign [madanga_sram_box "*u_lms*u_lane_${lane}*u_hist_ram*u_macro"] hx0 hy0 hx1 hy1
        lassign [madanga_sram_box "*u_lms*u_lane_${lane}*u_weight_ram*u_macro"] wx0 wy0 wx1 wy1
        madanga_fence $block lane_$lane $wx0 $hy1 $core_x1 $wy0 $members(lane_$lane)
    }

    # Controller: under the model bank, whose pins face down, from the corridor westwards,
    # as deep as its cells need at the fill above
    lassign [madanga_sram_box "*u_lms*u_smodel_ram*u_macro"] mx0 my0 mx1 my1
    set area 0.0
    foreach inst $members(lms) {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set x0 [expr {$mx0 - $::madanga_fence_west}]
    set depth [expr {$area / $::madanga_fence_fill / ($mx1 - $x0)}]
    madanga_fence $block lms $x0 [expr {$my0 - $depth}] $mx1 $my0 $members(lms)
}

# The placer counts every placement blockage of the core into each region as fixed area, so
# that the lane channels (129,000 um2 each) read as smaller than the corridor, mouths and gaps
# together (about 130,000 um2) and a fence fails GPL-0301. The blockages therefore step aside
# while the fences hold and come back with them removed (flow/post_global_place.tcl).
proc madanga_lift_blockages {} {
    set block [ord::get_db_block]
    set ::madanga_lifted_blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend ::madanga_lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$blockage isSoft]]
        odb::dbBlockage_destroy $blockage
    }
    utl::info FLW 986 "fences: [llength $::madanga_lifted_blockages] placement blockages lifted for global placement"
}

madanga_fence_units
madanga_lift_blockages
