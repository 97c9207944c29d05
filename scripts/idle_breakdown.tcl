# Power of one workload along the CLK tree, by group and unit

source [file join [file dirname [info script]] corner_libs.tcl]

set corner   $::env(POWER_CORNER)
set workload $::env(POWER_WORKLOAD)
set min_annotated_pct 95.0

# Design at the corner, read as scripts/power_report.tcl reads it
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
delete_clock [all_clocks]
read_saif -scope madanga $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach line [split $annotation \n] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
        incr pins $count
        if {$origin eq "saif"} {
            set annotated $count
        }
    } elseif {[string trim $line] ne "" && ![string match "Annotated *" $line]} {
        error "idle_breakdown: unparsed line of report_activity_annotation: $line"
    }
}
if {$pins == 0 || 100.0 * $annotated / $pins < $min_annotated_pct} {
    puts "idle_breakdown FAIL: $workload annotates $annotated of $pins pins"
    exit 1
}

# Walk the CLK tree from the pad. Buffers, inverters, delay cells and the pad pass the clock
# on, a clock gate starts its own domain, and any other input pin reached is a sink.
set block [ord::get_db_block]
set clk_bterm [$block findBTerm clk]
if {$clk_bterm eq "NULL" || $clk_bterm eq ""} {
    error "idle_breakdown: no port clk"
}
set domain_of [dict create]
set sink_of [dict create]
set queue [list [list [$clk_bterm getNet] ungated]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net domain
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $domain_of $name] || [dict exists $sink_of $name]} {
            continue
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate|IOPadIn)} $cell]} {
            dict set domain_of $name $domain
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $domain]
                }
            }
        } elseif {$cell eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
            dict set domain_of $name $domain
            set gated [$inst findITerm GCLK]
            if {[$gated getNet] ne "NULL"} {
                lappend queue [list [$gated getNet] $name]
            }
        } elseif {[regexp {^bondpad} $cell]} {
            continue
        } else {
            dict set sink_of $name [list $domain $cell $pin]
        }
    }
}
if {[dict size $sink_of] == 0} {
    error "idle_breakdown: the CLK tree reaches no sink"
}

# Clock rate of the workload and of each gate's output
proc density {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        error "idle_breakdown: no pin $pin_name"
    }
    return [lindex [get_property $pin activity] 0]
}
set clk_density [density u_pad_clk/p2c]
if {!($clk_density > 0)} {
    puts "idle_breakdown FAIL: the CLK pad does not toggle in $workload"
    exit 1
}
set gate_density [dict create ungated $clk_density]
foreach name [dict keys $domain_of] {
    if {[string match *u_cell $name] && ![dict exists $gate_density $name]} {
        set cell [get_property [get_cells $name] ref_name]
        if {$cell eq "sg13g2_slgcp_1"} {
            dict set gate_density $name [density $name/GCLK]
        }
    }
}

