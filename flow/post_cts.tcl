# Tree balancing and timing repair on the built tree

# Port budgets count from the propagated clock, so the constraints are read again now
set ::clock_tree_built 1
source $::env(MADANGA_SDC)

# The tree was built with the platform's clock wire values, but balancing and repair take the
# scaled values of every other estimate: with the platform's, the balanced tree read up to 1 ns
# later behind small trees once timed with global-route parasitics (trial on this netlist).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The small gates inside the units (biquad section states, CIC stages) stay where placement put
# them, and the tree builder may start their trees far off, so the gate's own output
# (sg13g2_slgcp_1, the kit's only clock gate) would drive that wire: 145 fF at a 0.92 ns slew
# behind the FxLMS gate in run signoff_1239. A gate whose loads lie over 40 um away gets a
# sg13g2_buf_16 beside its output, which drives that wire in its place.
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

# SRAMs block Metal1 to Metal4, and Metal4 is the only vertical signal layer, so a clock wire
# from a leaf buffer to a sink on the far side of an SRAM, north or south of it, routes round
# the bank. The tree builder clusters sinks by distance and does not see this: in run
# flow_0127 the 22 clock pins over 150 ps at the typical corner all hung on leaves whose sinks
# lay on both sides of the model bank. Sinks that no vertical path from their driver can reach
# without crossing an SRAM move to a new sg13g2_buf_16 at their centroid, one for those to the
# north and one for those to the south.
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# True when every vertical leg between x0 and x1 from y0 to y1 crosses an SRAM
proc vertical_blocked {boxes x0 y0 x1 y1} {
    set x_lo [expr {min($x0, $x1)}]
    set x_hi [expr {max($x0, $x1)}]
    set y_lo [expr {min($y0, $y1)}]
    set y_hi [expr {max($y0, $y1)}]
    set spans {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y_lo < $by0 && $y_hi > $by1} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set reach $x_lo
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span bx0 bx1
        if {$bx0 > $reach} {
            break
        }
        set reach [expr {max($reach, $bx1)}]
    }
    return [expr {[llength $spans] > 0 && $reach > $x_hi}]
}

proc split_macro_leaves {} {
    set block [ord::get_db_block]
    set boxes [macro_boxes]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        # The trunk, tap and branches carry a non-default rule and are placed by script
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        lassign [$output getAvgXY] found x0 y0
        set sides [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {[vertical_blocked $boxes $x0 $y0 $x $y]} {
                dict lappend sides [expr {$y > $y0 ? "north" : "south"}] \
                    [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        dict for {side loads} $sides {
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                set sum_x [expr {$sum_x + [lindex $load 0]}]
                set sum_y [expr {$sum_y + [lindex $load 1]}]
            }
            insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
                -load_pins [lmap load $loads {lindex $load 2}] \
                -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]] \
                               [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]] \
                -buffer_name "clkbuf_macro_split_$count" -net_name "clknet_macro_split_$count"
            incr count
        }
    }
    return $count
}

utl::info FLW 952 "[split_macro_leaves] clock buffers added for sinks beyond an SRAM from their driver"
estimate_parasitics -placement

# Leaves whose far sinks see over 120 ps of slew at the slow corner on these estimates hand
# those sinks to a second sg13g2_buf_16 among them, which leaves room for the longer routed
# wires under the 150 ps that every clock pin must meet at the slow corner
proc split_slow_leaves {limit} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $name]
            if {$pin ne "NULL"} {
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew]} {
                    set worst [expr {max($worst, $slew)}]
                }
            }
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $name]
        }
        if {$worst <= $limit || [llength $loads] < 2} {
            continue
        }
        lassign [$output getAvgXY] found x0 y0
        set loads [lsort -command [list by_distance $x0 $y0] $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set sum_x 0
        set sum_y 0
        foreach load $far {
            set sum_x [expr {$sum_x + [lindex $load 0]}]
            set sum_y [expr {$sum_y + [lindex $load 1]}]
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
            -load_pins [lmap load $far {lindex $load 2}] \
            -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] \
                           [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]] \
            -buffer_name "clkbuf_leaf_split_$count" -net_name "clknet_leaf_split_$count"
        incr count
    }
    return $count
}

utl::info FLW 950 "[split_slow_leaves 0.120] clock nets split for slew at their far sinks"
estimate_parasitics -placement

# Branch latencies at the slow corner
# The branches match in buffers, but the local trees differ in depth, an ungated branch has no
# gate, and SRAMs arrive before the registers behind the same gate. Every branch's first buffer,
# and every SRAM clock pin, gets delay cells at its input until its mean latency is within the
# tolerance of the latest one, so that a gated branch's cells sit after its gate and stop with
# it. The latest mean is fixed first, so that the cells never chase each other.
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

