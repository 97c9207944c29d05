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
# capacitance limit becomes a sg13g2_buf_8 in its place instead, which is faster too. Nets on a
# pad are left out, since output pads' limits face the board load.
estimate_parasitics -global_routing
source $::env(DESIGN_DIR)/limit_violations.tcl
set drivers [dict create]
foreach net [limit_violation_nets [file join $::env(OBJECTS_DIR) grt_violators.rpt]] {
    set on_pad 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isPad]} {
            set on_pad 1
        }
    }
    if {$on_pad} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[124]$} [$master getName]]} {
            dict set drivers [[$iterm getInst] getName] [$master getName]
        }
    }
}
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
