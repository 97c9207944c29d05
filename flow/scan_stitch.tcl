# Scan chains by clock domain and location, after global placement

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

# The clock domain of a register is the first cell on its clock path that is not a buffer or
# inverter: an engine clock gate, the SPI clock mux (which carries CLK in shift) or the CLK pad.
proc scan_clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            return "net:[$net getName]"
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return "open"
}

proc scan_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc scan_centroid {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [lindex $unit 0]}]
        set y [expr {$y + [lindex $unit 1]}]
    }
    return [list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine through units in columns of equal count, from the west or east edge and starting
# north or south
proc scan_serpentine {units columns from_west from_south} {
    set count [llength $units]
    set columns [expr {max(1, min($count, $columns))}]
    set sorted [lsort -integer [expr {$from_west ? "-increasing" : "-decreasing"}] -index 0 $units]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {($column * $count) / $columns}]
        set last [expr {(($column + 1) * $count) / $columns - 1}]
        set upward [expr {($column % 2 == 0) == $from_south}]
        lappend order {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 1 \
            [lrange $sorted $first $last]]
    }
    return $order
}

proc scan_path_length {stops} {
    set length 0.0
    set previous [lindex $stops 0]
    foreach stop [lrange $stops 1 end] {
        set length [expr {$length + [scan_distance $previous $stop]}]
        set previous $stop
    }
    return $length
}

# 2-opt over near neighbours in the order, with the point before and the point after held fixed
proc scan_untangle {units here target window} {
    set stops [list [list {*}$here {}] {*}$units [list {*}$target {}]]
    set last [expr {[llength $stops] - 2}]
    for {set pass 0} {$pass < 10} {incr pass} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set a [lindex $stops [expr {$i - 1}]]
            set b [lindex $stops $i]
            set ab [scan_distance $a $b]
            for {set j [expr {$i + 1}]} {$j <= min($last, $i + $window)} {incr j} {
                set c [lindex $stops $j]
                set d [lindex $stops [expr {$j + 1}]]
                if {[scan_distance $a $c] + [scan_distance $b $d] < $ab + [scan_distance $c $d]} {
                    set stops [lreplace $stops $i $j {*}[lreverse [lrange $stops $i $j]]]
                    set b [lindex $stops $i]
                    set ab [scan_distance $a $b]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lrange $stops 1 end-1]
}

# Order of a chain's domains, as a path from the scan_in pad to the scan_out pad through their
# centroids: nearest neighbour first, then 2-opt with both ends fixed
proc scan_domain_path {points start end} {
    set left [lsearch -all [lrepeat [llength $points] x] x]
    set path {}
    set here $start
    while {[llength $left] > 0} {
        set best [lindex $left 0]
        foreach index $left {
            if {[scan_distance $here [lindex $points $index]] < [scan_distance $here [lindex $points $best]]} {
                set best $index
            }
        }
        lappend path $best
        set here [lindex $points $best]
        set left [lsearch -all -inline -not -exact $left $best]
    }

    set stops [concat [list $start] [lmap index $path {lindex $points $index}] [list $end]]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < [llength $stops] - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $stops] - 1} {incr j} {
                set before [expr {[scan_distance [lindex $stops [expr {$i - 1}]] [lindex $stops $i]] \
                    + [scan_distance [lindex $stops $j] [lindex $stops [expr {$j + 1}]]]}]
                set after [expr {[scan_distance [lindex $stops [expr {$i - 1}]] [lindex $stops $j]] \
                    + [scan_distance [lindex $stops $i] [lindex $stops [expr {$j + 1}]]]}]
                if {$after < $before - 1} {
                    set stops [lreplace $stops $i $j {*}[lreverse [lrange $stops $i $j]]]
                    set path [lreplace $path [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
                    set improved 1
                }
            }
        }
    }
    return $path
}

# Lockup latch beside the launching flop. It is transparent while the launching clock is low,
# so a new bit leaves it half a cycle after the launching edge, and the capturing flop's clock
# may arrive up to half a cycle late without a hold miss. Shift order does not change.
proc scan_lockup {block launch data name} {
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set reset [odb::dbNet_create $block "${name}_reset"]
    set output [odb::dbNet_create $block "${name}_q"]
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm RESET_B] connect $reset
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    set box [$launch getBBox]
    foreach cell [list $latch $tie] {
        $cell setLocation [$box xMax] [$box yMin]
        $cell setPlacementStatus PLACED
    }
    return $output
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

