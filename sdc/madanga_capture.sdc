# Madanga-ANC scan capture: scan shift constraints with scan_en timed as a tester input

set scan_enable_timed 1
source [file join [file dirname [info script]] madanga_shift.sdc]
unset scan_enable_timed

# Mode
# Capture is one pulse of the shift clock with scan_en low, so every scan flop takes its
# functional input and the clock gates follow their enables.

# scan_en
# The tester drops scan_en after the last shift edge and raises it again after the capture
# pulse, within its 10 ns window after the clk edge at the pin (Integration notes, section "Scan
# test"). It is left free here and timed as a tester input, so that its setup before the capture
# pulse and its hold after each edge are checked at every scan flop and clock gate.
set_input_delay -clock clk -max 10.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

# Tester inputs
# The test program applies the primary inputs before the capture pulse and changes them next
# at the earliest with the first shift edge after it, one 40 ns period later (Integration
# notes, section "Scan test"). Their hold in capture is therefore taken against that edge: the
# earliest change comes one period after the capture edge at the pin.
set_input_delay -clock clk -min 40.0 $tester_inputs
