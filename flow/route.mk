# Routing and finish settings

# Signals stay on Metal2 to Metal5 (config.mk), TopMetal1 and TopMetal2 carry power
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# The first global route may end with overflow and still write its congestion report, but the
# stage's last incremental route stops on any overflow (GRT-0116), so the reserves in
# pre_global_route.tcl must leave none (they left 82 and 92 edges at 0.45 and 0.3).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# No repair on global-route parasitics yet. FastRoute routes every change of the repair at once,
# and while any edge of the chip is over capacity that route makes all of its congestion
# iterations over the whole grid. In run grtrepair_probe3 (this stage with the repair, tree of
# flow_1923, 4 threads) the buffers of repair_design left a total overflow of 71 that rerouting
# their own nets cannot clear, so its routes made 30 passes each (1,317 passes in 44 routes over
# a 45 s sample). The first route's -allow_congestion is still in force during repair_design.
# From -start_incremental on it is not, and a hold buffer that leaves an edge over has every net
# through the overflow ripped up and routed again, up to 31 times.
#
#   step (grtrepair_probe3)              time         result
#   pin access                           262 s
#   first route (23 iterations)          219 s        setup -16.12 ns, 376 slews, 119 caps
#   repair_design                        935 s        940 buffers, setup -3.72 ns
#   incremental route after it           81 s         no overflow
#   setup repair                         20 min       -0.69 ns, 85 endpoints left
#   hold repair (3,695 endpoints)        stopped at   -1.15 ns, TNS -41.5 ns, six full
#                                        41 min       legalizations from the rip-up limit
#
# Lower reserves (Metal3 0.05, Metal4 and Metal5 none) give a first route with 6% less wire
# (207 slews, 73 caps, setup -12.06 ns) but still left a total overflow of 13 to 55 during
# repair_design. With them and 20 congestion iterations, repair_design took 570 s for 736 buffers
# (grtrepair_e3). A first route without -allow_congestion made the repair_design routes rip up
# the whole overflow region (grtrepair_e2, slower still). Until the overflow that the buffers
# leave is found and removed, the estimates carry the extracted capacitance instead
# (parasitics.tcl), and repair_design runs once more on them ahead of global routing
# (pre_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Decap cells break M1.b, so the rows get plain fill, after routing and its antenna repair.
# Metal fill and the seal ring are added to the GDS alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
