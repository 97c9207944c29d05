# Legal placement and connected supplies

source $::env(DESIGN_DIR)/checks.tcl
madanga_check_placement
madanga_check_macros
madanga_check_supplies
