# Scan chains on the placed database (CI), read from CHECK_SCAN_ODB

set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "ok    [string trim $message]"
    } else {
        puts "FAIL  [string trim $message]"
        incr failures
    }
}

proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|dl[lh])} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc is_lockup {inst} {
    return [string match sg13g2_dllrq_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of a net seen through buffers and inverters, each with its inversion count
proc loads_through_repeaters {net {inversions 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set output [repeater_output $inst]
            if {$output ne "NULL"} {
                lappend loads {*}[loads_through_repeaters $output [expr {$inversions + [is_inverter $inst]}]]
            }
        } else {
            lappend loads [list $iterm $inversions]
        }
    }
    return $loads
}

# Sources of a clock pin as port:edge, through repeaters, clock gates and clock muxes
proc clock_sources {block net {inversions 0}} {
    global clock_cache
    set key "[$net getId]:$inversions"
    if {[info exists clock_cache($key)]} {
        return $clock_cache($key)
    }
    set sources {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set sources [list "undriven:[$net getName]"]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs {}
        if {[string match sg13g2_IOPad* $master]} {
            set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
            set sources [list "$port:[expr {$inversions % 2 ? {fall} : {rise}}]"]
        } elseif {[is_repeater $inst]} {
            set inputs [list [$inst findITerm A]]
            incr inversions [is_inverter $inst]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set inputs [list [$inst findITerm CLK]]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set inputs [list [$inst findITerm A0] [$inst findITerm A1]]
        } else {
            set sources [list "logic:[$inst getName]"]
        }
        foreach input $inputs {
            lappend sources {*}[clock_sources $block [$input getNet] $inversions]
        }
    }
    set clock_cache($key) [lsort -unique $sources]
    return $clock_cache($key)
}

# Clock domain of a clock pin: the first cell behind buffers and inverters, which is a clock
# gate, a clock mux or the pad
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "undriven:[$net getName]"
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return "open"
}

proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    return [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
}

# Driver of a pin or net behind buffers: the pad port, a tie, or other logic
proc pin_source {iterm} {
    global source_cache
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "open"
    }
    set key [$net getId]
    if {![info exists source_cache($key)]} {
        set source_cache($key) [net_source $net]
    }
    return $source_cache($key)
}

proc net_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst] && ![is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_IOPad* $master]} {
            return "port:[[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]"
        } elseif {$master eq "sg13g2_tielo"} {
            return "low"
        } elseif {$master eq "sg13g2_tiehi"} {
            return "high"
        } else {
            return "logic:[$inst getName]"
        }
    }
    return "open"
}

