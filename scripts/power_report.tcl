# Power of one workload at one corner, from the final database, its extracted parasitics and
# the workload's SAIF

source [file join [file dirname [info script]] corner_libs.tcl]

set corner   $::env(POWER_CORNER)
set workload $::env(POWER_WORKLOAD)
set min_annotated_pct 95.0

# Design at the corner
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Board loads, drivers and mode pins of function mode as sign-off reads them. The clocks must
# be propagated through the built tree, or the clock pins keep ideal slews after the clocks
# are removed below.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Groups by instance. A cell that passes a clock on is clock network, whatever it is.
set group_of [dict create]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match RM_IHPSG13_* $cell]} {
        dict set group_of $inst sram
        continue
    }
    if {[string match sg13g2_IOPad* $cell]} {
        dict set group_of $inst pads
        continue
    }
    set group combinational
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
            set group clock
            break
        }
        if {[get_property $pin is_register_clock]} {
            set group registers
        }
    }
    dict set group_of $inst $group
}

# OpenSTA gives every pin of a defined clock the SDC's period instead of the simulated counts,
# while the workloads run SCLK in bursts and hold TCK still, so the clocks go once the groups
# are known.
delete_clock [all_clocks]

# Activity
read_saif -scope madanga $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]

set annotated 0
set pins 0
set counted 0
foreach line [split $annotation \n] {
    if {[regexp {^(\w+)\s+(\d+)$} [string trim $line] -> origin count]} {
        incr pins $count
        incr counted
        if {$origin eq "saif"} {
            set annotated $count
        }
    } elseif {[string trim $line] ne "" && ![string match "Annotated *" $line]} {
        error "power_report: unparsed line of report_activity_annotation: $line"
    }
}
if {$counted == 0 || $pins == 0} {
    error "power_report: report_activity_annotation gave no pin counts"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
if {$annotated_pct < $min_annotated_pct} {
    puts "power_report FAIL: $workload annotates $annotated of $pins pins\
          ([format %.2f $annotated_pct]%, at least $min_annotated_pct%)"
    exit 1
}

# Groups in mW: internal, switching, leakage, total
set names {registers combinational clock sram pads}
set groups [dict create]
foreach name $names {
    dict set groups $name {0.0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
set sram_power {}
dict for {inst group} $group_of {
    set power [sta::instance_power $inst $scene]
    set sums {}
    foreach sum [dict get $groups $group] value $power {
        lappend sums [expr {$sum + 1e3 * $value}]
    }
    dict set groups $group $sums
    if {$group eq "sram"} {
        lappend sram_power [list [get_full_name $inst] [expr {1e3 * [lindex $power 3]}]]
    }
}
if {[llength $sram_power] != 8} {
    error "power_report: [llength $sram_power] SRAM instances found, expected 8"
}

set totals {0.0 0.0 0.0 0.0}
foreach name $names {
    set sums {}
    foreach sum $totals value [dict get $groups $name] {
        lappend sums [expr {$sum + $value}]
    }
    set totals $sums
}
dict set groups total $totals
set total [lindex $totals 3]
set design_total [expr {1e3 * [lindex [sta::design_power $scene] 3]}]
if {abs($design_total - $total) > 1e-3 * $total} {
    error "power_report: instances add up to $total mW, OpenSTA's total is $design_total mW"
}

# Text report
set labels {
    clock         "clock network"
    registers     "registers"
    combinational "combinational"
    sram          "SRAMs (estimate)"
    pads          "pads"
}
set report [open $::env(POWER_TEXT) w]
puts $report "Power of $workload at $corner (written by scripts/power_report.tcl)"
puts $report "database     [file tail $::env(POWER_ODB)]"
puts $report "parasitics   [file tail $::env(POWER_SPEF)] (extracted by sign-off)"
puts $report "activity     [file tail $::env(POWER_SAIF)]"
puts $report "annotated    $annotated of $pins pins ([format %.2f $annotated_pct]%)"
puts $report "constraints  [file tail $::env(POWER_SDC)] (loads, drivers and mode pins; no clocks)"
puts $report ""
puts $report [format "%-22s %10s %10s %10s %10s" group internal switching leakage "total mW"]
foreach {name label} $labels {
    lassign [dict get $groups $name] internal switching leakage sum
    puts $report [format "%-22s %10.3f %10.3f %10.4f %10.3f" $label $internal $switching $leakage $sum]
}
lassign [dict get $groups total] internal switching leakage sum
puts $report [format "%-22s %10.3f %10.3f %10.4f %10.3f" total $internal $switching $leakage $sum]
puts $report ""
puts $report [format "%-22s %10s %7s" "dynamic, leakage apart" mW share]
set leakage_all [lindex [dict get $groups total] 2]
foreach {name label} $labels {
    lassign [dict get $groups $name] internal switching
    set dynamic [expr {$internal + $switching}]
    puts $report [format "%-22s %10.3f %6.1f%%" "$label" $dynamic [expr {100.0 * $dynamic / $total}]]
}
puts $report [format "%-22s %10.4f %6.1f%%" "leakage (all groups)" $leakage_all [expr {100.0 * $leakage_all / $total}]]
puts $report [format "%-22s %10.3f" total $total]
puts $report ""
puts $report "SRAM power comes from the kit's Liberty views of the macros, so every figure with SRAMs\
              is an estimate."
puts $report ""
puts $report "SRAMs, each (mW, estimate)"
foreach entry [lsort -index 0 $sram_power] {
    puts $report [format "  %-48s %8.3f" {*}$entry]
}
close $report

# Figures for the summary
set figures [open $::env(POWER_JSON) w]
puts $figures "{"
puts $figures "  \"workload\": \"$workload\", \"corner\": \"$corner\","
puts $figures "  \"annotated_pins\": $annotated, \"pins\": $pins,"
foreach name [list total {*}$names] {
    lassign [dict get $groups $name] internal switching leakage sum
    set comma [expr {$name eq [lindex $names end] ? "" : ","}]
    puts $figures "  \"$name\": {\"internal\": $internal, \"switching\": $switching,\
                   \"leakage\": $leakage, \"total\": $sum}$comma"
}
puts $figures "}"
close $figures

puts "power_report $workload $corner: [format %.3f $total] mW,\
      $annotated of $pins pins annotated ([format %.2f $annotated_pct]%)"
