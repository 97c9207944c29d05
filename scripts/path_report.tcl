# Worst setup endpoints by source and sink unit, with routed net lengths (OpenROAD)
#
# PATH_ODB names a routed database and PATH_SPEF the folder of CORNER.spef files that sign-off
# extracted from it. PATH_COUNT endpoints (200) are read at the slow corner in function mode.
# For every net on a path the routed length is set against the rectilinear spanning tree of its
# pins, which is the Steiner estimate's upper bound, so a ratio far over 1 is a detour.

source [file join [file dirname [info script]] corner_libs.tcl]
set corner slow_1p08V_125C
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]

foreach name {PATH_ODB PATH_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "path_report FAIL: $name is not set"
        exit 1
    }
}
set spef [file join $::env(PATH_SPEF) $corner.spef]
if {![file readable $::env(PATH_ODB)] || ![file readable $spef]} {
    puts "path_report FAIL: no database $::env(PATH_ODB) or no parasitics $spef"
    exit 1
}
foreach library [corner_libs $corner] {
    read_liberty $library
}
read_db $::env(PATH_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) slow
source [file join [file dirname [info script]] .. sdc madanga_func.sdc]
read_spef $spef

# Unit of an instance: the level below u_core, or the lane for the FxLMS lanes
proc unit_of {name} {
    if {[regexp {^u_core\.u_lms\.(u_lane_[0-9]+)\.} $name -> lane]} {
        return "lms.$lane"
    }
    if {[regexp {^u_core\.([^.]+)\.} $name -> unit]} {
        return [regsub {^u_} $unit {}]
    }
    if {[regexp {^u_pad_} $name]} {
        return pads
    }
    return top
}

proc spanning_length {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    set n [llength $points]
    if {$n < 2} {
        return 0
    }
    set inside [lrepeat $n 0]
    set distance [lrepeat $n 1e18]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $n} {incr step} {
        set best -1
        for {set i 0} {$i < $n} {incr i} {
            if {![lindex $inside $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset inside $best 1
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $n} {incr i} {
            if {![lindex $inside $i]} {
                lassign [lindex $points $i] x y
                set d [expr {abs($x - $bx) + abs($y - $by)}]
                if {$d < [lindex $distance $i]} {
                    lset distance $i $d
                }
            }
        }
    }
    return $total
}

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $paths] == 0} {
    puts "path_report FAIL: no timed path"
    exit 1
}
set block [ord::get_db_block]
set paths [lrange $paths 0 [expr {$count - 1}]]

# Nets on each path, then their routed lengths in one report
set rows {}
set all_nets {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [unit_of [get_full_name [get_property $path startpoint]]]
    set to [unit_of [get_full_name [get_property $path endpoint]]]
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {$net_name ni $nets && [$block findNet $net_name] ne "NULL"} {
            lappend nets $net_name
            dict set all_nets $net_name 1
        }
    }
    lappend rows [list $slack $from $to $nets]
}
set lengths_file [file join [pwd] path_report_lengths.[pid].txt]
report_wire_length -net [dict keys $all_nets] -detailed_route -file $lengths_file
set routed [dict create]
set file [open $lengths_file]
foreach line [split [read $file] \n] {
    if {[regexp {^drt:\s+(\S+)\s+(\S+)\s+\d+} $line -> net_name length]} {
        dict set routed $net_name $length
    }
}
close $file
file delete $lengths_file
if {[dict size $routed] == 0} {
    puts "path_report FAIL: no routed length read from report_wire_length"
    exit 1
}

set groups [dict create]
puts [format "%-4s %8s  %-12s %-12s %5s  %-40s %9s %8s %6s" rank slack from to nets \
    "longest net" routed_um tree_um ratio]
set rank 0
foreach row $rows {
    lassign $row slack from to nets
    incr rank
    set longest ""
    set longest_routed 0.0
    foreach net_name $nets {
        if {[dict exists $routed $net_name] && [dict get $routed $net_name] > $longest_routed} {
            set longest_routed [dict get $routed $net_name]
            set longest $net_name
        }
    }
    set tree [expr {$longest eq "" ? 0.0 : [ord::dbu_to_microns [spanning_length [$block findNet $longest]]]}]
    set ratio [expr {$tree > 0 ? $longest_routed / $tree : 0.0}]
    puts [format "%-4d %8.3f  %-12s %-12s %5d  %-40s %9.0f %8.0f %6.2f" $rank $slack $from $to \
        [llength $nets] [string range $longest 0 39] $longest_routed $tree $ratio]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 1e9 0.0]
    }
    lassign [dict get $groups $key] endpoints worst ratio_sum
    dict set groups $key [list [incr endpoints] [expr {min($worst, $slack)}] [expr {$ratio_sum + $ratio}]]
}

puts ""
puts [format "%-30s %9s %10s %16s" "source -> sink unit" endpoints worst_ns "mean_ratio"]
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] endpoints worst ratio_sum
    puts [format "%-30s %9d %10.3f %16.2f" $key $endpoints $worst [expr {$ratio_sum / $endpoints}]]
}
exit 0
