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

# Every load moves to the tap net, and the engine clock gates are set at the tap, so that the
# tree builder builds each gate's tree from there. After building, the tree builder moves each
# gate beside its registers, so a gate's clock pin ends on a long wire from the tap tree (up to
# 0.73 ns of slew at the slow corner in run flow_1003, within the Liberty limit). Two other
# ways were tried on the placed design of this netlist and gave later trees: gates fixed at the
# tap (4.4 to 5.2 ns of CLK latency) and gates left beside their registers (latest branch mean
# 4.4 ns), because either way a tree then spans the die twice.
set gate_offset 0
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $tap_net
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$tap_x + $gate_offset}] [expr {$tap_y + [ord::microns_to_dbu 4.0]}]
        set gate_offset [expr {$gate_offset + [[$inst getMaster] getWidth]}]
    }
}
utl::info FLW 922 [format "Trunk of %d sg13g2_buf_16, %.0f um from the pad to the tap at (%.1f, %.1f)" \
    [expr {$segments + 1}] [ord::dbu_to_microns $trunk_length] \
    [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]

# Double width and spacing on the trunk wires. The tree below gets no rule, because repair
# after the tree stops with ODB-0445 on rule nets.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [$root_net getName]

# The tree builder works only below the tap, on every other clock net that it lists. The
# nets of SCLK and TCK are collected from their own pads.
set tree_nets [list [$tap_net getName]]
foreach net [lrange $clk_nets 1 end] {
    lappend tree_nets [$net getName]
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
