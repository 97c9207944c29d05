# Reset repair in the test modes, after the function-mode repair of the tree stage

# OpenROAD holds one set of constraints, and read_sdc adds to it. sta::clear_sta empties the
# constraints together with the timing graph and the parasitics, so each mode starts clean and
# its wires are estimated again.
proc read_mode_constraints {file} {
    sta::clear_sta
    set_dont_use $::env(DONT_USE_CELLS)
    uplevel #0 [list source $file]
    estimate_parasitics -placement
}

proc worst_slack_of {scene delay} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        utl::error FLW 950 "No $delay paths at the $scene corner."
    }
    set worst 1e30
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc report_mode_slack {label} {
    set line [format "%-22s" $label]
    foreach scene {slow fast} {
        append line [format "  setup %s %7.3f  hold %s %7.3f" $scene [worst_slack_of $scene max] \
            $scene [worst_slack_of $scene min]]
    }
    utl::info FLW 951 "$line ns"
}

# Function constraints as the flow holds them
# These are written out rather than taken from the function SDC, because the flow also carries
# constraints of earlier stages (a case analysis from the floorplan, for one). They are read back
# after each mode, and the text written then must equal the saved one.
set ::repair_modes_func [file join $::env(OBJECTS_DIR) repair_modes_func.sdc]
write_sdc -no_timestamp -digits 6 $::repair_modes_func
set saved [open $::repair_modes_func]
set ::repair_modes_func_text [read $saved]
close $saved
report_mode_slack "func before"

proc restore_function_constraints {label} {
    read_mode_constraints $::repair_modes_func
    set restored [file join $::env(OBJECTS_DIR) repair_modes_restored.sdc]
    write_sdc -no_timestamp -digits 6 $restored
    set written [open $restored]
    set text [read $written]
    close $written
    if {$text ne $::repair_modes_func_text} {
        utl::error FLW 952 "Function constraints differ from the saved ones after $label\
            (compare $::repair_modes_func with $restored)."
    }
    report_mode_slack "func after $label"
}

set sdc_dir [file dirname $::env(MADANGA_SDC)]

# Scan shift
# test_mode bypasses the reset synchronizers, so rst_n must reach every clear pin within its
# 7.2 ns bound, which function mode cuts. spi_cs_n clears the SPI registers, whose CLK comes
# through the SPI clock mux about 3 ns after the pad, so its removal needs delay cells.
read_mode_constraints $sdc_dir/madanga_shift.sdc
report_mode_slack "shift before"
repair_timing_helper -setup
repair_timing_helper -hold
report_mode_slack "shift after"
restore_function_constraints "shift"

# Scan capture
read_mode_constraints $sdc_dir/madanga_capture.sdc
report_mode_slack "capture before"
repair_timing_helper -setup
repair_timing_helper -hold
report_mode_slack "capture after"
restore_function_constraints "capture"

# Memory BIST
# Setup is that of function mode, so only hold and removal are repaired here.
read_mode_constraints $sdc_dir/madanga_bist.sdc
report_mode_slack "bist before"
repair_timing_helper -hold
report_mode_slack "bist after"
restore_function_constraints "bist"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
