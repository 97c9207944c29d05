# Tree balancing and timing repair on the built tree

# Port budgets count from the propagated clock, so the constraints are read again now
set ::clock_tree_built 1
source $::env(MADANGA_SDC)
estimate_parasitics -placement

# The tree builder builds each gate's tree from the tap and then moves the gate beside its
# registers, so the gate's own output (sg13g2_slgcp_1, the kit's only clock gate) drives the wire
# back to its tree: 145 fF at a 0.92 ns slew and 0.84 ns of gate delay behind the FxLMS gate, and
# up to 1.07 ns of slew at the lane gates (run signoff_1239). A gate whose loads lie over 40 um
# away gets a sg13g2_buf_16 beside its output, which drives that wire in its place.
proc buffer_clock_gates {reach} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$output getAvgXY] found x0 y0
        set loads {}
        set far 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $x0) + abs($y - $y0) > [ord::microns_to_dbu $reach]} {
                    set far 1
                }
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {!$far} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]] \
            -buffer_name "clkbuf_gate_$count" -net_name "clknet_gate_$count"
        incr count
    }
    return $count
}

utl::info FLW 948 "[buffer_clock_gates 40.0] clock gates get a buffer for their long output wire"

# Liberty allows a fanout of 8 on clock nets too, and the tree builder leaves some roots of
# small trees with 16. Each such buffer keeps its nearest loads and hands the rest, in groups
# taken by direction round it, to new buffers beside them, so that no net keeps more than the
# limit with the new buffers counted (halving left the new buffer as a ninth load on five roots
# in run signoff_1239).
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set n [llength $loads]
        if {$n <= $limit} {
            continue
        }
        # The fewest new buffers g for which the kept loads and the moved groups all fit:
        # (limit - g) loads kept, and g groups of at most limit loads each
        set groups 1
        while {($limit - $groups) + $groups * $limit < $n} {
            incr groups
        }
        set keep [expr {$limit - $groups}]
        lassign [$output getAvgXY] found x0 y0
        set loads [lsort -command [list by_distance $x0 $y0] $loads]
        set far [lrange $loads $keep end]
        set far [lsort -real -index 3 [lmap load $far {
            linsert $load end [expr {atan2([lindex $load 1] - $y0, [lindex $load 0] - $x0)}]
        }]]
        set size [expr {int(ceil(double([llength $far]) / $groups))}]
        for {set first 0} {$first < [llength $far]} {incr first $size} {
            set group [lrange $far $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                set sum_x [expr {$sum_x + [lindex $load 0]}]
                set sum_y [expr {$sum_y + [lindex $load 1]}]
            }
            set cx [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
            set cy [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
            insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
                -load_pins [lmap load $group {lindex $load 2}] \
                -location [list $cx $cy] \
                -buffer_name "clkbuf_split_$count" -net_name "clknet_split_$count"
            incr count
        }
    }
    return $count
}

proc by_distance {x0 y0 a b} {
    set da [expr {abs([lindex $a 0] - $x0) + abs([lindex $a 1] - $y0)}]
    set db [expr {abs([lindex $b 0] - $x0) + abs([lindex $b 1] - $y0)}]
    return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

utl::info FLW 946 "[split_clock_fanout 8] buffers added to split clock nets over a fanout of 8"
estimate_parasitics -placement

# Branch latencies at the slow corner
# The tree builder balances each listed net on its own, so a gated branch arrives one gate and
# a few buffer levels after the registers that hang straight from the tap, and SRAMs arrive
# before the registers behind the same gate. Every root buffer below the tap, and every SRAM
# clock pin, gets delay cells at its input until its mean latency is within the tolerance of
# the latest one. The latest mean is fixed first, so that the cells never chase each other.
proc sink_latencies {} {
    set latency [dict create]
    foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set name [string map {\\ {}} [get_full_name $pin]]
            dict set latency [regsub {/[^/]+$} $name {}] $arrival
            dict set latency $name $arrival
        }
    }
    return $latency
}

proc branch_mean {branch latency} {
    lassign $branch inst pin_names
    if {[[$inst getMaster] isBlock]} {
        # An SRAM's BIST clock pin is no register clock in function mode, so the mean is that
        # of its functional clock pins on the same net
        set sum 0.0
        set count 0
        foreach pin_name $pin_names {
            set name [string map {\\ {}} "[$inst getName]/$pin_name"]
            if {[dict exists $latency $name]} {
                set sum [expr {$sum + [dict get $latency $name]}]
                incr count
            }
        }
        return [expr {$count ? $sum / $count : -1.0}]
    }
    lassign [collect_clock_nets [clock_cell_output $inst]] nets sinks
    set sum 0.0
    set count 0
    foreach inst $sinks {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $latency $name]} {
            set sum [expr {$sum + [dict get $latency $name]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : -1.0}]
}

# Root buffers below a net, through tree buffers, gates and the gates' own buffers. A root is
# a buffer with no gate below it, so the tree builder's separate trees for registers and for
# SRAMs behind one gate are two roots. The dummy loads that the tree builder adds have no output net and are left out.
proc tree_roots {net} {
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [clock_cell_output $inst]
        if {$output eq "NULL"} {
            continue
        }
        if {[string match sg13g2_slgcp_* $master]} {
            lappend roots {*}[tree_roots $output]
        } elseif {[string match sg13g2_buf_* $master]} {
            if {[has_gate $output] || [string match clkbuf_gate_* [$inst getName]]} {
                lappend roots {*}[tree_roots $output]
            } else {
                lappend roots $inst
            }
        }
    }
    return $roots
}