proc unit_of {name} {
    if {[regexp {^u_core\.(u_lms\.u_lane_\d|u_[a-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc gate_label {gate} {
    if {$gate eq "ungated"} {
        return ungated
    }
    regsub {^u_core\.} $gate {} gate
    regsub {\.u_cell$} $gate {} gate
    return $gate
}

# Every instance into a group
set scene [sta::cmd_scene]
set groups {trunk tree_ungated gates balance_ungated tree_gated balance_gated
            registers_ungated registers_gated latches_ungated latches_gated
            other_sinks tree_sclk_tck registers_sclk_tck combinational sram pads}
set sums [dict create]
foreach group $groups {
    dict set sums $group {0 0.0 0.0 0.0 0.0}
}
set unit_rows [dict create]
set tree_rows [dict create]
set register_rows {}
foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set internal [expr {1e3 * $internal}]
    set switching [expr {1e3 * $switching}]
    set leakage [expr {1e3 * $leakage}]
    if {[string match RM_IHPSG13_* $cell]} {
        set group sram
    } elseif {[string match sg13g2_IOPad* $cell] || [string match bondpad* $cell]} {
        set group pads
    } elseif {[dict exists $domain_of $name]} {
        set domain [dict get $domain_of $name]
        if {$cell eq "sg13g2_slgcp_1"} {
            set group gates
        } elseif {[string match clock_trunk_* $name]} {
            set group trunk
        } elseif {[string match clock_balance_* $name]} {
            set group [expr {$domain eq "ungated" ? "balance_ungated" : "balance_gated"}]
        } else {
            set group [expr {$domain eq "ungated" ? "tree_ungated" : "tree_gated"}]
        }
    } elseif {[dict exists $sink_of $name]} {
        lassign [dict get $sink_of $name] domain sink_cell sink_pin
        set running [expr {$domain eq "ungated"}]
        if {[string match sg13g2_sdfrbpq_* $cell]} {
            set group [expr {$running ? "registers_ungated" : "registers_gated"}]
            set q_density [lindex [get_property [sta::find_pin "[get_full_name $inst]/Q"] activity] 0]
            lappend register_rows [list $name $cell [gate_label $domain] $running $q_density $internal \
                                        $switching $leakage]
        } elseif {[string match sg13g2_dllrq_* $cell]} {
            set group [expr {$running ? "latches_ungated" : "latches_gated"}]
        } else {
            set group other_sinks
        }
    } elseif {[string match sg13g2_sdfrbpq_* $cell] || [string match sg13g2_dfrbp* $cell]} {
        set group registers_sclk_tck
    } elseif {[string match clkbuf_* $name] || [string match clkload* $name]} {
        set group tree_sclk_tck
    } else {
        set group combinational
    }
    set row [dict get $sums $group]
    dict set sums $group [list [expr {[lindex $row 0] + 1}] [expr {[lindex $row 1] + $internal}] \
                               [expr {[lindex $row 2] + $switching}] [expr {[lindex $row 3] + $leakage}] \
                               [expr {[lindex $row 4] + $internal + $switching + $leakage}]]
    if {$group in {tree_ungated balance_ungated trunk}} {
        regsub {_[0-9].*$} $name {} prefix
        regsub {[0-9]+$} $prefix {} prefix
        set key [list $group $prefix $cell]
        if {![dict exists $tree_rows $key]} {
            dict set tree_rows $key {0 0.0}
        }
        lassign [dict get $tree_rows $key] count sum
        dict set tree_rows $key [list [expr {$count + 1}] [expr {$sum + $internal + $switching + $leakage}]]
    }
    set key [list [unit_of $name] $group]
    if {![dict exists $unit_rows $key]} {
        dict set unit_rows $key {0 0.0 0.0}
    }
    lassign [dict get $unit_rows $key] count dynamic static
    dict set unit_rows $key [list [expr {$count + 1}] [expr {$dynamic + $internal + $switching}] \
                                  [expr {$static + $leakage}]]
}

set total 0.0
foreach group $groups {
    set total [expr {$total + [lindex [dict get $sums $group] 4]}]
}
set design_total [expr {1e3 * [lindex [sta::design_power $scene] 3]}]
if {abs($design_total - $total) > 1e-3 * $design_total} {
    error "idle_breakdown: instances add up to $total mW, OpenSTA's total is $design_total mW"
}

# Clock-pin power of one register: the internal power of ungated registers whose Q holds,
# median per cell type
set hold_power [dict create]
foreach row $register_rows {
    lassign $row name cell domain running q_density internal
    if {$running && $q_density == 0} {
        dict lappend hold_power $cell $internal
    }
}
set pin_power [dict create]
dict for {cell values} $hold_power {
    set values [lsort -real $values]
    dict set pin_power $cell [lindex $values [expr {[llength $values] / 2}]]
}

# Report. Registers and tree cells that the CLK walk did not reach run on SCLK (behind the
# SPI clock mux) or TCK.
set report [open $::env(POWER_TEXT) w]
set cell_total [expr {$total - [lindex [dict get $sums sram] 4] - [lindex [dict get $sums pads] 4]}]
puts $report "Power of $workload at $corner along the CLK tree (written by scripts/idle_breakdown.tcl)"
puts $report "database     [file tail $::env(POWER_ODB)]"
puts $report "parasitics   [file tail $::env(POWER_SPEF)]"
puts $report "activity     [file tail $::env(POWER_SAIF)]"
puts $report "annotated    $annotated of $pins pins"
puts $report "CLK          [format %.4g $clk_density] transitions/s at the pad"
puts $report ""
puts $report [format "%-26s %6s %9s %9s %9s %9s %7s" group cells internal switching leakage "total mW" share]
foreach group $groups {
    lassign [dict get $sums $group] count internal switching leakage sum
    set share [expr {$group in {sram pads} ? "" : [format %.1f%% [expr {100.0 * $sum / $cell_total}]]}]
    puts $report [format "%-26s %6d %9.3f %9.3f %9.4f %9.3f %7s" $group $count $internal $switching $leakage $sum $share]
}
puts $report [format "%-26s %6s %9s %9s %9s %9.3f" "standard cells" "" "" "" "" $cell_total]
puts $report [format "%-26s %6s %9s %9s %9s %9.3f" total "" "" "" "" $total]
puts $report ""

puts $report "Clock-pin power of one register with its Q held (median, mW)"
dict for {cell power} $pin_power {
    puts $report [format "  %-20s %9.5f  (%d registers)" $cell $power [llength [dict get $hold_power $cell]]]
}
puts $report ""

puts $report "Gates and their output rate (transitions/s; the CLK pad runs [format %.4g $clk_density])"
foreach gate [lsort [dict keys $gate_density]] {
    if {$gate eq "ungated"} {
        continue
    }
    set count 0
    dict for {name sink} $sink_of {
        if {[lindex $sink 0] eq $gate} {
            incr count
        }
    }
    puts $report [format "  %-44s %11.4g %6d sinks" [gate_label $gate] [dict get $gate_density $gate] $count]
}
puts $report ""

puts $report "Registers by unit and clock domain"
puts $report [format "  %-16s %-36s %6s %8s %9s %9s %8s" unit domain count "Q moves" "reg mW" "pin mW" "CLK rate"]
set domain_rows [dict create]
foreach row $register_rows {
    lassign $row name cell domain running q_density internal switching leakage
    set gate [expr {$domain eq "ungated" ? "ungated" : "u_core.$domain.u_cell"}]
    set rate [expr {[dict get $gate_density $gate] / $clk_density}]
    set key [list [unit_of $name] $domain $rate]
    if {![dict exists $domain_rows $key]} {
        dict set domain_rows $key {0 0 0.0 0.0}
    }
    lassign [dict get $domain_rows $key] count moving sum pin
    set pin_each [expr {[dict exists $pin_power $cell] ? [dict get $pin_power $cell] : 0.0}]
    dict set domain_rows $key [list [expr {$count + 1}] [expr {$moving + ($q_density > 0)}] \
        [expr {$sum + $internal + $switching + $leakage}] [expr {$pin + $rate * $pin_each}]]
}
foreach key [lsort -index 0 [dict keys $domain_rows]] {
    lassign $key unit domain rate
    lassign [dict get $domain_rows $key] count moving sum pin
    puts $report [format "  %-16s %-36s %6d %8d %9.4f %9.4f %7.2f%%" $unit $domain $count $moving $sum $pin \
                      [expr {100.0 * $rate}]]
}
puts $report ""

puts $report "Ungated tree by cell name (group, name prefix, cell, count, mW)"
foreach key [lsort [dict keys $tree_rows]] {
    lassign [dict get $tree_rows $key] count sum
    puts $report [format "  %-18s %-22s %-22s %5d %9.4f" {*}$key $count $sum]
}
puts $report ""

puts $report "Groups by unit (count, dynamic mW, leakage mW)"
foreach key [lsort [dict keys $unit_rows]] {
    lassign $key unit group
    if {$group in {sram pads}} {
        continue
    }
    lassign [dict get $unit_rows $key] count dynamic static
    puts $report [format "  %-16s %-20s %6d %9.4f %9.5f" $unit $group $count $dynamic $static]
}
puts $report ""

puts $report "Ungated registers (name, cell, Q transitions/s, mW)"
foreach row [lsort -index 0 $register_rows] {
    lassign $row name cell domain running q_density internal switching leakage
    if {$domain eq "ungated"} {
        puts $report [format "  %-60s %-16s %11.4g %9.5f" $name $cell $q_density \
                          [expr {$internal + $switching + $leakage}]]
    }
}
puts $report ""

puts $report "Other clock sinks (name, cell, pin, domain)"
dict for {name sink} $sink_of {
    lassign $sink domain cell pin
    if {![string match sg13g2_sdfrbpq_* $cell] && ![string match sg13g2_dllrq_* $cell]} {
        puts $report [format "  %-60s %-16s %-5s %s" $name $cell $pin [gate_label $domain]]
    }
}
close $report
puts "idle_breakdown $workload $corner: [format %.3f $cell_total] mW of standard cells,\
      [format %.3f $total] mW in all"
