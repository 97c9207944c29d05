# SRAM placement: the lane stack in the east half, coefficient and model banks in the west

source $::env(DESIGN_DIR)/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_x0 [ord::dbu_to_microns [$core xMin]]
set ::core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Channels and margins, in um
set lane_channel 180.0
set band_gap 20.0
set corridor 60.0
set north_space 240.0
set mouth_depth 30.0

proc sram_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc sram_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Positions are in um from the core's lower left corner, x on the site grid and
# y on the row grid, so that the rows beside every SRAM stay whole.
proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu [expr {$::core_x0 + $x}]] \
        [ord::microns_to_dbu [expr {$::core_y0 + $y}]]
    $inst setPlacementStatus FIRM
    utl::info FLW 911 [format "%-45s %-4s x %8.2f y %8.2f (core)" [$inst getName] $orient $x $y]
}

proc add_blockage {x0 y0 x1 y1 soft} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu [expr {$::core_x0 + $x0}]] [ord::microns_to_dbu [expr {$::core_y0 + $y0}]] \
        [ord::microns_to_dbu [expr {$::core_x0 + $x1}]] [ord::microns_to_dbu [expr {$::core_y0 + $y1}]]]
    if {$soft} {
        $blockage setSoft
    }
}

# Lane stack
set weight_banks {}
set history_banks {}
foreach lane {0 1 2} {
    lappend weight_banks [madanga_find_sram "*u_lms*u_lane_${lane}*u_weight_ram*u_macro"]
    lappend history_banks [madanga_find_sram "*u_lms*u_lane_${lane}*u_hist_ram*u_macro"]
}

# Every bank is flush with the core's east edge. Lane 2 stands on the south edge,
# and each band has its history bank (MX, pins up) below the channel and its weight
# bank (R0, pins down) above it.
set stack_x [snap_down [expr {$core_width - [sram_width [lindex $weight_banks 0]]}] $site_width]
set y 0.0
set channels {}
set gaps {}
foreach lane {2 1 0} {
    set history [lindex $history_banks $lane]
    set weight [lindex $weight_banks $lane]

    set history_x [snap_down [expr {$core_width - [sram_width $history]}] $site_width]
    place_sram $history $history_x $y MX
    set history_y($lane) $y
    set channel_bottom [expr {$y + [sram_height $history]}]

    set y [snap_up [expr {$channel_bottom + $lane_channel}] $row_height]
    place_sram $weight $stack_x $y R0
    lappend channels [list $channel_bottom $y]

    set y [expr {$y + [sram_height $weight]}]
    if {$lane != 0} {
        set gap_bottom $y
        set y [snap_up [expr {$y + $band_gap}] $row_height]
        lappend gaps [list $gap_bottom $y]
    }
}
set stack_top $y
utl::info FLW 912 [format "Lane stack %.2f um high, %.2f um free above it" $stack_top [expr {$core_height - $stack_top}]]
if {$core_height - $stack_top < 150.0} {
    utl::error FLW 913 "The core is too small for the lane stack and the output stage."
}

# Model bank west of the corridor, level with lane 0's history bank, facing down
# onto the controller between the channels of lanes 0 and 1
set corridor_x [expr {$stack_x - $corridor}]
set model [madanga_find_sram "*u_lms*u_smodel_ram*u_macro"]
set model_x [snap_down [expr {$corridor_x - [sram_width $model]}] $site_width]
place_sram $model $model_x $history_y(0) R0

# Coefficient bank in the west half, facing down onto the biquad engine, with room
# above it for the SPI slave and the registers
set coefficients [madanga_find_sram "*u_bq*u_coef_ram*u_macro"]
set coefficient_x [snap_down [expr {($corridor_x - [sram_width $coefficients]) / 2.0}] $site_width]
set coefficient_y [snap_down [expr {$core_height - $north_space - [sram_height $coefficients]}] $row_height]
place_sram $coefficients $coefficient_x $coefficient_y R0
if {$coefficient_y < $history_y(0) + [sram_height $model] + 100.0} {
    utl::error FLW 914 "The coefficient bank leaves no room for the biquad engine."
}

# Corridor for north-south traffic past the stack
add_blockage $corridor_x 0.0 $stack_x $stack_top 1

# Channel mouths at the corridor, where the lane traffic turns in
foreach channel $channels {
    lassign $channel bottom top
    add_blockage $stack_x $bottom [expr {$stack_x + $mouth_depth}] $top 1
}

# Gaps between back-to-back bands carry only straps
foreach gap $gaps {
    lassign $gap bottom top
    add_blockage $stack_x $bottom $core_width $top 0
}

madanga_check_macros
