# Madanga-ANC chip, flat, on IHP SG13G2

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     = $(PROJECT_DIR)/flow

include $(FLOW_DIR)/synth.mk

# Floorplan
# The core is square at 52% utilization of the area at the start of placement
# (1,412,913 um2 of cells with scan flops and SRAMs), 3,434 sites by 436 rows. The die
# adds 360 um a side: 40 um to the pads, 180 um of pad, 70 um of bond pad and 70 um to
# the seal ring.
export DIE_AREA      = 0 0 2368 2368
export CORE_AREA     = 360 359.1 2008.32 2007.18
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS   = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL   = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL       = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL  = $(FLOW_DIR)/post_pdn.tcl

# Placement. Ports sit on pads, so they get no buffers. Timing-driven global placement stays
# off: in its first timing iteration OpenSTA stops on an assertion in RequiredCmp::requiredsSave,
# called from the resizer's rebuffering (rsz::Rebuffer::fullyRebuffer), an open issue of OpenSTA
# (#398) seen on this kit with SRAM macros.
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY     = 0.60
# Repair holds every net to 40% of the Liberty slew limit (2.5 ns at the slow corner). The
# estimates give about 0.17 fF/um, where the extracted first layout (run flow_1058) gave
# 0.30 fF/um on a 1 mm reset net that had been left on sg13g2_buf_1 at a 2 ns slew.
export SLEW_MARGIN = 60
export CAP_MARGIN  = 20
# Estimated wires with the capacitance of the extracted layout
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
# Global placement with a fence for each FxLMS lane (its SRAM channel) and for the controller
# (under the model bank), released after it; then four scan chains stitched by location
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/unit_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Routing layers, read by the floorplan check too
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Later stages
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