# The tree builder may put an SRAM's BIST clock pin on another leaf than its functional clock
# pin, and the balancing below then delays the functional pin alone. In flow_0737 the BIST clock
# pins of the coefficient and model banks arrived at 1.79 ns against 2.5 to 3.1 ns for the
# registers, which made the 1.22 ns of skew. Both pins carry the same gated clock, so the BIST
# pin moves to its functional pin's net.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach port {A B} {
        set clock_pin [$inst findITerm ${port}_CLK]
        set bist_pin [$inst findITerm ${port}_BIST_CLK]
        if {$clock_pin eq "NULL" || $bist_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        if {[$bist_pin getNet] ne [$clock_pin getNet]} {
            $bist_pin disconnect
            $bist_pin connect [$clock_pin getNet]
            incr moved
        }
    }
}
utl::info FLW 953 "$moved SRAM BIST clock pins moved to the net of their functional clock pin"
estimate_parasitics -placement

# Each branch below the tap starts with its first buffer, right after the engine gate
set block [ord::get_db_block]
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_branch_[0-9]+_0$} [$inst getName]]} {
        lappend branches [list $inst [list A]]
    }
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

# An SRAM launches its read data about 5.6 ns after its clock at the slow corner, so its clock
# must not arrive after the registers that capture that data. Balanced to the latest branch mean,
# with its buffer added after the balancing, the lane 0 weight bank was clocked at 3.30 ns against
# about 2.5 ns at its read register, and that path missed setup by 0.037 ns (signoff_0737). An SRAM's
# clock pins are therefore balanced to the mean latency of its read registers where that is
# earlier than the latest mean, and its buffer counts in the balancing. An earlier SRAM clock also
# gives its inputs more hold margin; their setup has about 5 ns to spare.
proc sram_read_registers {inst} {
    set block [ord::get_db_block]
    set outputs [get_pins -quiet "[$inst getName]/*_DOUT*"]
    set names {}
    if {[llength $outputs] == 0} {
        return $names
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set name [regsub {/[^/]+$} [string map {\\ {}} [get_full_name $pin]] {}]
        # The timer prints bus brackets plain, and the database keeps them escaped
        set sink [$block findInst $name]
        if {$sink eq "NULL"} {
            set sink [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$sink ne "NULL" && ![[$sink getMaster] isBlock]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

proc branch_target {branch latest latency readers} {
    lassign $branch inst pin_names
    if {![[$inst getMaster] isBlock] || ![dict exists $readers [$inst getName]]} {
        return $latest
    }
    set sum 0.0
    set count 0
    foreach name [dict get $readers [$inst getName]] {
        if {[dict exists $latency $name]} {
            set sum [expr {$sum + [dict get $latency $name]}]
            incr count
        }
    }
    if {$count == 0} {
        return $latest
    }
    return [expr {min($latest, $sum / $count)}]
}

# One step of delay at an SRAM's clock pins. The first step puts a sg13g2_buf_8 beside the pins,
# since a delay cell's weak output gave them 0.28 to 0.31 ns of slew at global route (trial on this
# netlist), and a delay cell ahead of it where the gap is larger than the buffer alone closes;
# later steps add delay cells at the buffer's input.
set ::sram_buffers 0
proc sram_delay_step {inst pin_names gap delay_count} {
    set iterm [$inst findITerm [lindex $pin_names 0]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set loads [lmap pin $pin_names {string cat [$inst getName] / $pin}]
    set buffer ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match clock_sram_* [[$other getInst] getName]]} {
            set buffer [[$other getInst] getName]
        }
    }
    if {$buffer ne ""} {
        set input [[[ord::get_db_block] findInst $buffer] findITerm A]
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[$input getNet] getName] \
            -load_pins [list $buffer/A] -location $location \
            -buffer_name "clock_balance_$delay_count" -net_name "clock_balance_net_$delay_count"
        return 1
    }
    set added 0
    if {$gap > 0.3} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$net getName] -load_pins $loads \
            -location $location \
            -buffer_name "clock_balance_$delay_count" -net_name "clock_balance_net_$delay_count"
        set added 1
        set net [[$inst findITerm [lindex $pin_names 0]] getNet]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
        -location $location \
        -buffer_name "clock_sram_$::sram_buffers" -net_name "clock_sram_net_$::sram_buffers"
    incr ::sram_buffers
    return $added
}

set readers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set names [sram_read_registers $inst]
        dict set readers [$inst getName] $names
        utl::info FLW 954 "[$inst getName]: [llength $names] read registers"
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
        set target [branch_target $branch $latest $latency $readers]
        if {$mean < 0 || $target - $mean <= $tolerance} {
            continue
        }
        lassign $branch inst pin_names
        if {[[$inst getMaster] isBlock]} {
            incr delay_count [sram_delay_step $inst $pin_names [expr {$target - $mean}] $delay_count]
            incr inserted
            continue
        }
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
    utl::info FLW 941 [format "%-45s mean latency %.3f ns, target %.3f ns" \
        "[[lindex $branch 0] getName]/[lindex $branch 1]" $mean \
        [branch_target $branch $latest $latency $readers]]
}
utl::info FLW 942 "$delay_count delay cells balance the branches below the tap"

utl::info FLW 949 "$::sram_buffers SRAM clock inputs get a buffer beside their pins"
estimate_parasitics -placement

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

# Resets and scan paths in the test modes, whose constraints the function repair never reads
source $::env(DESIGN_DIR)/repair_modes.tcl
