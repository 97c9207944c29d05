# Routing and finish settings

# Signals stay on Metal2 to Metal5 (config.mk), TopMetal1 and TopMetal2 carry power
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Global routing may end with a little overflow, which detailed routing clears: the tree, 2,191
# hold buffers and 440 balancing cells left 82 overflowing edges in the lane channels and at the
# core's east edge (8 of them at zero capacity), against a total usage of 20%.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair runs again on global-route parasitics. Without it, the first routed layout (run
# flow_1058) read setup -11.07 ns after routing: nets that placement estimates had judged short
# enough were left on sg13g2_buf_1 with 0.3 pF of routed wire and 2 ns slews.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Decap cells break M1.b, so the rows get plain fill, after routing and its antenna repair.
# Metal fill and the seal ring are added to the GDS alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
