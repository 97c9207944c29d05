# Scan chains by location, after global placement

set block [ord::get_db_block]
set chain_count 4
set dbu [$block getDbUnitsPerMicron]

proc scan_pad_pin {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 901 "scan stitch: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm $pin]
        if {$pad_pin ne "NULL"} {
            return $pad_pin
        }
    }
    utl::error FLW 902 "scan stitch: no pad pin $pin behind port $port"
}

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc scan_output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

# Registers
set tap_flops {}
set chain_flops {}
set stage1_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?df|dl[lh])} $master_name]} {
        continue
    }
    if {![string match sg13g2_sdf* $master_name]} {
        utl::error FLW 903 "scan stitch: [$inst getName] is $master_name, not a scan flop"
    }
    if {[string match {u_core.u_tap.*} [$inst getName]]} {
        lappend tap_flops $inst
    } else {
        lappend chain_flops $inst
        if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
            lappend stage1_flops $inst
        }
    }
}

# Synchronizer pairs
# A first stage is stitched straight into its own second stage, so that its output feeds
# that flop and nothing else, and no chain can end on it.
array unset second_stage
array unset is_second_stage
foreach inst $stage1_flops {
    set partner {}
    foreach iterm [[scan_output_net $block $inst] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
            lappend partner $load
        }
    }
    if {[llength $partner] != 1} {
        utl::error FLW 904 "scan stitch: [$inst getName] drives [llength $partner] flop D pins, expected one"
    }
    set second_stage([$inst getId]) [lindex $partner 0]
    set is_second_stage([[lindex $partner 0] getId]) 1
}

# Units of one flop, or a synchronizer pair, at the location of the first flop
set units {}
foreach inst $chain_flops {
    if {[info exists is_second_stage([$inst getId])]} {
        continue
    }
    set members [list $inst]
    if {[info exists second_stage([$inst getId])]} {
        lappend members $second_stage([$inst getId])
    }
    set box [$inst getBBox]
    lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}
set units [lsort -integer -index 0 $units]

# Vertical strips of equal flop count, one per chain
set total [llength $chain_flops]
array unset strip
set position 0
foreach unit $units {
    set chain [expr {min($chain_count - 1, ($position * $chain_count) / $total)}]
    lappend strip($chain) $unit
    incr position [llength [lindex $unit 2]]
}

# Serpentine in each strip
# Flops lie about 20 um apart on average, and columns of about twice that keep a link near
# that distance. An even number of columns starts and ends every chain at the south edge,
# where the scan pads are placed.
set column_pitch 40.0
set scan_enable [[scan_pad_pin $block scan_en p2c] getNet]
set chain_lengths {}
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_units $strip($chain)
    set width [expr {double([lindex $chain_units end 0] - [lindex $chain_units 0 0]) / $dbu}]
    set columns [expr {2 * max(1, int(round($width / (2 * $column_pitch))))}]

    set order {}
    set count [llength $chain_units]
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {($column * $count) / $columns}]
        set last [expr {(($column + 1) * $count) / $columns - 1}]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer $direction -index 1 [lrange $chain_units $first $last]] {
            lappend order {*}[lindex $unit 2]
        }
    }

    set scan_in [scan_pad_pin $block "scan_in\[$chain\]" p2c]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_core_$chain"]
        $scan_in connect $previous
    }
    set wire 0.0
    set last_box {}
    foreach inst $order {
        scan_connect [$inst findITerm SCD] $previous
        scan_connect [$inst findITerm SCE] $scan_enable
        set previous [scan_output_net $block $inst]
        set box [$inst getBBox]
        if {$last_box ne {}} {
            set wire [expr {$wire + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        }
        set last_box $box
    }

    # Tail to the pad, in place of the RTL's tie
    set scan_out [scan_pad_pin $block "scan_out\[$chain\]" c2p]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set driver [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $previous

    lappend chain_lengths [llength $order]
    lappend report_lines [format "chain %d: %d flops in %d columns, links of %.0f um in all, head %s, tail %s" \
        $chain [llength $order] $columns [expr {$wire / $dbu}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# TAP flops hold the test mode and stay off the chains, with their scan pins tied low
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
foreach inst $tap_flops {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_[$inst getId]"]
    set net [odb::dbNet_create $block "scan_tie_low_[$inst getId]"]
    [$tie findITerm L_LO] connect $net
    scan_connect [$inst findITerm SCE] $net
    scan_connect [$inst findITerm SCD] $net
    set location [$inst getLocation]
    $tie setLocation [lindex $location 0] [lindex $location 1]
    $tie setPlacementStatus PLACED
}

# Record
foreach line $report_lines {
    utl::info FLW 905 "scan $line"
}
utl::info FLW 906 "scan: [llength $chain_flops] flops on $chain_count chains ([join $chain_lengths {, }]), [llength $tap_flops] TAP flops tied off"
if {[info exists ::env(REPORTS_DIR)]} {
    set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $record [join $report_lines "\n"]
    close $record
}
