# CLK trunk from the southwest pad to a tap at the west edge of the lane stack

set block [ord::get_db_block]
set core [$block getCoreArea]

# Clock root
set clock_pad [$block findInst u_pad_clk]
if {$clock_pad eq "NULL"} {
    utl::error FLW 920 "No clock pad u_pad_clk."
}
set pad_output [$clock_pad findITerm p2c]
set root_net [$pad_output getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {$iterm ne $pad_output} {
        lappend root_loads $iterm
    }
}

# Clock nets and sinks, followed through gates, muxes and buffers. The kit's clock gates count
# as sequential, so they are tested first. Inverters end the walk, because the stage clones
# them after this hook and their output nets then no longer exist.
proc is_clock_cell {master} {
    return [regexp {^sg13g2_(slgcp|lgcp|mux2|buf)_} [$master getName]]
}

proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc collect_clock_nets {net} {
    set nets [list $net]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_clock_cell $master]} {
            set output [clock_cell_output $inst]
            if {$output ne "NULL"} {
                lassign [collect_clock_nets $output] more_nets more_sinks
                lappend nets {*}$more_nets
                lappend sinks {*}$more_sinks
            }
        } elseif {[$master isBlock] || [$master isSequential]} {
            lappend sinks $inst
        }
    }
    return [list $nets $sinks]
}

lassign [collect_clock_nets $root_net] clk_nets clk_sinks
set sum_y 0.0
foreach inst $clk_sinks {
    set box [$inst getBBox]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centroid_y [expr {$sum_y / [llength $clk_sinks]}]
utl::info FLW 921 [format "CLK has %d sinks on %d nets, centroid at y %.1f um" \
    [llength $clk_sinks] [llength $clk_nets] [ord::dbu_to_microns [expr {round($centroid_y)}]]]

# Tap in the corridor beside the lane stack, at the height of the sink centroid
set stack_x [$core xMax]
set stack_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_lane_*" [$inst getName]]} {
        set stack_x [expr {min($stack_x, [[$inst getBBox] xMin])}]
        set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    }
}
set tap_x [expr {$stack_x - [ord::microns_to_dbu 30.0]}]
set tap_y [expr {round(min(max($centroid_y, [$core yMin]), $stack_top))}]

# Trunk path: east from the pad at its own height, then north along the corridor
lassign [$pad_output getAvgXY] found pad_x pad_y
set start_x [expr {[$core xMin] + [ord::microns_to_dbu 5.0]}]
set east_length [expr {$tap_x - $start_x}]
set north_length [expr {abs($tap_y - $pad_y)}]
set trunk_length [expr {$east_length + $north_length}]

