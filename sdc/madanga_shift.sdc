# Madanga-ANC scan shift mode

# Q pin of exactly one register, found by instance name
proc register_output {pattern} {
    set pins [get_pins -quiet "$pattern/Q"]
    if {[llength $pins] != 1} {
        error "register_output: $pattern/Q matches [llength $pins] pins, expected one register"
    }
    return $pins
}

# CLK as the 25 MHz shift clock
# test_mode also clocks the SPI logic from it, so SCLK is no clock in this mode.
create_clock -name clk -period 40.0 [get_ports clk]

# TCK
create_clock -name tck -period 100.0 [get_ports tck]

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_en is high through the whole shift. The capture file times it as a tester input instead.
if {![info exists scan_enable_timed]} {
    set_case_analysis 1 [get_ports scan_en]
}
# test_mode is the TAP's SCAN_MODE enable, high in scan. It also holds BIST_EN low.
set_case_analysis 1 [register_output u_core.u_tap.test_mode*]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Tester, against CLK at its pin
# The tester drives and strobes the functional pins in step with the chains.
set tester_inputs [get_ports {scan_in* mic_dat_* spi_cs_n spi_mosi spi_sclk}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs

set tester_outputs [get_ports {scan_out* mic_clk_* amp_clk amp_dat spi_miso irq}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs

# TAP, against TCK at its pin
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Resets
# rst_n and trst_n are asynchronous, so only their delay to the clear pins is bounded.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# No hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n trst_n}]

# TCK and CLK
# The MBIST start request passes a synchronizer into CLK.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# DONE passes a synchronizer into TCK, and the fail bits are taken after it.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