proc has_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            return 1
        }
        if {[string match sg13g2_buf_* $master] && [clock_cell_output $inst] ne "NULL"
            && [has_gate [clock_cell_output $inst]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set tap_index 0
while {[$block findNet "clock_trunk_net_[expr {$tap_index + 1}]"] ne "NULL"} {
    incr tap_index
}
set branches {}
foreach root [tree_roots [$block findNet "clock_trunk_net_$tap_index"]] {
    lappend branches [list $root [list A]]
}
# An SRAM's clock pins on one net (functional and BIST clock) form one branch, so that delay
# cells move them together
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pins_by_net [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
                dict lappend pins_by_net [$net getName] [[$iterm getMTerm] getName]
            }
        }
        dict for {net_name pin_names} $pins_by_net {
            lappend branches [list $inst [lsort $pin_names]]
        }
    }
}

set latency [sink_latencies]
set means {}
foreach branch $branches {
    lappend means [branch_mean $branch $latency]
}
set latest [tcl::mathfunc::max {*}$means]
utl::info FLW 940 [format "%d branches below the tap, latest mean latency %.3f ns" \
    [llength $branches] $latest]

set tolerance 0.15
set delay_count 0
for {set round 0} {$round < 10} {incr round} {
    set inserted 0
    foreach branch $branches mean $means {
        if {$mean < 0 || $latest - $mean <= $tolerance} {
            continue
        }
        lassign $branch inst pin_names
        set pin_name [lindex $pin_names 0]
        set net [[$inst findITerm $pin_name] getNet]
        lassign [[$inst findITerm $pin_name] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$net getName] \
            -load_pins [lmap pin $pin_names {string cat [$inst getName] / $pin}] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name "clock_balance_$delay_count" -net_name "clock_balance_net_$delay_count"
        incr delay_count
        incr inserted
    }
    if {$inserted == 0} {
        break
    }
    estimate_parasitics -placement
    set latency [sink_latencies]
    set means {}
    foreach branch $branches {
        lappend means [branch_mean $branch $latency]
    }
}
# Scan shift clocks the SPI registers with CLK through the SPI clock mux, which function mode
# holds on SCLK. Their CLK arrival is therefore measured with test_mode high, and delay cells at
# the mux's CLK input bring their mean within the tolerance of the latest branch mean.
set spi_mux [$block findInst u_core.u_clkrst.u_spi_clock_mux.u_cell]
if {$spi_mux eq "NULL"} {
    utl::error FLW 944 "No SPI clock mux u_core.u_clkrst.u_spi_clock_mux.u_cell."
}
set_case_analysis 1 [register_output u_core.u_tap.test_mode*]
for {set round 0} {$round < 10} {incr round} {
    set spi_mean [branch_mean [list $spi_mux [list A1]] [sink_latencies]]
    if {$spi_mean < 0 || $latest - $spi_mean <= $tolerance} {
        break
    }
    set net [[$spi_mux findITerm A1] getNet]
    lassign [[$spi_mux findITerm A1] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$net getName] \
        -load_pins [list "[$spi_mux getName]/A1"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "clock_balance_$delay_count" -net_name "clock_balance_net_$delay_count"
    incr delay_count
    estimate_parasitics -placement
}
utl::info FLW 945 [format "SPI registers on CLK in scan shift: mean latency %.3f ns" $spi_mean]
set_case_analysis 0 [register_output u_core.u_tap.test_mode*]

foreach branch $branches mean $means {
    utl::info FLW 941 [format "%-45s mean latency %.3f ns" "[[lindex $branch 0] getName]/[lindex $branch 1]" $mean]
}
utl::info FLW 942 "$delay_count delay cells balance the branches below the tap"

# CLK latency over the sinks of every branch. The stock reports stop inside a hook (can't
# read "clks"), and the SPI clock mux is left out because SCLK passes it in function mode.
set latency [sink_latencies]
set arrivals {}
foreach branch $branches {
    lassign $branch inst pin_names
    if {[[$inst getMaster] isBlock]} {
        set names [lmap pin $pin_names {string cat [$inst getName] / $pin}]
    } else {
        lassign [collect_clock_nets [clock_cell_output $inst]] nets sinks
        set names [lmap sink $sinks {$sink getName}]
    }
    foreach name $names {
        set name [string map {\\ {}} $name]
        if {[dict exists $latency $name]} {
            lappend arrivals [dict get $latency $name]
        }
    }
}
utl::info FLW 943 [format "CLK latency %.3f to %.3f ns over %d sinks at the slow corner" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]

# Repair at both corners
repair_timing_helper -setup

# Setup repair can string dozens of rebuffer cells along one side path and still miss it: on
# this netlist 45 of them in a row left u_core.u_bq.y_fb[0] at -3.4 ns. Every rebuffer cell is
# taken out again, and a second pass repairs without new buffers.
set rebuffers {}
foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
        lappend rebuffers [$inst getName]
    }
}
if {[llength $rebuffers] > 0} {
    remove_buffers {*}$rebuffers
}
utl::info FLW 947 "[llength $rebuffers] rebuffer cells taken out after the first setup repair"
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering

repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
