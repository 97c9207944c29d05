# Madanga-ANC function mode, also read by madanga_bist.sdc with bist_enable set

if {![info exists bist_enable]} {
    set bist_enable 0
}

# Q pin of exactly one register, found by instance name
proc register_output {pattern} {
    set pins [get_pins -quiet "$pattern/Q"]
    if {[llength $pins] != 1} {
        error "register_output: $pattern/Q matches [llength $pins] pins, expected one register"
    }
    return $pins
}

# CLK
create_clock -name clk -period 7.2338 [get_ports clk]

# Microphone and amplifier clocks, CLK / 45 at their pins
# Each rises at a CLK edge and falls 22 periods later. Counting rising and falling edges of CLK,
# that is edges 1, 45 and 91.
foreach port {mic_clk_ff mic_clk_fb amp_clk} {
    create_generated_clock -name $port -source [get_ports clk] -master_clock clk \
        -edges {1 45 91} [get_ports $port]
}

# SCLK and TCK
create_clock -name sclk -period 50.0 [get_ports spi_sclk]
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
# scan_en is low outside scan shift. The flow reads this file with scan_en left free, so that
# the enable net is buffered and the shift paths get hold repair; sign-off holds it in each mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay -clock clk 0.0 [get_ports scan_en]
}
# test_mode is the TAP's SCAN_MODE enable, low outside scan.
set_case_analysis 0 [register_output u_core.u_tap.test_mode*]
# bist_on gives BIST_EN outside test_mode, low in function and high in memory BIST. The flow
# leaves it free, so that the paths of both modes are repaired and the BIST enable nets, whose
# slew sign-off judges in every mode, are buffered.
if {[info exists ::env(SIGNOFF_MODE)] || $bist_enable} {
    set_case_analysis $bist_enable [register_output u_core.u_mbist.bist_on*]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# PDM microphones
set_input_delay -clock mic_clk_ff -max 130.0 [get_ports {mic_dat_ff0 mic_dat_ff1}]
set_input_delay -clock mic_clk_ff -min 0.0 [get_ports {mic_dat_ff0 mic_dat_ff1}]
set_input_delay -clock mic_clk_fb -max 130.0 [get_ports mic_dat_fb]
set_input_delay -clock mic_clk_fb -min 0.0 [get_ports mic_dat_fb]

set capture_registers [get_cells u_core.u_pdm_*.mic_bit*]
# mic_bit loads only at bit_phase 19, the edge 20 periods after the microphone clock rose
# (assertions mic_ff_capture and mic_fb_capture in clk_reset).
set_multicycle_path -setup -end 20 -from [get_clocks {mic_clk_ff mic_clk_fb}] -to $capture_registers
# The hold check goes back to the edge at which the microphone clock rose.
set_multicycle_path -hold -end 19 -from [get_clocks {mic_clk_ff mic_clk_fb}] -to $capture_registers
if {![info exists ::env(SIGNOFF_MODE)]} {
    # In scan shift the tester drives the microphone inputs against CLK at its pin. The flow adds
    # that hold check here, so that the inputs get their delay cells (sign-off times it in the
    # shift mode).
    set_input_delay -clock clk -min 0.0 -add_delay [get_ports mic_dat_*]
}

# PDM amplifier
set_output_delay -clock amp_clk -max 150.0 [get_ports amp_dat]
set_output_delay -clock amp_clk -min 0.0 [get_ports amp_dat]

# amp_dat leaves at bit_phase 7, 8 periods after amp_clk rose, and the next rise of amp_clk
# captures it 37 periods later (assertion amp_dat_launch in clk_reset).
set_multicycle_path -setup -start 37 -to [get_ports amp_dat]
# The bit holds until 8 periods after the capturing edge, so hold is checked 44 periods back.
set_multicycle_path -hold -start 44 -to [get_ports amp_dat]

# SPI, mode 0, against SCLK at its pin
set_input_delay -clock sclk -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]
# MISO's pad enable is its SCLK register and not CS_N. While CS_N is high that register is held in
# reset, so a falling CS_N meets a low register and cannot turn the pad on; only the rising CS_N
# (the release of MISO) is a real arc. An assertion in spi_slave checks the register is low then.
set_false_path -fall_from [get_ports spi_cs_n] -to [get_ports spi_miso]

# TAP, against TCK at its pin
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Interrupt
# The host reads irq without a clock, so it is bounded like a crossing.
set_max_delay 7.2 -ignore_clock_latency -to [get_ports irq]
# No hold check toward a reader without a clock.
set_false_path -hold -to [get_ports irq]

# Scan ports, with the tester's budget of scan shift
set_input_delay -clock clk -max 10.0 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_in is read only while scan_en is high, and scan shift is timed in its own mode.
    set_false_path -from [get_ports scan_in*]
} else {
    # The flow times scan_in from the CLK edge at its pin, so that the first flop of each chain
    # gets the hold repair that scan shift needs (sign-off times it in the shift mode).
    set_input_delay -clock clk 0.0 [get_ports scan_in*]
}
# scan_out is strobed only in scan shift, which is timed in its own mode.
set_false_path -to [get_ports scan_out*]

# Resets
# rst_n and trst_n are asynchronous, so only their delay to the clear pins is bounded.
set_max_delay 7.2 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# No hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_n trst_n}]

# SCLK and CLK
# Request toggles pass synchronizers, and the held address and data are taken after them.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks sclk] -to [get_clocks clk]
# The acknowledge toggle passes a synchronizer, and the held read data are taken after it.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sclk]
# No hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sclk]

# SPI post-reset block, cleared by cs_n high and clocked by CLK
set post_reset_block [get_cells {u_core.u_spi.frame_blocked* u_core.u_spi.u_reset_seen_sync.*}]
# Recovery and removal are not checked on these three registers. Their inputs equal the reset
# value at every release except at the synchronizer's first stage, and a bound from SCLK would
# count the 20 ns input budget of cs_n.
set_disable_timing -from CLK -to RESET_B $post_reset_block

# TCK and CLK
# The MBIST start request passes a synchronizer into CLK.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# No hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# DONE passes a synchronizer into TCK, and the fail bits are taken after it.
set_max_delay 7.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# No hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
