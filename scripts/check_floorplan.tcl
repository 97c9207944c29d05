# Floorplan targets on the placed design and the flow settings, for CI
# (CHECK_FLOORPLAN_ODB and CHECK_PLACE_ODB before and after placement, CHECK_CONFIG)

set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

set dbu_per_micron 1000

proc microns {value} {
    global dbu_per_micron
    return [expr {double($value) / $dbu_per_micron}]
}

proc read_block {path} {
    global dbu_per_micron
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set dbu_per_micron [$block getDbUnitsPerMicron]
    return $block
}

proc is_pad {inst} {
    return [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}

proc is_core_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isCore]}]
}

proc utilization {block} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_core_cell $inst]} {
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# Targets
set utilization_target 52.0
set utilization_tolerance 1.0
set sram_keepout 5.0
set pad_order {
    west  {u_pad_clk g_io_supply[0].u_pad_iovss g_io_supply[0].u_pad_iovdd u_pad_mic_clk_fb
           u_pad_mic_dat_fb u_pad_vss_w u_pad_vdd_w g_io_supply[1].u_pad_iovss
           g_io_supply[1].u_pad_iovdd u_pad_mic_clk_ff u_pad_mic_dat_ff0 u_pad_mic_dat_ff1
           g_io_supply[2].u_pad_iovss g_io_supply[2].u_pad_iovdd}
    north {g_io_supply[3].u_pad_iovdd g_io_supply[3].u_pad_iovss u_pad_spi_cs_n u_pad_spi_sclk
           u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_n u_pad_vss_n u_pad_irq
           g_io_supply[4].u_pad_iovdd g_io_supply[4].u_pad_iovss g_io_supply[5].u_pad_iovdd
           g_io_supply[5].u_pad_iovss g_io_supply[6].u_pad_iovdd g_io_supply[6].u_pad_iovss}
    east  {g_io_supply[7].u_pad_iovss g_io_supply[7].u_pad_iovdd u_pad_vss_e0 u_pad_vdd_e0
           u_pad_vss_e1 u_pad_vdd_e1 g_io_supply[8].u_pad_iovss g_io_supply[8].u_pad_iovdd
           u_pad_amp_clk u_pad_amp_dat}
    south {u_pad_trst_n u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_rst_n u_pad_vdd_s
           u_pad_vss_s u_pad_scan_en g_scan_pad[0].u_pad_scan_in g_scan_pad[1].u_pad_scan_in
           g_scan_pad[2].u_pad_scan_in g_scan_pad[3].u_pad_scan_in g_scan_pad[0].u_pad_scan_out
           g_scan_pad[1].u_pad_scan_out g_scan_pad[2].u_pad_scan_out g_scan_pad[3].u_pad_scan_out}
}
set sram_orientation {
    *u_lane_?.u_weight_ram.u_macro R0
    *u_lane_?.u_hist_ram.u_macro   MX
    *u_bq.u_coef_ram.u_macro       R0
    *u_smodel_ram.u_macro          R0
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

if {[catch {
    foreach variable {CHECK_FLOORPLAN_ODB CHECK_PLACE_ODB CHECK_CONFIG} {
        if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
            error "$variable does not name a readable file"
        }
    }

    # Utilization at the start of placement, scan flops included
    set start [utilization [read_block $::env(CHECK_FLOORPLAN_ODB)]]
    result [expr {abs($start - $utilization_target) <= $utilization_tolerance}] \
        [format "utilization at the start of placement %.2f%% (target %.0f%% +- %.0f)" \
            $start $utilization_target $utilization_tolerance]

    set block [read_block $::env(CHECK_PLACE_ODB)]
    puts [format "info  utilization after placement %.2f%%" [utilization $block]]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Pads: side and order as planned, no two pads abutting
    set pads {}
    foreach inst [$block getInsts] {
        if {[is_pad $inst]} {
            lappend pads $inst
        }
    }
    result [expr {[llength $pads] == 56}] "[llength $pads] pads (56 planned)"
    foreach side {west north east south} {
        set placed {}
        foreach inst $pads {
            set box [$inst getBBox]
            set distance [dict create \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            if {$nearest == $side} {
                set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
                lappend placed [list [string map {\\ {}} [$inst getName]] $position]
            }
        }
        set names {}
        foreach entry [lsort -index 1 -integer $placed] {
            lappend names [lindex $entry 0]
        }
        set planned [dict get $pad_order $side]
        set same [expr {[llength $names] == [llength $planned]}]
        foreach name $names expected $planned {
            set same [expr {$same && $name eq $expected}]
        }
        result $same \
            "$side side holds [llength $names] pads in the planned order ([llength $planned] planned)"
        if {!$same} {
            puts "      placed: $names"
        }
    }
    set abutting 0
    foreach first $pads {
        set a [$first getBBox]
        foreach second $pads {
            set b [$second getBBox]
            if {$first != $second && [$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax]
                && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
                incr abutting
            }
        }
    }
    result [expr {$abutting == 0}] "no pad abuts another pad ([expr {$abutting / 2}] pairs)"

    # SRAMs: orientation, pins facing their logic, keep-out free of cells
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    result [expr {[llength $srams] == 8}] "[llength $srams] SRAMs (8 planned)"
    foreach sram $srams {
        set name [$sram getName]
        set planned {}
        foreach {pattern orientation} $sram_orientation {
            if {[string match $pattern $name]} {
                set planned $orientation
            }
        }
        set orient [$sram getOrient]
        result [expr {$orient == $planned}] "$name is $orient (planned $planned)"

        set box [$sram getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum 0.0
        set count 0
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst != $sram && [is_core_cell $inst]} {
                    set sum [expr {$sum + [lindex [$inst getLocation] 1]}]
                    incr count
                }
            }
        }
        if {$count == 0} {
            result 0 "$name has no connected cells"
            continue
        }
        set logic_y [expr {$sum / $count}]
        set pins_down [expr {$orient in {R0 MY}}]
        set facing [expr {$pins_down ? $logic_y < $middle : $logic_y > $middle}]
        result $facing [format "%s pins face its logic (%d cells, centre %.1f um %s the SRAM centre)" \
            $name $count [microns [expr {abs($logic_y - $middle)}]] [expr {$logic_y < $middle ? "below" : "above"}]]

        set margin [expr {round($sram_keepout * $dbu_per_micron)}]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        set intruders 0
        foreach inst [$block getInsts] {
            if {![is_core_cell $inst]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
                incr intruders
            }
        }
        result [expr {$intruders == 0}] "$name keep-out of $sram_keepout um holds $intruders cells"
    }

    # Blockages over the corridor and channel mouths
    set soft 0
    set hard 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        } else {
            incr hard
        }
    }
    result [expr {$soft == 4 && $hard == 2}] \
        "$soft soft blockages (corridor, 3 channel mouths) and $hard hard ones (2 band gaps)"

    # Signal layers
    set config [read [open $::env(CHECK_CONFIG)]]
    foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        set found [regexp -line "^export\\s+$variable\\s*\\??=\\s*(\\S+)" $config -> layer]
        result [expr {$found && $layer in $signal_layers}] \
            "$variable is [expr {$found ? $layer : {unset}}] (Metal1 to Metal5)"
    }
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire != "NULL"} {
            foreach shape [odb::getWireShapes $wire] {
                if {[$shape isVia] == 0 && [[$shape getTechLayer] getName] ni $signal_layers} {
                    incr high_wires
                }
            }
        }
    }
    result [expr {$high_wires == 0}] "$high_wires signal wire segments above Metal5"
} message]} {
    puts "FAIL  the check could not run: $message"
    exit 1
}

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
