# Scan flops and setup checks after the floorplan

source $::env(DESIGN_DIR)/checks.tcl

# Swap every flop for its scan twin now, because scan_replace crashes once the power
# grid exists. The chains are stitched by location after global placement.
scan_replace

# scan_replace drops the exceptions and disabled arcs that name the swapped cells, so
# the check reads the SDC again before the floorplan writes it out.
madanga_check_constraints