proc pad_pin {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set found [[$iterm getInst] findITerm $pin]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

if {[catch {
    if {![info exists ::env(CHECK_SCAN_ODB)] || ![file readable $::env(CHECK_SCAN_ODB)]} {
        error "CHECK_SCAN_ODB does not name a readable database"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(CHECK_SCAN_ODB)
    set block [[$database getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set chain_count 4
    set length_tolerance 0.02

    # Registers and their clocks
    set registers {}
    set plain {}
    set required {}
    set tap {}
    set falling {}
    set foreign {}
    set lockups {}
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        if {[is_lockup $inst]} {
            lappend lockups [$inst getName]
            continue
        }
        lappend registers $inst
        set name [$inst getName]
        if {![is_scan_flop $inst]} {
            lappend plain $name
            continue
        }
        if {[string match {u_core.u_tap.*} $name]} {
            lappend tap $name
            continue
        }
        set sources [clock_sources $block [[$inst findITerm CLK] getNet]]
        set edges [lsort -unique [lmap source $sources {lindex [split $source :] end}]]
        set ports [lmap source $sources {lindex [split $source :] 0}]
        if {"fall" in $edges} {
            lappend falling $name
        }
        if {[llength $sources] == 0 || [llength [lsearch -all -inline -not -regexp $ports {^(clk|spi_sclk)$}]] > 0} {
            lappend foreign "$name ($sources)"
        } else {
            lappend required $name
        }
    }
    if {[llength $registers] == 0} {
        error "no registers in $::env(CHECK_SCAN_ODB)"
    }
    result [expr {[llength $plain] == 0}] "[llength $registers] registers, [llength $plain] not scan flops [lrange $plain 0 4]"
    result [expr {[llength $falling] == 0}] "[llength $falling] falling-edge registers outside the TAP [lrange $falling 0 4]"
    result [expr {[llength $foreign] == 0}] "[llength $foreign] registers outside the TAP on neither CLK nor SCLK [lrange $foreign 0 2]"

    # Chains from scan_in to scan_out
    # A link between two clock domains must pass a lockup latch, and a link inside one must not.
    # The latch must be transparent while its launching flop's clock is low, on that flop's own
    # clock gate or mux, with RESET_B tied high.
    array unset on_chain
    array unset latch_on_chain
    array unset latch_into
    set lengths {}
    set tails {}
    set scan_enable_pin [pad_pin $block scan_en p2c]
    if {$scan_enable_pin eq "NULL"} {
        error "no scan_en pad"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set head_pin [pad_pin $block "scan_in\[$chain\]" p2c]
        set tail_pin [pad_pin $block "scan_out\[$chain\]" c2p]
        if {$head_pin eq "NULL" || $tail_pin eq "NULL" || [$head_pin getNet] eq "NULL"} {
            result 0 "chain $chain: scan_in\[$chain\] or scan_out\[$chain\] pad not found or not connected"
            lappend lengths 0
            continue
        }
        set net [$head_pin getNet]
        set members {}
        set inversions 0
        set wire 0
        set longest 0
        set previous NULL
        set latch NULL
        set problem ""
        set crossings 0
        set latched 0
        set farthest_latch 0
        set bad_links {}
        while {1} {
            set next {}
            set reaches_pad 0
            foreach load [loads_through_repeaters $net] {
                lassign $load iterm count
                set pin [[$iterm getMTerm] getName]
                if {$iterm eq $tail_pin} {
                    set reaches_pad 1
                    set pad_inversions $count
                } elseif {$pin eq "SCD" && [is_scan_flop [$iterm getInst]]} {
                    lappend next [list [$iterm getInst] $count]
                } elseif {$pin eq "D" && [is_lockup [$iterm getInst]]} {
                    lappend next [list [$iterm getInst] $count]
                }
            }
            set after [expr {$latch ne "NULL" ? [$latch getName] : $previous eq "NULL" ? "the scan_in pad" : [$previous getName]}]
            if {[llength $next] > 1 || ([llength $next] == 1 && $reaches_pad)} {
                set problem "forks after $after"
                break
            }
            if {$reaches_pad} {
                if {$latch ne "NULL"} {
                    set problem "reaches scan_out\[$chain\] through the lockup latch $after"
                    break
                }
                incr inversions $pad_inversions
                break
            }
            if {[llength $next] == 0} {
                set problem "ends after $after without reaching scan_out\[$chain\]"
                break
            }
            lassign [lindex $next 0] inst count
            incr inversions $count

            if {[is_lockup $inst]} {
                if {$previous eq "NULL" || $latch ne "NULL"} {
                    set problem "has the lockup latch [$inst getName] after $after"
                    break
                }
                if {[info exists latch_on_chain([$inst getName])]} {
                    set problem "meets [$inst getName] a second time"
                    break
                }
                set latch_on_chain([$inst getName]) $chain
                set latch $inst
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    set problem "ends at [$inst getName], whose Q is open"
                    break
                }
                continue
            }

            if {[info exists on_chain([$inst getName])]} {
                set problem "meets [$inst getName] a second time"
                break
            }
            set on_chain([$inst getName]) $chain
            lappend members $inst
            if {$previous ne "NULL"} {
                set step [distance $inst $previous]
                incr wire $step
                set longest [expr {max($longest, $step)}]

                # Link from previous to inst
                set launch [clock_domain [$previous findITerm CLK]]
                set capture [clock_domain [$inst findITerm CLK]]
                if {$launch ne $capture} {
                    incr crossings
                }
                if {$latch eq "NULL"} {
                    if {$launch ne $capture} {
                        lappend bad_links "[$previous getName] ($launch) to [$inst getName] ($capture) has no lockup latch"
                    }
                } else {
                    set gate_pin [$latch findITerm GATE_N]
                    set edges [lsort -unique [lmap source [clock_sources $block [$gate_pin getNet]] {lindex [split $source :] end}]]
                    if {$launch eq $capture} {
                        lappend bad_links "[$latch getName] sits inside the domain of $launch"
                    } elseif {[clock_domain $gate_pin] ne $launch} {
                        lappend bad_links "[$latch getName] is clocked from [clock_domain $gate_pin], not from $launch"
                    } elseif {$edges ne "rise"} {
                        lappend bad_links "[$latch getName] has GATE_N on the $edges edge of its clock, not on the clock itself"
                    } elseif {[pin_source [$latch findITerm RESET_B]] ne "high"} {
                        lappend bad_links "[$latch getName] has RESET_B on [pin_source [$latch findITerm RESET_B]], not tied high"
                    } else {
                        incr latched
                    }
                    set farthest_latch [expr {max($farthest_latch, [distance $latch $previous])}]
                    set latch_into([$inst getName]) [$latch getName]
                }
            }
            set latch NULL
            set previous $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set problem "ends at [$inst getName], whose Q is open"
                break
            }
        }
        lappend lengths [llength $members]
        if {$problem ne ""} {
            result 0 "chain $chain: [llength $members] flops, then it $problem"
            continue
        }
        result [expr {$inversions % 2 == 0}] [format "chain %d: %d flops from scan_in\[%d\] to scan_out\[%d\], %d inversions, links of %.0f um in all (longest %.0f um)" \
            $chain [llength $members] $chain $chain $inversions [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
        result [expr {[llength $bad_links] == 0}] [format "chain %d: %d clock domain crossings, %d through a lockup latch on the launching clock (farthest %.0f um from its flop), %d bad links %s" \
            $chain $crossings $latched [expr {double($farthest_latch) / $dbu}] [llength $bad_links] [lrange $bad_links 0 2]]

        # Synchronizer first stages shift straight into their second stage
        set tail [lindex $members end]
        result [expr {![regexp {\.stage1(\$|$)} [$tail getName]]}] "chain $chain ends on [$tail getName], not on a synchronizer first stage"
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set inst [lindex $members $index]
            if {[regexp {\.stage1(\$|$)} [$inst getName]]} {
                set successor [lindex $members [expr {$index + 1}]]
                set q_net [[$inst findITerm Q] getNet]
                set feeds_d [expr {[[$successor findITerm D] getNet] eq $q_net && ![info exists latch_into([$successor getName])]}]
                result $feeds_d "chain $chain passes [$inst getName] into [$successor getName], its second stage"
            }
        }

        # Scan enable from the pad
        set bad_enable {}
        foreach inst $members {
            if {[pin_source [$inst findITerm SCE]] ne "port:scan_en"} {
                lappend bad_enable [$inst getName]
            }
        }
        result [expr {[llength $bad_enable] == 0}] "chain $chain: [llength $bad_enable] flops with SCE not on the scan_en pad [lrange $bad_enable 0 2]"
    }

    # Lengths
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$mean > 0 && $spread <= max(1.0, $length_tolerance * $mean)}] \
        "chain lengths [join $lengths {, }] differ by $spread (at most [format %.0f [expr {max(1.0, $length_tolerance * $mean)}]])"

    # Every CLK and SCLK register on a chain, and no TAP register
    set missing {}
    foreach name $required {
        if {![info exists on_chain($name)]} {
            lappend missing $name
        }
    }
    result [expr {[llength $missing] == 0}] "[llength $required] CLK and SCLK registers, [llength $missing] off the chains [lrange $missing 0 4]"
    set tap_on_chain {}
    set tap_enable {}
    foreach name $tap {
        if {[info exists on_chain($name)]} {
            lappend tap_on_chain $name
        }
        if {[pin_source [[$block findInst $name] findITerm SCE]] ne "low"} {
            lappend tap_enable $name
        }
    }
    result [expr {[llength $tap] > 0 && [llength $tap_on_chain] == 0}] "[llength $tap] TAP registers, [llength $tap_on_chain] on a chain [lrange $tap_on_chain 0 4]"
    result [expr {[llength $tap_enable] == 0}] "[llength $tap_enable] TAP registers with SCE not tied low [lrange $tap_enable 0 4]"

    # Every lockup latch on a chain link
    set stray {}
    foreach name $lockups {
        if {![info exists latch_on_chain($name)]} {
            lappend stray $name
        }
    }
    result [expr {[llength $stray] == 0}] "[llength $lockups] lockup latches, [array size latch_on_chain] on chain links, [llength $stray] off the chains [lrange $stray 0 4]"

    # Clock gates open on the same scan enable
    set gates 0
    set bad_gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            incr gates
            if {[pin_source [$inst findITerm SCE]] ne "port:scan_en"} {
                lappend bad_gates [$inst getName]
            }
        }
    }
    result [expr {[llength $bad_gates] == 0}] "$gates clock gates, [llength $bad_gates] with SCE not on the scan_en pad [lrange $bad_gates 0 2]"
} message]} {
    puts "FAIL  the check could not run: $message"
    exit 1
}

if {$failures > 0} {
    puts "check_scan: $failures failed"
    exit 1
}
puts "check_scan: all passed"
exit 0
