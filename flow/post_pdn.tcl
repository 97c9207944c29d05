# Supply connectivity

source $::env(DESIGN_DIR)/checks.tcl
madanga_check_supplies -floorplanning
