# Routing and finish settings

# Signals stay on Metal2 to Metal5 (config.mk), TopMetal1 and TopMetal2 carry power
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The first global route may end with overflow and still write its congestion report, but the
# stage's last incremental route stops on any overflow (GRT-0116), so the reserves in
# pre_global_route.tcl must leave none (they left 82 and 92 edges at 0.45 and 0.3).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# No repair on global-route parasitics: on this chip its repair_design took 20 minutes, and the
# incremental global route after it had not ended 18 minutes later (FastRoute's maze routing
# of the changed nets). The estimates carry the extracted capacitance instead (parasitics.tcl),
# and repair_design runs once more on them ahead of global routing (pre_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Decap cells break M1.b, so the rows get plain fill, after routing and its antenna repair.
# Metal fill and the seal ring are added to the GDS alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
