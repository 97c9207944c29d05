# Clock tree settings

# The trunk is placed by script, and the tree builder works below its tap. Liberty allows a
# fanout of 8, on clock nets too. At a buffer distance of 250 um the roots of the TCK, SPI and
# comb trees drove 16 (run flow_1058), which the hook after the tree splits; 150 um gave a CLK
# tree up to 0.5 ns later.
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_trunk.tcl
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 250

# Repair after the tree runs in our own hook, which reads the constraints again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(FLOW_DIR)/post_cts.tcl
export MADANGA_SDC         := $(SDC_FILE)
export HOLD_SLACK_MARGIN    = 0.1
export SKIP_LAST_GASP       = 1
