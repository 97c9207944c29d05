# Routing and finish settings

# Signals stay on Metal2 to Metal5 (config.mk), TopMetal1 and TopMetal2 carry power
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# The first global route may end with overflow and still write its congestion report, but the
# stage's last incremental route stops on any overflow (GRT-0116), so the reserves in
# pre_global_route.tcl must leave none (they left 82 and 92 edges at 0.45 and 0.3).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Repair on global-route parasitics (the stock repair_design, then setup and hold repair, each
# followed by an incremental route). It used to stall: FastRoute routes every change of the
# repair at once, and while any edge of the chip is over capacity each of those routes makes all
# of its congestion iterations over the whole grid. On flow_1923's layout the buffers of
# repair_design left a total overflow of 71 (trial grtrepair_probe3: 935 s of repair_design,
# 41 min of hold repair stopped by the rip-up limit), and a run beside flow_0127 stopped with
# GRT-0116. That overflow came from nets routed round the SRAMs by a placement that split the
# FxLMS controller and lanes across them; with the fences of flow/unit_fences.tcl the first route
# has no overflow and 11% less wire, and on the tree of commit 23cc093 (trial grtr, 4 threads):
#
#   step                      time      result
#   pin access                247 s
#   first route               98 s      no overflow, setup -2.27 ns (861 endpoints)
#   repair_design             155 s     243 buffers in 222 nets
#   incremental route         26 s      no overflow
#   setup and hold repair     353 s     setup -0.41 ns (31 endpoints, TNS -1.5 ns), 28 hold buffers
#   incremental route         39 s      no overflow; antennas 0
#
# The first route's -allow_congestion stays in force during repair_design only.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Decap cells break M1.b, so the rows get plain fill, after routing and its antenna repair.
# Metal fill and the seal ring are added to the GDS alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
