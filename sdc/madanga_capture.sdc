# Madanga-ANC scan capture: scan shift constraints with scan_en low

source [file join [file dirname [info script]] madanga_shift.sdc]

# Mode
# Capture is one pulse of the shift clock with scan_en low, so every scan flop takes its
# functional input and the clock gates follow their enables. The shift file sets scan_en high,
# and this case analysis replaces that value.
set_case_analysis 0 [get_ports scan_en]

# Tester inputs
# The test program applies the primary inputs before the capture pulse and changes them next
# at the earliest with the first shift edge after it, one 40 ns period later (Integration
# notes, section "Scan test"). Their hold in capture is therefore taken against that edge: the
# earliest change comes one period after the capture edge at the pin.
set_input_delay -clock clk -min 40.0 $tester_inputs
