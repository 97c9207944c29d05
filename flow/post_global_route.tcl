# After the repair on global-route parasitics

# The SRAM clock pins' extra hold uncertainty of flow/pre_global_route.tcl comes off, so that the
# stage writes the constraints as they were read
unset_clock_uncertainty -hold [get_pins $::sram_clock_pins]

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
