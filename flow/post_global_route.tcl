# After the repair on global-route parasitics

# The SRAM clock pins' extra hold uncertainty of flow/pre_global_route.tcl comes off, so that the
# stage writes the constraints as they were read
unset_clock_uncertainty -hold [get_pins $::sram_clock_pins]

# Slew and capacitance once more, after the timing repair
# The timing repair's rebuffering can leave a weak buffer on a long net, which the stage's
# repair_design, run before it, never sees: in flow_1331 a sg13g2_buf_1 (rebuffer10385) drove
# 436 fF over about 600 um to two gates, 2.78 ns of slew at the slow corner against Liberty's
# 2.51 ns, the only electrical miss of signoff_1331. A second repair_design here buffered such
# nets and cost setup, since no timing repair follows (-0.68 to -0.86 ns on the global-route
# estimate of flow_1331, trial), so a buffer of the kit that drives a net over its slew or
# capacitance limit becomes a sg13g2_buf_8 in its place instead, which is faster too. Output pads
# are left out, since their limits face the board load.
estimate_parasitics -global_routing
set block [ord::get_db_block]
set violators [file join $::env(OBJECTS_DIR) grt_violators.rpt]
report_check_types -max_slew -max_capacitance -violators > $violators
set stream [open $violators]
set drivers [dict create]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
    }
    # The timer prints bus brackets plain, and the database keeps them escaped
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[124]$} [$master getName]]} {
            dict set drivers [[$iterm getInst] getName] [$master getName]
        }
    }
}
close $stream
dict for {name master} $drivers {
    utl::info FLW 958 "$name: $master drives a net over its slew or capacitance limit, now sg13g2_buf_8"
    replace_cell [get_cells [string map {\\ {}} $name]] sg13g2_buf_8
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_post_final_resize.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
