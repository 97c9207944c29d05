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