# Buffers every 550 um at most, each driving one wire to the next. A sg13g2_buf_16 drives that
# length in about 0.15 ns at the slow corner.
set buffer_pitch [ord::microns_to_dbu 550.0]
set segments [expr {int(ceil(double($trunk_length) / $buffer_pitch))}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_nets {}
set previous $root_net
for {set index 0} {$index <= $segments} {incr index} {
    set distance [expr {($trunk_length * $index) / $segments}]
    if {$distance <= $east_length} {
        set x [expr {$start_x + $distance}]
        set y $pad_y
    } else {
        set x $tap_x
        set y [expr {$pad_y + ($tap_y > $pad_y ? 1 : -1) * ($distance - $east_length)}]
    }

    # Cells and nets take different names, since a netlist reader refuses a cell named as a net
    set buffer [odb::dbInst_create $block $buffer_master "clock_trunk_$index"]
    set net [odb::dbNet_create $block "clock_trunk_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend trunk_nets $net
    set previous $net
}
set tap_net $previous


# Branches below the tap
# The level between the tap and the engines is built here rather than by the tree builder,
# which put four engine gates 840 um apart on one leaf buffer over 3.2 mm of routed wire (run
# signoff_1923). Each engine gate stands at the tap and drives a branch of sg13g2_buf_16 to the
# centroid of its engine's sinks, where the tree builder starts the local tree. The registers
# and small gates that hang straight from the clock get one ungated branch for each unit. Every
# branch has the same number of buffers, so that branches match by construction, and the
# balancing after the tree puts any delay cells at a branch's first buffer, just after its gate.
proc engine_gate {name} {
    return [regexp {^u_core\.(u_lms\.u_lane_[0-9]+\.u_gate|u_lms\.u_gate|u_fir\.u_gate|u_bq\.u_gate|u_out\.u_gate|u_regs\.u_clock_gate|u_mbist\.u_clock_gate)\.u_cell$} $name]
}

# Registers and small gates that hang straight from the clock are grouped by unit, gates apart
# from registers, since the tree builder balances a gate's tree against plain registers on the
# same net only coarsely (0.98 ns apart behind the biquad's ungated branch in a trial).
proc ungated_group {inst} {
    set unit center
    regexp {^u_core\.([^.]+)\.} [$inst getName] -> unit
    regsub {^u_rst_.*} $unit u_clkrst unit
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        return "$unit.gates"
    }
    return "$unit.free"
}

# Branches: name, gate (or none), loads, and the sum and count of sink positions
set branches [dict create]
set direct_loads {}
foreach iterm $root_loads {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        # The SPI clock mux passes CLK in scan shift only, and is balanced for that mode alone
        lappend direct_loads $iterm
    } elseif {[engine_gate $name]} {
        lassign [collect_clock_nets [clock_cell_output $inst]] nets sinks
        set points [lmap sink $sinks {
            set box [$sink getBBox]
            list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]
        dict set branches [regsub {\.u_(clock_)?gate\.u_cell$} [regsub {^u_core\.} $name {}] {}] \
            [dict create gate $inst loads {} points $points]
    } else {
        set group [ungated_group $inst]
        lassign [$iterm getAvgXY] found x y
        if {![dict exists $branches $group]} {
            dict set branches $group [dict create gate {} loads {} points {}]
        }
        dict with branches $group {
            lappend loads $iterm
            lappend points [list $x $y]
        }
    }
}

# Tap buffers, at most eight branches each
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set branch_names [lsort [dict keys $branches]]
set slots [expr {[llength $branch_names] + [llength $direct_loads]}]
set tap_count [expr {int(ceil($slots / 8.0))}]
set tap_nets {}
for {set index 0} {$index < $tap_count} {incr index} {
    set buffer [odb::dbInst_create $block $tap_master "clock_tap_$index"]
    set net [odb::dbNet_create $block "clock_tap_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $net
    set middle [expr {($index + 0.5) * $slots / $tap_count - [llength $branch_names] / 2}]
    $buffer setLocation [expr {$tap_x + [ord::microns_to_dbu 20.0]}] \
        [expr {$tap_y + round([ord::microns_to_dbu 10.0] * $middle)}]
    $buffer setPlacementStatus PLACED
    lappend tap_nets $net
}

# Branch buffers on an L path from the tap to the sink centroid: the first beside the gate, the
# others evenly spaced, the last at the centroid. Gates and first buffers stand in two columns
# 10 um apart along the corridor, because stacked at one point the legalizer moved them and
# their delay cells up to 127 um. Four buffers a branch cover the longest path
# of about 900 um in steps of 300 um.
set stages 4
set branch_nets {}
set end_nets {}
set index 0
foreach branch $branch_names {
    set gate [dict get $branches $branch gate]
    set loads [dict get $branches $branch loads]
    set points [dict get $branches $branch points]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set end_x [expr {$sum_x / [llength $points]}]
    set end_y [expr {$sum_y / [llength $points]}]
    set feed [lindex $tap_nets [expr {$index * $tap_count / $slots}]]
    set start_x [expr {$tap_x - [ord::microns_to_dbu 20.0] * ($index % 2)}]
    set start_y [expr {$tap_y + [ord::microns_to_dbu 10.0] * ($index - [llength $branch_names] / 2)}]

    # The gate moves to the tap, and its registers move to the branch's last net
    if {$gate ne {}} {
        set output_net [clock_cell_output $gate]
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $feed
        $gate setLocation $start_x $start_y
        $gate setPlacementStatus PLACED
        set previous $output_net
    } else {
        set previous $feed
    }
    foreach iterm $loads {
        $iterm disconnect
    }

    set east [expr {$end_x - $start_x}]
    set north [expr {$end_y - $start_y}]
    set length [expr {abs($east) + abs($north)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set distance [expr {$length * $stage / ($stages - 1)}]
        if {$distance <= abs($north)} {
            set x $start_x
            set y [expr {$start_y + ($north >= 0 ? $distance : -$distance)}]
        } else {
            set x [expr {$start_x + ($east >= 0 ? 1 : -1) * ($distance - abs($north))}]
            set y $end_y
        }
        set buffer [odb::dbInst_create $block $tap_master "clock_branch_${index}_$stage"]
        set net [odb::dbNet_create $block "clock_branch_net_${index}_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        if {$stage < $stages - 1} {
            lappend branch_nets $net
        }
        set previous $net
    }
    foreach iterm $loads {
        $iterm connect $previous
    }
    lappend end_nets $previous
    utl::info FLW 924 [format "Branch %d %-12s %4d sinks, %4.0f um from the tap to (%.1f, %.1f)" \
        $index $branch [llength $points] [ord::dbu_to_microns $length] \
        [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y]]
    incr index
}
foreach iterm $direct_loads {
    $iterm disconnect
    $iterm connect [lindex $tap_nets end]
}
utl::info FLW 922 [format "Trunk of %d sg13g2_buf_16, %.0f um from the pad to the tap at (%.1f, %.1f), %d branches" \
    [expr {$segments + 1}] [ord::dbu_to_microns $trunk_length] \
    [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y] [llength $branch_names]]

# Double width and spacing on the trunk, the tap nets and the branches. The trees below get no
# rule, because repair after the tree stops with ODB-0445 on rule nets.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net [concat [list $root_net] $trunk_nets $tap_nets $branch_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder works below the branch ends only, on every clock net under them. The
# nets of SCLK and TCK are collected from their own pads.
set tree_nets {}
foreach end_net $end_nets {
    lassign [collect_clock_nets $end_net] nets sinks
    lappend tree_nets {*}[lmap net $nets {$net getName}]
}
foreach iterm $direct_loads {
    lassign [collect_clock_nets [clock_cell_output [$iterm getInst]]] nets sinks
    lappend tree_nets {*}[lmap net $nets {$net getName}]
}
foreach pad_name {u_pad_spi_sclk u_pad_tck} {
    set pad [$block findInst $pad_name]
    lassign [collect_clock_nets [[$pad findITerm p2c] getNet]] nets sinks
    foreach net $nets {
        if {[$net getName] ni $tree_nets} {
            lappend tree_nets [$net getName]
        }
    }
}

# The tree builder and the balancing after it estimate clock wires at the platform's value,
# without the scaling of flow/parasitics.tcl: sign-off's mean CLK arrival on the extracted
# layout of run flow_1058 (3.21 ns, slow corner) was below the flow's unscaled estimate, and
# scaled clock wires gave a 4.4 to 5.2 ns tree.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[string match "set_wire_rc -clock *" [string trim $line]]} {
        eval [string trim $line]
    }
}
close $rc_file

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $tree_nets " "]]
utl::info FLW 923 "Tree below [llength $tree_nets] clock nets"
