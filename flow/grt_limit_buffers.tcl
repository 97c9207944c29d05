# Buffer swaps and splits for nets over their limits after the repair on global-route parasitics.
# Not part of the flow: it was the global-route hook up to commit 523c10c, where the router's pin
# access crashed on the moved cells (run flow_1039), and it is kept for a flow whose router passes.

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
set split_nets [dict create]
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
    set swapped 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_[124]$} [$master getName]]} {
            dict set drivers [[$iterm getInst] getName] [$master getName]
            set swapped 1
        }
    }
    if {!$swapped} {
        dict set split_nets [$net getName] $net
    }
}
dict for {name master} $drivers {
    utl::info FLW 958 "$name: $master drives a net over its slew or capacitance limit, now sg13g2_buf_8"
    replace_cell [get_cells [string map {\\ {}} $name]] sg13g2_buf_8
}

# The legalization and the new buffers go inside one incremental route, which takes every net
# that they touch. The detailed placement at its start also readies the placer's grid that
# insert_buffer -location legalizes on (OpenROAD stopped with a floating-point exception in
# pointOffMacro without it). The router keeps its pin access up to date as cells move, and its
# threaded update of the moved cells' rows crashed (signal 11 under FlexPA::genInstRowPattern,
# run flow_1039, with the swaps inside and ahead of the incremental route alike), so the route
# runs on one thread.
set threads [ord::thread_count]
set_thread_count 1
global_route -start_incremental
detailed_placement

# A net over its limit whose driver is no weaker buffer gets a sg13g2_buf_8 beside its loads
# In flow_1827 the stage's report after this hook listed
# u_core.u_lms.u_smodel_ram.u_macro/A_BIST_ADDR[7] at 0.91 ns against the SRAM pin's 0.38 ns
# (fast corner, estimate): its net runs about 270 um from a sg13g2_buf_8 of repair_design to the
# SRAM's pin and its diode, and signoff_1827 read 0.79 ns against 0.595 ns at the slow corner,
# the run's only electrical miss. The slew there comes from the wire, which a stronger driver
# does not shorten, so the new buffer takes every load of the net (an SRAM input keeps its
# diode) and stands at their mean pin position.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set split_count 0
dict for {name net} $split_nets {
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
        lappend loads [get_pins $inst_name/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads] == 0} {
        utl::error FLW 959 "Net $name is over a limit but has no load."
    }
    incr split_count
    set x [expr {$sum_x / [llength $loads] / $dbu}]
    set y [expr {$sum_y / [llength $loads] / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ {}} $name]] \
        -load_pins $loads -location [list $x $y] -buffer_name grt_split_$split_count \
        -net_name grt_split_net_$split_count
    utl::info FLW 957 [format "%s: %d loads over a limit get grt_split_%d (sg13g2_buf_8) at (%.1f, %.1f) um" \
        $name [llength $loads] $split_count $x $y]
}
detailed_placement
global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_post_final_resize.rpt
set_thread_count $threads
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
