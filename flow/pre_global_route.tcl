# Routing capacity and SRAM diodes ahead of global routing

# The floorplan's reserves (0.65 on Metal2, 0.5 on Metal3) left 2,247 edges over capacity,
# 1,326 of them on Metal3 in the lane channels, so the router gets more of both layers here
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source $::env(DESIGN_DIR)/sram_antennas.tcl

# Repair on estimated wires after the tree stage, which added clock buffers, balancing cells and
# hold buffers since placement's repair
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
