# Placed timing at the slow corner and utilization

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_design_area
# Setup is worst at the slow corner, so the figures over both corners are its own
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
