# Routing and finish settings

# Signals stay on Metal2 to Metal5 (config.mk), TopMetal1 and TopMetal2 carry power
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair runs after the tree, on placement parasitics. Global-route estimates read about 0.6 ns
# worse than the extracted layout on this kit, and repair there slows the stage by minutes.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Decap cells break M1.b, so the rows get plain fill, after routing and its antenna repair.
# Metal fill and the seal ring are added to the GDS alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
