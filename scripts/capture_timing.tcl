# Scan capture setup and hold at the slow and fast corners, all paths and scan_en's (OpenROAD)
#
# CAPTURE_ODB names a placed or routed database. CAPTURE_SPEF may name a folder of CORNER.spef
# files (sign-off leaves them in build/signoff/madanga/parasitics), else wires are estimated
# from placement.

set project [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}

if {[catch {
    if {![info exists ::env(CAPTURE_ODB)] || ![file readable $::env(CAPTURE_ODB)]} {
        error "CAPTURE_ODB does not name a readable database"
    }

    # Corners
    define_corners slow fast
    foreach {corner name sram_name io_name} {
        slow slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C
        fast fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C
    } {
        set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib \
            $kit/sg13g2_io/lib/sg13g2_io_$io_name.lib]
        foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
                       RM_IHPSG13_2P_256x32_c2_bm_bist} {
            lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_name.lib
        }
        foreach library $libraries {
            if {![file readable $library]} {
                error "no Liberty file $library"
            }
            read_liberty -corner $corner $library
        }
        dict set corner_names $corner $name
    }

    read_db $::env(CAPTURE_ODB)
    set block [ord::get_db_block]
    set built 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
            error "macro [$master getName] has no Liberty view"
        }
        if {[string match clkbuf_* [$inst getName]]} {
            set built 1
        }
    }

    # Constraints
    # Clocks are propagated once the tree builder has left its clkbuf_ cells, and ideal before.
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set ::clock_tree_built $built
    set ::env(SIGNOFF_MODE) capture
    source $project/sdc/madanga_capture.sdc

    if {[info exists ::env(CAPTURE_SPEF)] && $::env(CAPTURE_SPEF) ne ""} {
        foreach corner {slow fast} {
            set spef [file join $::env(CAPTURE_SPEF) [dict get $corner_names $corner].spef]
            if {![file readable $spef]} {
                error "no parasitics $spef"
            }
            read_spef -corner $corner $spef
        }
        set parasitics "extracted"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated"
    }
    puts "info  [file tail $::env(CAPTURE_ODB)], $parasitics wires, [expr {$built ? {propagated} : {ideal}}] clocks"

    # Worst setup and hold at each corner, over all paths and from scan_en alone
    set scan_enable [get_ports -quiet scan_en]
    if {$scan_enable eq ""} {
        error "no port scan_en"
    }
    set failures 0
    foreach {label from} [list capture {} capture_scan_en $scan_enable] {
        foreach corner {slow fast} {
            foreach {check delay} {setup max hold min} {
                set options [list -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
                if {$from ne ""} {
                    lappend options -from $from
                }
                set paths [find_timing_paths {*}$options]
                if {[llength $paths] == 0} {
                    error "no $label $check paths at the $corner corner"
                }
                set worst [lindex $paths 0]
                set slack [get_property $worst slack]
                if {![string is double -strict $slack]} {
                    error "no $label $check slack at the $corner corner"
                }
                set endpoint [get_full_name [get_property $worst endpoint]]
                set ok [expr {$slack >= 0.0}]
                if {!$ok} {
                    incr failures
                }
                puts [format "%s_%s_slack_%s_ns %.3f limit 0 %s (%s, endpoint %s)" \
                    $label $check $corner $slack [expr {$ok ? "PASS" : "FAIL"}] \
                    [dict get $corner_names $corner] $endpoint]
            }
        }
    }
} message]} {
    puts "capture_timing FAIL: the check could not run: $message"
    exit 1
}

if {$failures > 0} {
    exit 1
}
exit 0
