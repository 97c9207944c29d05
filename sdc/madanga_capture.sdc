# Madanga-ANC scan capture: scan shift constraints with scan_en low

source [file join [file dirname [info script]] madanga_shift.sdc]

# Mode
# Capture is one pulse of the shift clock with scan_en low, so every scan flop takes its
# functional input and the clock gates follow their enables. The shift file sets scan_en high,
# and this case analysis replaces that value.
set_case_analysis 0 [get_ports scan_en]