# Units of one flop, or a synchronizer pair, at the location of the first flop, by domain
# Both stages of a pair must share a domain, because no latch can go between them.
array unset domain_of
array unset domain_units
foreach inst $chain_flops {
    if {[info exists is_second_stage([$inst getId])]} {
        continue
    }
    set domain [scan_clock_domain $inst]
    set members [list $inst]
    if {[info exists second_stage([$inst getId])]} {
        set partner $second_stage([$inst getId])
        if {[scan_clock_domain $partner] ne $domain} {
            utl::error FLW 970 "scan stitch: [$inst getName] and [$partner getName] are in different clock domains"
        }
        lappend members $partner
    }
    foreach member $members {
        set domain_of([$member getId]) $domain
    }
    set box [$inst getBBox]
    lappend domain_units($domain) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# Chains of equal flop count
# Domains are taken west to east by centroid, each one's units west to east, and the whole
# sequence is cut into four. A domain that is cut goes to both chains, its west part first.
set domains {}
foreach domain [array names domain_units] {
    lappend domains [list [lindex [scan_centroid $domain_units($domain)] 0] $domain]
}
set total [llength $chain_flops]
array unset pieces
set position 0
foreach entry [lsort -real -index 0 $domains] {
    set domain [lindex $entry 1]
    foreach unit [lsort -integer -index 0 $domain_units($domain)] {
        set chain [expr {min($chain_count - 1, ($position * $chain_count) / $total)}]
        if {![info exists pieces($chain)] || [lindex $pieces($chain) end 0] ne $domain} {
            lappend pieces($chain) [list $domain {}]
        }
        lset pieces($chain) end 1 end+1 $unit
        incr position [llength [lindex $unit 2]]
    }
}

# Order and stitch each chain
# Inside a chain each domain is stitched whole, in a serpentine whose corner is chosen to
# join the previous domain's end and face the next domain.
set scan_enable [[scan_pad_pin $block scan_en p2c] getNet]
set chain_lengths {}
set chain_crossings {}
set chain_latches {}
set report_lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [scan_pad_pin $block "scan_in\[$chain\]" p2c]
    set scan_out [scan_pad_pin $block "scan_out\[$chain\]" c2p]
    set start [scan_pin_location $scan_in]
    set end [scan_pin_location $scan_out]

    set chain_pieces $pieces($chain)
    set centroids [lmap piece $chain_pieces {scan_centroid [lindex $piece 1]}]
    set path [scan_domain_path $centroids $start $end]

    set order {}
    set here $start
    for {set step 0} {$step < [llength $path]} {incr step} {
        set units [lindex $chain_pieces [lindex $path $step] 1]
        if {$step + 1 < [llength $path]} {
            set target [lindex $centroids [lindex $path [expr {$step + 1}]]]
        } else {
            set target $end
        }
        # For points spread evenly over a W x H box, columns sqrt(3WH/N) wide give the shortest
        # serpentine. Domains are not even, so a few counts round that one are tried.
        set xs [lmap unit $units {lindex $unit 0}]
        set ys [lmap unit $units {lindex $unit 1}]
        set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max($dbu, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
        set columns [expr {sqrt([llength $units] * $width / (3.0 * $height))}]
        set best {}
        set best_cost 0
        foreach scale {0.5 0.7 1.0 1.4 2.0} {
            foreach {from_west from_south} {1 1 1 0 0 1 0 0} {
                set candidate [scan_serpentine $units [expr {int(round($columns * $scale))}] $from_west $from_south]
                set cost [scan_path_length [list $here {*}$candidate $target]]
                if {$best eq {} || $cost < $best_cost} {
                    set best $candidate
                    set best_cost $cost
                }
            }
        }
        set best [scan_untangle $best $here $target 150]
        foreach unit $best {
            lappend order {*}[lindex $unit 2]
        }
        set here [lrange [lindex $best end] 0 1]
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_core_$chain"]
        $scan_in connect $previous
    }
    set wire 0.0
    set crossings 0
    set latches 0
    set last_inst NULL
    foreach inst $order {
        if {$last_inst ne "NULL" && $domain_of([$last_inst getId]) ne $domain_of([$inst getId])} {
            incr crossings
            set previous [scan_lockup $block $last_inst $previous "scan_lockup_${chain}_$crossings"]
            incr latches
        }
        scan_connect [$inst findITerm SCD] $previous
        scan_connect [$inst findITerm SCE] $scan_enable
        set previous [scan_output_net $block $inst]
        if {$last_inst ne "NULL"} {
            set box [$inst getBBox]
            set last_box [$last_inst getBBox]
            set wire [expr {$wire + abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]
        }
        set last_inst $inst
    }

    # Tail to the pad, in place of the RTL's tie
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
    lappend chain_crossings $crossings
    lappend chain_latches $latches
    lappend report_lines [format "chain %d: %d flops in %d domains, %d crossings, %d lockup latches, links of %.0f um in all, head %s, tail %s" \
        $chain [llength $order] [llength $chain_pieces] $crossings $latches [expr {$wire / $dbu}] \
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
utl::info FLW 906 "scan: [llength $chain_flops] flops in [llength $domains] clock domains on $chain_count chains ([join $chain_lengths {, }]), [llength $tap_flops] TAP flops tied off"
utl::info FLW 971 "scan: [tcl::mathop::+ {*}$chain_crossings] domain crossings ([join $chain_crossings {, }]) and [tcl::mathop::+ {*}$chain_latches] lockup latches ([join $chain_latches {, }])"
if {[info exists ::env(REPORTS_DIR)]} {
    set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $record [join $report_lines "\n"]
    close $record
}
