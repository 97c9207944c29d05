# Routing capacity, repair and SRAM diodes ahead of global routing

# Repair on estimated wires after the tree stage, which added clock buffers, balancing cells and
# hold buffers since placement's repair. It runs ahead of the SRAM diodes, so that no buffer
# separates a diode from the SRAM input that it protects.
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# The floorplan's reserves (0.65 on Metal2, 0.5 on Metal3) left 2,247 edges over capacity,
# 1,326 of them on Metal3 in the lane channels. Reserves of 0.45 and 0.3 routed flow_1058, but
# left 92 edges over capacity once the tree stage had added 2,191 hold buffers and 440
# balancing cells, in the lane channels and along the core's east edge; the stage's last
# incremental route then stops on them (GRT-0116), so the router gets more of both layers.
# At 0.3 and 0.2, two Metal3 edges in the lane 1 channel (x 1,429 um) stayed one track over
# (24 of 24) after the tree stage with buffered gates, and the stage stopped again; Metal3 now
# keeps the reserve of the layers above.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source $::env(DESIGN_DIR)/sram_antennas.tcl

# Hold margin at the SRAMs for the repair on global-route parasitics
# An SRAM input's hold time is large (0.83 ns at the slow corner for a BIST address) and moves
# with the slews at its data and clock pins, which the global-route estimate misses: in flow_0737
# the repair there left every endpoint at 0.1 ns or more, and sign-off read -0.113 ns at
# u_core.u_lms.u_lane_1.u_weight_ram.u_macro/B_BIST_ADDR[4]. Captures at an SRAM clock pin
# therefore get 0.2 ns more hold uncertainty than the constraints' 0.05 ns during this stage's
# repair, and flow/post_global_route.tcl takes it off again before the stage writes its
# constraints.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
            lappend ::sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set_clock_uncertainty -hold 0.25 [get_pins $::sram_clock_pins]
utl::info FLW 955 "[llength $::sram_clock_pins] SRAM clock pins get 0.25 ns of hold uncertainty for the repair"
