# After the repair on global-route parasitics: the SRAM clock pins' extra hold uncertainty of
# flow/pre_global_route.tcl comes off, so that the stage writes the constraints as they were read
unset_clock_uncertainty -hold [get_pins $::sram_clock_pins]
report_worst_slack -min -digits 3
