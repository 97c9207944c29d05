# Madanga-ANC chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 32,000 standard cells were estimated. The first synthesis
# at 3 lanes, which the eight SRAMs fix, counted 43,755 logic cells, and the
# plan is corrected to that. The ceiling stays at twice the estimate.
cells = 64000

# Slow corner for setup, fast corner for hold too
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# Static IR drop must stay within 2% per rail at 1.25 times full-load power.
# The drop is linear in the load current, so at full-load power it must stay
# within 2% / 1.25 = 1.6%.
ir_drop_pct = 1.6

[timing]
# Longest bound on a clock-domain crossing or asynchronous input (one CLK period)
max_delay_ns = 7.2

# CLK, 138.24 MHz, functional and memory BIST at speed
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.234
uncertainty_ns = [0.05, 0.22]

# CLK as the scan shift clock, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# SPI clock, 20 MHz, asynchronous to CLK
[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# TAP clock, 10 MHz, asynchronous to CLK
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.22]

# Microphone clocks, CLK / 45 = 3.072 MHz, forwarded at their pins
[[timing.clock]]
name = "mic_clk_ff"
modes = ["func"]
period_ns = 325.53
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "mic_clk_fb"
modes = ["func"]
period_ns = 325.53
uncertainty_ns = [0.05, 0.22]

# Amplifier PDM clock, CLK / 45 = 3.072 MHz, forwarded at its pin
[[timing.clock]]
name = "amp_clk"
modes = ["func"]
period_ns = 325.53
uncertainty_ns = [0.05, 0.22]

# PDM microphone data, 130 ns after the microphone clock at the pin
[[timing.port]]
name = "mic_dat_*"
modes = ["func"]
input_ns = [0.0, 130.0]
against = "pin"

# PDM amplifier data, 150 ns output delay against the amplifier clock
[[timing.port]]
name = "amp_dat"
modes = ["func"]
output_ns = [0.0, 150.0]
against = "pin"

# SPI, 20 ns in and 25 ns out against SCLK at the pin
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

# TAP, 40 ns each way against TCK at the pin, in every mode
[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

# Board drive and load at every pad: a 5 pF trace and receiver
[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "sg13g2_buf_4"
load_ff = 5000

[routing]
# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry power
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# The chip is filled
density = true

# Adaptive pass: filter, secondary-path filter and update within one 96 kHz
# sample of 1,440 CLK cycles
[[goal]]
figure = "bench_max_lms_pass_cycles"
max = 1440

# Feedback-microphone sample to the output stage input
[[goal]]
figure = "bench_max_fb_latency_cycles"
max = 72

# Outline at RTL freeze: a square core at 52% starting utilization of the
# synthesized cells with scan flops and the eight SRAMs (1,412,913 um2, so
# 1,648 um a side), and 360 um a side for the pad ring, bond pads and seal
# ring: a die of 2,368 um square
[[goal]]
figure = "die_area_um2"
max = 5607424
